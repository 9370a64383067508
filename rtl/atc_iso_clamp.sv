// Output clamp, low while closed
module atc_iso_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] in,
  input  logic             open,
  output logic [WIDTH-1:0] out
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .A(in[i]),
      .B(open),
      .Y(out[i])
    );
  end

endmodule
