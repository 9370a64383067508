// Result buffer of one response port, with an entry for each of the port's
// slots. Every bank result for the port that its arbiter does not answer at
// once is written into its slot's entry in the cycle it arrives, so a bank
// never waits for a port. A slot has at most one lookup in the banks, so an
// entry is never written twice before it is answered, and at most one bank
// writes an entry in a cycle. The waiting entries are offered round robin.
module atc_result_buf
  import atc_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 flush,
  input  logic [NUM_BANKS-1:0] in_valid,
  input  logic [PORT_W-1:0]    in_port [NUM_BANKS],
  input  logic [SLOT_W-1:0]    in_slot [NUM_BANKS],
  input  logic [NUM_BANKS-1:0] in_hit,
  input  logic [PA_W-17:0]     in_pa [NUM_BANKS],
  input  logic [PERM_W-1:0]    in_perm [NUM_BANKS],
  input  logic [NUM_BANKS-1:0] answered,
  input  logic                 take,
  output logic                 wait_valid,
  output logic [SLOT_W-1:0]    wait_slot,
  output logic                 wait_hit,
  output logic [PA_W-17:0]     wait_pa,
  output logic [PERM_W-1:0]    wait_perm
);

  typedef struct packed {
    logic              hit;
    logic [PA_W-17:0]  pa;
    logic [PERM_W-1:0] perm;
  } result_t;

  logic [SLOTS_PER_PORT-1:0] arrive [NUM_BANKS];
  logic [SLOTS_PER_PORT-1:0] arrive_any;
  logic [SLOTS_PER_PORT-1:0] arrive_answered;
  logic [SLOTS_PER_PORT-1:0] waiting;
  logic [SLOTS_PER_PORT-1:0] pick;
  logic [SLOTS_PER_PORT-1:0] entry_clk;
  result_t                   incoming [SLOTS_PER_PORT];
  result_t                   stored [SLOTS_PER_PORT];
  result_t                   picked;

  // Arrivals by slot
  always_comb begin
    arrive_any = '0;
    arrive_answered = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int s = 0; s < SLOTS_PER_PORT; s++) begin
        arrive[b][s] = in_valid[b] && in_port[b] == PORT_W'(PORT) && in_slot[b] == SLOT_W'(s);
      end
      arrive_any = arrive_any | arrive[b];
      arrive_answered = arrive_answered | (answered[b] ? arrive[b] : '0);
    end
  end

  // Entries, one clock gate each, written at every arrival
  always_comb begin
    for (int s = 0; s < SLOTS_PER_PORT; s++) begin
      incoming[s] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (arrive[b][s]) begin
          incoming[s].hit = incoming[s].hit | in_hit[b];
          incoming[s].pa = incoming[s].pa | in_pa[b];
          incoming[s].perm = incoming[s].perm | in_perm[b];
        end
      end
    end
  end

  for (genvar s = 0; s < SLOTS_PER_PORT; s++) begin : g_entry
    atc_clock_gate u_gate (
      .clk(clk),
      .en(arrive_any[s]),
      .test_en(scan_en),
      .gclk(entry_clk[s])
    );

    result_t data;

    always_ff @(posedge entry_clk[s]) begin
      data <= incoming[s];
    end

    assign stored[s] = data;
  end

  // Waiting entries
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      waiting <= '0;
    end else begin
      waiting <= (waiting & ~(take ? pick : '0)) | (arrive_any & ~arrive_answered);
    end
  end

  atc_rr_arbiter #(
    .WIDTH(SLOTS_PER_PORT)
  ) u_pick (
    .clk(clk),
    .rst_n(rst_n),
    .request(waiting),
    .advance(take),
    .grant(pick)
  );

  always_comb begin
    picked = '0;
    wait_slot = '0;
    for (int s = 0; s < SLOTS_PER_PORT; s++) begin
      if (pick[s]) begin
        picked = picked | stored[s];
        wait_slot = wait_slot | SLOT_W'(s);
      end
    end
  end

  assign wait_valid = waiting != '0;
  assign wait_hit = picked.hit;
  assign wait_pa = picked.pa;
  assign wait_perm = picked.perm;

endmodule
