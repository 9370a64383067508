// Miss port: round robin over the 64 slots that wait with a miss, into the
// output register. The slot stays held until the agent has taken the address.
module atc_miss_arb
  import atc_pkg::*;
#(
  parameter int SLOTS = NUM_PORTS * SLOTS_PER_PORT
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [SLOTS-1:0]        request,
  input  logic [CTX_W+VA_W-17:0]  address [SLOTS],
  input  logic                    miss_ready,
  output logic                    miss_valid,
  output logic [CTX_W-1:0]        miss_ctx,
  output logic [VA_W-1:16]        miss_va,
  output logic [SLOTS-1:0]        pick,
  output logic [SLOTS-1:0]        take
);

  localparam int INDEX_W = $clog2(SLOTS);

  logic                   load;
  logic                   taken;
  logic                   out_clk;
  logic [SLOTS-1:0]       grant;
  logic [INDEX_W-1:0]     grant_index;
  logic [INDEX_W-1:0]     held_index;
  logic [CTX_W+VA_W-17:0] selected;

  assign taken = miss_valid && miss_ready;
  assign load = request != '0 && (!miss_valid || miss_ready);

  atc_rr_arbiter #(
    .WIDTH(SLOTS)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(request),
    .advance(load),
    .grant(grant)
  );

  assign pick = load ? grant : '0;

  always_comb begin
    grant_index = '0;
    selected = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (grant[s]) begin
        grant_index = grant_index | INDEX_W'(s);
        selected = selected | address[s];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      take[s] = taken && held_index == INDEX_W'(s);
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
    end else if (load) begin
      miss_valid <= 1'b1;
    end else if (taken) begin
      miss_valid <= 1'b0;
    end
  end

  atc_clock_gate u_out_gate (
    .clk(clk),
    .en(load || !rst_n),
    .test_en(scan_en),
    .gclk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      held_index <= '0;
      miss_ctx <= '0;
      miss_va <= '0;
    end else begin
      held_index <= grant_index;
      {miss_ctx, miss_va} <= selected;
    end
  end

endmodule
