// Round-robin arbiter: the lowest request after the last grant wins
module atc_rr_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_lower;
  logic [WIDTH-1:0] request_lower;
  logic             wrapped;

  // Bit i is set when any bit below i is, by a parallel prefix
  function automatic logic [WIDTH-1:0] any_lower(input logic [WIDTH-1:0] bits);
    logic [WIDTH-1:0] prefix;
    prefix = bits << 1;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      prefix = prefix | (prefix << step);
    end
    return prefix;
  endfunction

  // The bits above the lowest request are also the bits after the grant
  assign masked = request & after_last;
  assign masked_lower = any_lower(masked);
  assign request_lower = any_lower(request);
  assign wrapped = masked == '0;
  assign grant = wrapped ? request & ~request_lower : masked & ~masked_lower;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (advance && request != '0) begin
      after_last <= wrapped ? request_lower : masked_lower;
    end
  end

endmodule
