// Reset synchroniser, asserted asynchronously and released on clk
module atc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan controls the reset straight from the pin
  atc_reset_mux u_bypass (
    .test_mode(test_mode),
    .pin_rst_n(rst_in_n),
    .sync_rst_n(stage2),
    .rst_n(rst_out_n)
  );

endmodule
