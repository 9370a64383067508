// Response arbitration of one port over the eight result buffer heads that
// name it and the slot table's own answers, round robin, into the register
// that the slot table joins with the slot one cycle later.
module atc_rsp_arb
  import atc_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [NUM_BANKS-1:0] head_valid,
  input  logic [PORT_W-1:0]    head_port [NUM_BANKS],
  input  logic [SLOT_W-1:0]    head_slot [NUM_BANKS],
  input  logic [NUM_BANKS-1:0] head_hit,
  input  logic [PA_W-17:0]     head_pa [NUM_BANKS],
  input  logic [PERM_W-1:0]    head_perm [NUM_BANKS],
  input  logic                 own_valid,
  input  logic [SLOT_W-1:0]    own_slot,
  input  logic                 own_drop,
  output logic [NUM_BANKS-1:0] bank_grant,
  output logic                 own_grant,
  output logic                 result_valid,
  output logic [SLOT_W-1:0]    result_slot,
  output logic                 result_drop,
  output logic                 result_hit,
  output logic [PA_W-17:0]     result_pa,
  output logic [PERM_W-1:0]    result_perm
);

  logic [NUM_BANKS-1:0] bank_request;
  logic [NUM_BANKS:0]   grant;
  logic                 select_valid;
  logic [SLOT_W-1:0]    select_slot;
  logic                 select_drop;
  logic                 select_hit;
  logic [PA_W-17:0]     select_pa;
  logic [PERM_W-1:0]    select_perm;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_request[b] = head_valid[b] && head_port[b] == PORT_W'(PORT);
    end
  end

  atc_rr_arbiter #(
    .WIDTH(NUM_BANKS + 1)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request({own_valid, bank_request}),
    .advance(1'b1),
    .grant(grant)
  );

  assign bank_grant = grant[NUM_BANKS-1:0];
  assign own_grant = grant[NUM_BANKS];
  assign select_valid = grant != '0;

  // Select
  always_comb begin
    select_slot = own_grant ? own_slot : '0;
    select_drop = own_grant && own_drop;
    select_hit = 1'b0;
    select_pa = '0;
    select_perm = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (bank_grant[b]) begin
        select_slot = select_slot | head_slot[b];
        select_hit = select_hit | head_hit[b];
        select_pa = select_pa | head_pa[b];
        select_perm = select_perm | head_perm[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_slot <= select_slot;
    result_drop <= select_drop;
    result_hit <= select_hit;
    result_pa <= select_pa;
    result_perm <= select_perm;
  end

endmodule
