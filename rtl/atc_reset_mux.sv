// Reset select between a synchroniser and its pin, from kept kit cells
module atc_reset_mux (
  input  logic test_mode,
  input  logic pin_rst_n,
  input  logic sync_rst_n,
  output logic rst_n
);

  logic mission;

  // Kept kit cells: with test_mode low the pin stops at the first AND pair. Synthesis built a
  // plain mux as an OA222 whose redundant consensus term read the pin in every mode. test_mode
  // changes only while a tester sets up, so the low pulse that such a change can give is harmless.
  INVx1_ASAP7_75t_R u_inverter (
    .A(test_mode),
    .Y(mission)
  );

  AO22x1_ASAP7_75t_R u_and_or (
    .A1(test_mode),
    .A2(pin_rst_n),
    .B1(mission),
    .B2(sync_rst_n),
    .Y(rst_n)
  );

endmodule
