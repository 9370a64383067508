// Response arbitration of one port into the register that the slot table
// joins with the slot one cycle later. Answers that have waited go first: the
// port's result buffer and the slot table's own answers take turns, and only
// in a cycle with neither does a bank result that arrives for the port get the
// register, round robin over the eight banks. Every other arrival waits in the
// result buffer, so the banks never wait for the port.
module atc_rsp_arb
  import atc_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [NUM_BANKS-1:0] in_valid,
  input  logic [PORT_W-1:0]    in_port [NUM_BANKS],
  input  logic [SLOT_W-1:0]    in_slot [NUM_BANKS],
  input  logic [NUM_BANKS-1:0] in_hit,
  input  logic [PA_W-17:0]     in_pa [NUM_BANKS],
  input  logic [PERM_W-1:0]    in_perm [NUM_BANKS],
  input  logic                 wait_valid,
  input  logic [SLOT_W-1:0]    wait_slot,
  input  logic                 wait_hit,
  input  logic [PA_W-17:0]     wait_pa,
  input  logic [PERM_W-1:0]    wait_perm,
  input  logic                 own_valid,
  input  logic [SLOT_W-1:0]    own_slot,
  input  logic                 own_drop,
  output logic [NUM_BANKS-1:0] bank_grant,
  output logic                 wait_take,
  output logic                 own_grant,
  output logic                 result_valid,
  output logic [SLOT_W-1:0]    result_slot,
  output logic                 result_drop,
  output logic                 result_hit,
  output logic [PA_W-17:0]     result_pa,
  output logic [PERM_W-1:0]    result_perm
);

  logic [NUM_BANKS-1:0] arrive;
  logic                 waited;
  logic                 own_turn;
  logic [NUM_BANKS-1:0] bank_pick;
  logic                 select_valid;
  logic [SLOT_W-1:0]    select_slot;
  logic                 select_hit;
  logic [PA_W-17:0]     select_pa;
  logic [PERM_W-1:0]    select_perm;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      arrive[b] = in_valid[b] && in_port[b] == PORT_W'(PORT);
    end
  end

  // Waited answers, alternating between the result buffer and the own answers
  assign waited = wait_valid || own_valid;
  assign wait_take = wait_valid && (!own_valid || !own_turn);
  assign own_grant = own_valid && (!wait_valid || own_turn);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_turn <= 1'b0;
    end else if (wait_valid && own_valid) begin
      own_turn <= !own_turn;
    end
  end

  // Arrivals, round robin, in cycles without a waited answer
  atc_rr_arbiter #(
    .WIDTH(NUM_BANKS)
  ) u_banks (
    .clk(clk),
    .rst_n(rst_n),
    .request(arrive),
    .advance(!waited),
    .grant(bank_pick)
  );

  assign bank_grant = waited ? '0 : bank_pick;

  // Select
  always_comb begin
    select_slot = '0;
    select_hit = 1'b0;
    select_pa = '0;
    select_perm = '0;
    if (wait_take) begin
      select_slot = wait_slot;
      select_hit = wait_hit;
      select_pa = wait_pa;
      select_perm = wait_perm;
    end
    if (own_grant) begin
      select_slot = own_slot;
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (bank_grant[b]) begin
        select_slot = select_slot | in_slot[b];
        select_hit = select_hit | in_hit[b];
        select_pa = select_pa | in_pa[b];
        select_perm = select_perm | in_perm[b];
      end
    end
  end

  assign select_valid = waited || arrive != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_slot <= select_slot;
    result_drop <= own_grant && own_drop;
    result_hit <= select_hit;
    result_pa <= select_pa;
    result_perm <= select_perm;
  end

endmodule
