// Simulation model of the kit's 256x128 single-port SRAM
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];

  // A read returns the word as it was before the edge, also on a write.
  // An unknown enable, write or address spoils what it may have touched.
  always_ff @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
        rd_out <= mem[addr_in];
      end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
        rd_out <= mem[addr_in];
        mem[addr_in] <= wd_in;
      end else if (we_in === 1'b0) begin
        rd_out <= 'x;
      end else if (!$isunknown(addr_in)) begin
        rd_out <= 'x;
        mem[addr_in] <= 'x;
      end else begin
        rd_out <= 'x;
        for (int i = 0; i < 256; i++) begin
          mem[i] <= 'x;
        end
      end
    end
  end

endmodule
