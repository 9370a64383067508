// Response arbitration of one port over the eight result buffer heads that
// name it, a four-entry park queue and the slot table's own answers, round
// robin, into the register that the slot table joins with the slot one cycle
// later. In the same cycle the next bank head in round-robin order moves into
// the park queue, which competes like a bank, so a bank's result buffer does
// not wait behind a port that is busy with other banks. The pick goes first to
// a head that has already waited in its buffer, since that bank is short of
// credits, while the others can make up a cycle in their idle ones.
module atc_rsp_arb
  import atc_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 flush,
  input  logic [NUM_BANKS-1:0] head_valid,
  input  logic [NUM_BANKS-1:0] head_held,
  input  logic [PORT_W-1:0]    held_port [NUM_BANKS],
  input  logic [PORT_W-1:0]    head_port [NUM_BANKS],
  input  logic [SLOT_W-1:0]    head_slot [NUM_BANKS],
  input  logic [NUM_BANKS-1:0] head_hit,
  input  logic [PA_W-17:0]     head_pa [NUM_BANKS],
  input  logic [PERM_W-1:0]    head_perm [NUM_BANKS],
  input  logic                 own_valid,
  input  logic [SLOT_W-1:0]    own_slot,
  input  logic                 own_drop,
  output logic [NUM_BANKS-1:0] bank_take,
  output logic                 own_grant,
  output logic                 result_valid,
  output logic [SLOT_W-1:0]    result_slot,
  output logic                 result_drop,
  output logic                 result_hit,
  output logic [PA_W-17:0]     result_pa,
  output logic [PERM_W-1:0]    result_perm
);

  localparam int PARK_DEPTH = 4;
  localparam int PTR_W = $clog2(PARK_DEPTH);
  localparam int COUNT_W = $clog2(PARK_DEPTH + 1);
  localparam int WIDTH = NUM_BANKS + 2;
  localparam int PARK = NUM_BANKS;
  localparam int OWN = NUM_BANKS + 1;

  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic              hit;
    logic [PA_W-17:0]  pa;
    logic [PERM_W-1:0] perm;
  } result_t;

  logic [NUM_BANKS-1:0]  bank_request;
  logic [WIDTH-1:0]      request;
  logic [WIDTH-1:0]      after_last;
  logic [WIDTH-1:0]      masked;
  logic [WIDTH-1:0]      masked_lower;
  logic [WIDTH-1:0]      request_lower;
  logic                  wrapped;
  logic [WIDTH-1:0]      grant;
  logic [NUM_BANKS-1:0]  bank_grant;
  logic                  park_grant;
  logic [2*NUM_BANKS-1:0] bank_order;
  logic [2*NUM_BANKS-1:0] order_lower;
  logic [2*NUM_BANKS-1:0] order_second_lower;
  logic [2*NUM_BANKS-1:0] first;
  logic [2*NUM_BANKS-1:0] second;
  logic [NUM_BANKS-1:0]  first_bank;
  logic [NUM_BANKS-1:0]  second_bank;
  logic [NUM_BANKS-1:0]  held_request;
  logic [2*NUM_BANKS-1:0] held_order;
  logic [2*NUM_BANKS-1:0] held_lower;
  logic [2*NUM_BANKS-1:0] held_second_lower;
  logic [2*NUM_BANKS-1:0] held_first;
  logic [2*NUM_BANKS-1:0] held_second;
  logic [NUM_BANKS-1:0]  held_first_bank;
  logic [NUM_BANKS-1:0]  held_second_bank;
  logic                  held_any;
  logic                  held_pair;
  logic                  grant_held;
  logic                  grant_bank;
  logic [NUM_BANKS-1:0]  held_pick;
  logic [NUM_BANKS-1:0]  plain_pick;
  logic [NUM_BANKS-1:0]  park_pick;
  logic                  park_room;
  logic                  park_write;
  logic                  park_push;
  logic                  park_pop;
  logic                  park_valid;
  logic [PTR_W-1:0]      read_ptr;
  logic [PTR_W-1:0]      write_ptr;
  logic [COUNT_W-1:0]    count;
  logic [PARK_DEPTH-1:0] entry_clk;
  result_t               parked [PARK_DEPTH];
  result_t               incoming;
  result_t               select;
  logic                  select_valid;
  logic                  select_drop;

  // Bit i is set when any bit below i is, by a parallel prefix
  function automatic logic [31:0] any_lower(input logic [31:0] bits);
    logic [31:0] prefix;
    prefix = bits << 1;
    for (int step = 1; step < 32; step = step * 2) begin
      prefix = prefix | (prefix << step);
    end
    return prefix;
  endfunction

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_request[b] = head_valid[b] && head_port[b] == PORT_W'(PORT);
    end
  end

  // Response grant, round robin; the bits above the lowest request are also
  // the bits after the grant
  assign request = {own_valid, park_valid, bank_request};
  assign masked = request & after_last;
  assign masked_lower = WIDTH'(any_lower(32'(masked)));
  assign request_lower = WIDTH'(any_lower(32'(request)));
  assign wrapped = masked == '0;
  assign grant = wrapped ? request & ~request_lower : masked & ~masked_lower;
  assign bank_grant = grant[NUM_BANKS-1:0];
  assign park_grant = grant[PARK];
  assign own_grant = grant[OWN];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (request != '0) begin
      after_last <= wrapped ? request_lower : masked_lower;
    end
  end

  // Park pick: the first bank head in the same round-robin order that the
  // grant leaves, so the first when the grant went elsewhere and else the
  // second. The order runs through the requests after the last grant, then
  // through all of them again.
  assign bank_order = {bank_request, bank_request & after_last[NUM_BANKS-1:0]};
  assign order_lower = (2*NUM_BANKS)'(any_lower(32'(bank_order)));
  assign order_second_lower = (2*NUM_BANKS)'(any_lower(32'(bank_order & order_lower)));
  assign first = bank_order & ~order_lower;
  assign second = bank_order & order_lower & ~order_second_lower;
  assign first_bank = first[NUM_BANKS-1:0] | first[NUM_BANKS +: NUM_BANKS];
  assign second_bank = (second[NUM_BANKS-1:0] | second[NUM_BANKS +: NUM_BANKS]) & ~first_bank;

  // The same pick among the heads that have waited, which come from registers
  // and so are known early in the cycle
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      held_request[b] = head_held[b] && held_port[b] == PORT_W'(PORT);
    end
  end

  assign held_order = {held_request, held_request & after_last[NUM_BANKS-1:0]};
  assign held_lower = (2*NUM_BANKS)'(any_lower(32'(held_order)));
  assign held_second_lower = (2*NUM_BANKS)'(any_lower(32'(held_order & held_lower)));
  assign held_first = held_order & ~held_lower;
  assign held_second = held_order & held_lower & ~held_second_lower;
  assign held_first_bank = held_first[NUM_BANKS-1:0] | held_first[NUM_BANKS +: NUM_BANKS];
  assign held_second_bank = (held_second[NUM_BANKS-1:0] | held_second[NUM_BANKS +: NUM_BANKS]) & ~held_first_bank;

  // The pick written out per bank, so that the grant, which comes last in the
  // cycle, enters only the final gates: a first waiting head leaves in any
  // case, the second when the grant took the first, and with none waiting the
  // pick is the first or second head.
  assign held_any = held_first_bank != '0;
  assign held_pair = held_second_bank != '0;
  assign grant_held = (bank_grant & held_first_bank) != '0;
  assign grant_bank = bank_grant != '0;
  assign held_pick = (held_first_bank & ~bank_grant) | (held_second_bank & {NUM_BANKS{grant_held}})
                     | (second_bank & {NUM_BANKS{!held_pair && grant_held}});
  assign plain_pick = grant_bank ? second_bank : first_bank;
  assign park_room = count != COUNT_W'(PARK_DEPTH);
  assign park_pick = !park_room || flush ? '0 : (held_any ? held_pick : plain_pick);
  assign bank_take = bank_grant | park_pick;

  // Park queue, one clock gate per entry. The entry at the write pointer is
  // written whenever a bank head could move in, since the pick comes late in
  // the cycle, and the pointer moves only with a pick.
  always_comb begin
    incoming = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (park_pick[b]) begin
        incoming.slot = incoming.slot | head_slot[b];
        incoming.hit = incoming.hit | head_hit[b];
        incoming.pa = incoming.pa | head_pa[b];
        incoming.perm = incoming.perm | head_perm[b];
      end
    end
  end

  assign park_write = park_room && !flush && bank_request != '0;
  assign park_push = park_pick != '0;
  assign park_pop = park_grant;
  assign park_valid = count != '0;

  for (genvar i = 0; i < PARK_DEPTH; i++) begin : g_park
    atc_clock_gate u_gate (
      .clk(clk),
      .en(park_write && write_ptr == PTR_W'(i)),
      .test_en(scan_en),
      .gclk(entry_clk[i])
    );

    result_t data;

    always_ff @(posedge entry_clk[i]) begin
      data <= incoming;
    end

    assign parked[i] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else begin
      if (park_push) begin
        write_ptr <= write_ptr + PTR_W'(1);
      end
      if (park_pop) begin
        read_ptr <= read_ptr + PTR_W'(1);
      end
      count <= count + COUNT_W'(park_push) - COUNT_W'(park_pop);
    end
  end

  // Select
  assign select_valid = grant != '0;
  assign select_drop = own_grant && own_drop;

  always_comb begin
    select = '0;
    if (own_grant) begin
      select.slot = own_slot;
    end
    if (park_grant) begin
      select = parked[read_ptr];
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (bank_grant[b]) begin
        select.slot = select.slot | head_slot[b];
        select.hit = select.hit | head_hit[b];
        select.pa = select.pa | head_pa[b];
        select.perm = select.perm | head_perm[b];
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
    result_slot <= select.slot;
    result_drop <= select_drop;
    result_hit <= select.hit;
    result_pa <= select.pa;
    result_perm <= select.perm;
  end

endmodule
