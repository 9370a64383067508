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
  logic [WIDTH-1:0] candidates;

  assign masked = request & after_last;
  assign candidates = (masked != '0) ? masked : request;
  assign grant = candidates & (~candidates + WIDTH'(1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (advance && request != '0) begin
      after_last <= ~(grant | (grant - WIDTH'(1)));
    end
  end

endmodule
