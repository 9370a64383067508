// Lyndhurst-ATC top-level testbench
module atc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import atc_ref_model_pkg::*;
  import atc_scoreboard_pkg::*;

  // Register map
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CTRL = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [31:0] ID_VALUE = 32'h4154_4331;

  // STATUS.STATE
  localparam int STATE_OFF = 0;
  localparam int STATE_CLEAR = 2;
  localparam int STATE_ON = 3;

  // Reset lengths
  localparam int CORE_RESET_CYCLES = 16;
  localparam real APB_RESET_NS = 40.0;
  localparam real PCLK_PERIOD_NS = 10.0;

  // Traffic modes
  localparam int LOOK_IDLE = 0;
  localparam int LOOK_RANDOM = 1;
  localparam int LOOK_AIMED = 2;
  localparam int LOOK_STREAM = 3;
  localparam int LOOK_MISSES = 4;
  localparam int LOOK_GIGA = 5;
  localparam int LOOK_MIXED = 6;
  localparam int LOOK_REREAD = 7;
  localparam int FILL_IDLE = 0;
  localparam int FILL_RANDOM = 1;
  localparam int FILL_AIMED = 2;
  localparam int MISS_READY = 0;
  localparam int MISS_STALL = 1;
  localparam int MISS_RANDOM = 2;
  localparam int MISS_COUNTED = 3;

  localparam bit [15:0] FENCE_CTX = 16'hfe5c;

  // The top answers a port's lookups one a cycle while the banks are off, and a lookup waits for at most the
  // other 15 of its port
  localparam int OWN_LATENCY_LIMIT = 20;

  // A hit that meets no bank conflict is answered within this many cycles
  localparam int HIT_LATENCY_LIMIT = 8;

  // Clocks and resets
  real period_ns = 0.941;
  real clk_high_ns = 0.470;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  longint cycle = 0;

  // Ports of the block
  logic [3:0] req_valid = '0;
  logic [7:0] req_tag [4] = '{default: '0};
  logic [15:0] req_ctx [4] = '{default: '0};
  logic [56:0] req_va [4] = '{default: '0};
  wire [3:0] req_ready;
  wire [3:0] rsp_valid;
  wire [7:0] rsp_tag [4];
  wire [3:0] rsp_hit;
  wire [51:0] rsp_pa [4];
  wire [3:0] rsp_perm [4];
  wire miss_valid;
  wire [15:0] miss_ctx;
  wire [40:0] miss_va;
  logic miss_ready = 1'b0;
  logic fill_valid = 1'b0;
  logic [15:0] fill_ctx = '0;
  logic [40:0] fill_va = '0;
  logic [35:0] fill_pa = '0;
  logic [3:0] fill_perm = '0;
  logic [1:0] fill_size = '0;
  wire fill_ready;
  logic inv_valid = 1'b0;
  logic [15:0] inv_ctx = '0;
  logic [40:0] inv_va = '0;
  logic [20:0] inv_pages = '0;
  logic [1:0] inv_scope = '0;
  wire inv_ready;
  wire inv_done;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire pwr_off_req;
  wire pwr_good;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  // Regulator
  logic rail_loss = 1'b0;
  int regulator_min_ns = 50;
  int regulator_max_ns = 500;
  wire rail_ok;

  lyndhurst_atc dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .req0_valid   (req_valid[0]),
    .req0_tag     (req_tag[0]),
    .req0_ctx     (req_ctx[0]),
    .req0_va      (req_va[0]),
    .req0_ready   (req_ready[0]),
    .req1_valid   (req_valid[1]),
    .req1_tag     (req_tag[1]),
    .req1_ctx     (req_ctx[1]),
    .req1_va      (req_va[1]),
    .req1_ready   (req_ready[1]),
    .req2_valid   (req_valid[2]),
    .req2_tag     (req_tag[2]),
    .req2_ctx     (req_ctx[2]),
    .req2_va      (req_va[2]),
    .req2_ready   (req_ready[2]),
    .req3_valid   (req_valid[3]),
    .req3_tag     (req_tag[3]),
    .req3_ctx     (req_ctx[3]),
    .req3_va      (req_va[3]),
    .req3_ready   (req_ready[3]),
    .rsp0_valid   (rsp_valid[0]),
    .rsp0_tag     (rsp_tag[0]),
    .rsp0_hit     (rsp_hit[0]),
    .rsp0_pa      (rsp_pa[0]),
    .rsp0_perm    (rsp_perm[0]),
    .rsp1_valid   (rsp_valid[1]),
    .rsp1_tag     (rsp_tag[1]),
    .rsp1_hit     (rsp_hit[1]),
    .rsp1_pa      (rsp_pa[1]),
    .rsp1_perm    (rsp_perm[1]),
    .rsp2_valid   (rsp_valid[2]),
    .rsp2_tag     (rsp_tag[2]),
    .rsp2_hit     (rsp_hit[2]),
    .rsp2_pa      (rsp_pa[2]),
    .rsp2_perm    (rsp_perm[2]),
    .rsp3_valid   (rsp_valid[3]),
    .rsp3_tag     (rsp_tag[3]),
    .rsp3_hit     (rsp_hit[3]),
    .rsp3_pa      (rsp_pa[3]),
    .rsp3_perm    (rsp_perm[3]),
    .miss_valid   (miss_valid),
    .miss_ctx     (miss_ctx),
    .miss_va      (miss_va),
    .miss_ready   (miss_ready),
    .fill_valid   (fill_valid),
    .fill_ctx     (fill_ctx),
    .fill_va      (fill_va),
    .fill_pa      (fill_pa),
    .fill_perm    (fill_perm),
    .fill_size    (fill_size),
    .fill_ready   (fill_ready),
    .inv_valid    (inv_valid),
    .inv_ctx      (inv_ctx),
    .inv_va       (inv_va),
    .inv_pages    (inv_pages),
    .inv_scope    (inv_scope),
    .inv_ready    (inv_ready),
    .inv_done     (inv_done),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .pwr_off_req  (pwr_off_req),
    .pwr_good     (pwr_good),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  atc_regulator u_regulator (
    .pwr_off_req  (pwr_off_req),
    .loss         (rail_loss),
    .min_delay_ns (regulator_min_ns),
    .max_delay_ns (regulator_max_ns),
    .pwr_good     (pwr_good),
    .rail_ok      (rail_ok)
  );

  atc_scoreboard scoreboard;

  // ---------------------------------------------------------------------------
  // Random numbers

  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned rand32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(rand32() % 32'(limit));
  endfunction

  function automatic bit [63:0] rand64();
    return {rand32(), rand32()};
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // ---------------------------------------------------------------------------
  // Addresses aimed through the hash

  function automatic bit [56:0] aim_bank(bit [56:0] va, bit [15:0] ctx, int bank);
    bit [2:0] target;
    target = 3'(bank);
    for (int i = 0; i < 3; i++) begin
      va[21 + i] = target[i] ^ va[24 + i] ^ va[27 + i] ^ ctx[i];
    end
    return va;
  endfunction

  // region is {VA[20], region set bit}
  function automatic bit [56:0] aim_set(bit [56:0] va, bit [15:0] ctx, int bank, int set2m, int region);
    bit [5:0] target;
    bit [1:0] region_bits;
    target = 6'(set2m);
    region_bits = 2'(region);
    va[20] = region_bits[1];
    va[29] = region_bits[0] ^ ctx[9];
    for (int j = 0; j < 6; j++) begin
      va[30 + j] = target[j] ^ va[36 + j] ^ va[42 + j] ^ ctx[3 + j];
    end
    return aim_bank(va, ctx, bank);
  endfunction

  function automatic bit [56:0] page_va(bit [56:0] va, int page);
    return {va[56:16] + 41'(page), 16'h0000};
  endfunction

  function automatic bit [15:0] test_ctx();
    bit [15:0] ctx;
    ctx = 16'(rand32());
    if (ctx == FENCE_CTX) begin
      ctx = ~ctx;
    end
    return ctx;
  endfunction

  // ---------------------------------------------------------------------------
  // Agents: queues the tests fill, and the offers on the ports

  lookup_item_t look_queue [4][$];
  op_t op_queue [$];

  bit look_offer [4] = '{default: 0};
  lookup_item_t look_item [4];
  bit look_taken [4] = '{default: 0};
  bit [7:0] next_tag [4] = '{default: '0};
  bit fill_offer = 0;
  op_t fill_item;
  bit fill_taken = 0;
  bit fill_offered_earlier = 0;
  bit inv_offer = 0;
  op_t inv_item;
  bit inv_taken = 0;

  // In strict order each fill or invalidation waits for the one before it to be taken
  bit strict_order = 1;

  // Generators
  int look_mode = LOOK_IDLE;
  int look_percent = 100;
  int fill_mode = FILL_IDLE;
  int fill_percent = 100;
  int inv_per_mille = 0;
  int miss_mode = MISS_READY;
  int miss_stall_left = 0;
  int miss_credit = 0;
  bit bank_fills_paused = 0;
  int aimed_bank [4] = '{0, 1, 2, 3};
  int fill_banks [4] = '{4, 5, 6, 7};
  int fill_bank_turn = 0;
  int stream_port = 0;
  int stream_bank = 0;
  int miss_turn [4] = '{default: 0};

  // Engine state
  bit engine_on = 0;
  bit judging = 0;
  bit core_was_running = 0;
  bit apb_was_running = 0;
  int core_edges_in_reset = 0;
  int core_edges_since_release = 100;
  int pclk_edges_in_reset = 0;
  int pclk_edges_since_release = 100;
  longint look_transfers [4] = '{default: 0};
  longint responses_seen = 0;
  longint port_responses_seen [4] = '{default: 0};
  longint fill_transfers = 0;
  longint last_look_edge [4] = '{default: -1};
  longint last_fill_edge = -1;
  longint last_inv_edge = -1;
  longint watchdog_ns = 50000;
  string test_name = "random";
  int seed = 1;
  int power_cycle = 0;

  // ---------------------------------------------------------------------------
  // Universe of the random traffic: few contexts and pages, so that sets collide

  bit [15:0] universe_ctx [4];
  bit [26:0] universe_giga [4];
  bit [8:0] universe_2m [8];
  bit [21:0] universe_pa [4][4];
  bit [3:0] universe_perm [4][4];

  function automatic void make_universe();
    bit [15:0] ctx;
    bit [26:0] giga;
    ctx = test_ctx();
    universe_ctx[0] = ctx;
    universe_ctx[1] = ctx ^ 16'h8400;
    universe_ctx[2] = test_ctx();
    universe_ctx[3] = test_ctx();
    giga = 27'(rand32());
    universe_giga[0] = giga;
    universe_giga[1] = giga ^ 27'h0140000;
    universe_giga[2] = 27'(rand32());
    universe_giga[3] = 27'(rand32());
    for (int m = 0; m < 8; m++) begin
      universe_2m[m] = 9'(rand32());
    end
    for (int c = 0; c < 4; c++) begin
      for (int g = 0; g < 4; g++) begin
        universe_pa[c][g] = 22'(rand32());
        universe_perm[c][g] = 4'(rand32());
      end
    end
  endfunction

  function automatic bit [56:0] universe_va(int giga, int two_meg, int page);
    return {universe_giga[giga], universe_2m[two_meg], 5'(page), 16'(rand32())};
  endfunction

  // Fill of one page of the universe: mostly the canonical translation, so that regions extend and promote
  function automatic op_t universe_fill(int ctx_index, int giga, int two_meg, int page, bit [1:0] size);
    op_t op;
    bit [56:0] va;
    op = '{kind: OP_FILL, default: 0};
    va = universe_va(giga, two_meg, page);
    op.ctx = universe_ctx[ctx_index];
    op.va = va[56:16];
    op.pa = {universe_pa[ctx_index][giga], va[29:16]};
    op.perm = universe_perm[ctx_index][giga];
    op.size = size;
    if (chance(10)) begin
      op.pa = op.pa + 36'(1 + random_below(3));
    end else if (chance(6)) begin
      op.pa = 36'(rand64());
    end
    if (chance(8)) begin
      op.perm = 4'(rand32());
    end
    return op;
  endfunction

  function automatic lookup_item_t plain_lookup(bit [15:0] ctx, bit [56:0] va);
    lookup_item_t item;
    item.ctx = ctx;
    item.va = va;
    item.has_expect = 0;
    item.expected = '0;
    item.mark = 0;
    return item;
  endfunction

  function automatic lookup_item_t random_lookup();
    if (chance(85)) begin
      return plain_lookup(universe_ctx[random_below(4)], universe_va(random_below(4), random_below(8), random_below(32)));
    end
    return plain_lookup(test_ctx(), 57'(rand64()));
  endfunction

  function automatic void random_fill_burst();
    int ctx_index;
    int giga;
    int two_meg;
    int half;
    op_t op;
    ctx_index = random_below(4);
    giga = random_below(4);
    two_meg = random_below(8);
    half = random_below(2);

    // a whole region in page order, which promotes
    if (chance(5)) begin
      for (int page = 0; page < 16; page++) begin
        op = universe_fill(ctx_index, giga, two_meg, 16 * half + page, 2'd0);
        op.pa = {universe_pa[ctx_index][giga], universe_2m[two_meg], 5'(16 * half + page)};
        op.perm = universe_perm[ctx_index][giga];
        op_queue.push_back(op);
      end
      return;
    end

    case (random_below(20))
      0, 1, 2: op_queue.push_back(universe_fill(ctx_index, giga, two_meg, random_below(32), 2'd1));
      3: op_queue.push_back(universe_fill(ctx_index, giga, two_meg, random_below(32), 2'd2));
      4: op_queue.push_back(universe_fill(ctx_index, giga, two_meg, random_below(32), 2'd3));
      default: op_queue.push_back(universe_fill(ctx_index, giga, two_meg, random_below(32), 2'd0));
    endcase
  endfunction

  function automatic op_t range_inv(bit [15:0] ctx, bit [56:0] va, int pages);
    op_t op;
    op = '{kind: OP_INV, default: 0};
    op.ctx = ctx;
    op.va = va[56:16];
    op.pages = 21'(pages);
    op.scope = 2'd0;
    return op;
  endfunction

  function automatic op_t scope_inv(bit [15:0] ctx, bit [1:0] scope);
    op_t op;
    op = '{kind: OP_INV, default: 0};
    op.ctx = ctx;
    op.va = 41'(rand64());
    op.pages = 21'(rand32());
    op.scope = scope;
    return op;
  endfunction

  function automatic op_t random_inv();
    int pages;
    bit [56:0] va;
    case (random_below(20))
      0: return scope_inv(universe_ctx[random_below(4)], 2'd1);
      1: return scope_inv(16'(rand32()), chance(50) ? 2'd2 : 2'd3);
      default: begin
        va = universe_va(random_below(4), random_below(8), random_below(32));
        case (random_below(10))
          0: pages = 0;
          1, 2: pages = 1 + random_below(512);
          3: pages = 16384 + random_below(2097152 - 16384);
          4, 5: pages = 1 + random_below(32);
          default: pages = 1 + random_below(4);
        endcase
        return range_inv(universe_ctx[random_below(4)], page_va(va, -random_below(4)), pages);
      end
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Aimed traffic: pools of translations known to be filled, per bank

  lookup_item_t pool [8][$];

  function automatic lookup_item_t aimed_lookup(int bank);
    lookup_item_t item;
    bit [15:0] ctx;
    if (pool[bank].size() > 0 && chance(90)) begin
      item = pool[bank][random_below(pool[bank].size())];
      item.va[15:0] = 16'(rand32());
      return item;
    end
    ctx = test_ctx();
    return plain_lookup(ctx, aim_bank(57'(rand64()), ctx, bank));
  endfunction

  function automatic op_t aimed_fill(int bank);
    op_t op;
    bit [56:0] va;
    op = '{kind: OP_FILL, default: 0};
    op.ctx = universe_ctx[random_below(4)];
    va = aim_bank({universe_giga[random_below(4)], 30'(rand32())}, op.ctx, bank);
    op.va = va[56:16];
    op.pa = 36'(rand64());
    op.perm = 4'(rand32());
    op.size = chance(80) ? 2'd0 : 2'd1;
    pool[bank].push_back(plain_lookup(op.ctx, va));
    return op;
  endfunction

  lookup_item_t giga_pool [$];

  // A page of a filled 1 GB entry, in the given bank
  function automatic lookup_item_t giga_lookup(int bank);
    lookup_item_t item;
    item = giga_pool[random_below(giga_pool.size())];
    item.va = aim_bank({item.va[56:30], 30'(rand32())}, item.ctx, bank);
    return item;
  endfunction

  // A translation of the bank's pool, so that the lookup hits
  function automatic lookup_item_t pool_hit(int bank);
    lookup_item_t item;
    item = pool[bank][random_below(pool[bank].size())];
    item.va[15:0] = 16'(rand32());
    return item;
  endfunction

  // Mixed load: each port sends its share in percent to one bank, the rest to the other seven
  int mixed_bank = 0;
  int mixed_share [4] = '{default: 0};

  function automatic lookup_item_t mixed_lookup(int port);
    if (chance(mixed_share[port])) begin
      return pool_hit(mixed_bank);
    end
    return pool_hit((mixed_bank + 1 + random_below(7)) % 8);
  endfunction

  // ---------------------------------------------------------------------------
  // Marked lookups: the edges of their transfer and response, and their answers

  localparam int MARK_LIMIT = 16384;

  int marks_used = 0;
  longint mark_sent [MARK_LIMIT];
  longint mark_answered [MARK_LIMIT];
  result_t mark_result [MARK_LIMIT];
  int mark_allowed [MARK_LIMIT];
  bit mark_case [MARK_LIMIT];
  bit [56:0] mark_va [MARK_LIMIT];

  function automatic lookup_item_t marked(lookup_item_t item);
    if (marks_used + 1 >= MARK_LIMIT) begin
      scoreboard.error("too many marked lookups");
      return item;
    end
    marks_used++;
    item.mark = marks_used;
    mark_sent[marks_used] = -1;
    mark_answered[marks_used] = -1;
    mark_allowed[marks_used] = 0;
    mark_case[marks_used] = 0;
    mark_va[marks_used] = item.va;
    return item;
  endfunction

  // 1 GB re-read cases: every port alternates between a lookup into reread_bank, which keeps the bank busy, and a
  // probe of page X in another bank, or with reread_probe_percent set, probes with that chance. The bank lookups of
  // the ports in reread_targets are lookups of X as well, marked as the case's lookups, and those of the other ports
  // are of other contexts. With reread_other set, every fourth probe is of page Y instead of X, or with
  // reread_other_percent set, each probe with that chance. With reread_probe_bank set, every probe goes to that bank.
  int reread_bank = 0;
  bit [3:0] reread_targets = 4'b0111;
  bit reread_probe [4] = '{default: 0};
  int reread_probe_percent = 0;
  int reread_turn = 0;
  bit [15:0] reread_ctx = '0;
  bit [56:0] reread_va = '0;
  bit reread_other = 0;
  bit [56:0] reread_other_va = '0;
  int reread_other_percent = 0;
  int reread_probe_bank = -1;

  function automatic lookup_item_t reread_lookup(int port);
    bit [15:0] ctx;
    bit [56:0] page;
    int probe_bank;
    lookup_item_t item;
    reread_probe[port] = reread_probe_percent > 0 ? chance(reread_probe_percent) : !reread_probe[port];
    if (reread_probe[port]) begin
      reread_turn++;
      if (reread_other_percent > 0) begin
        page = chance(reread_other_percent) ? reread_other_va : reread_va;
      end else begin
        page = reread_other && reread_turn % 4 == 0 ? reread_other_va : reread_va;
      end
      probe_bank = reread_probe_bank >= 0 ? reread_probe_bank : (reread_bank + 1 + reread_turn % 7) % 8;
      return marked(plain_lookup(reread_ctx, aim_bank({page[56:30], 30'(rand32())}, reread_ctx, probe_bank)));
    end
    if (reread_targets[port]) begin
      item = plain_lookup(reread_ctx, {reread_va[56:16], 16'(rand32())});
      if (port != 0) begin
        item.va = aim_bank({reread_va[56:30], 30'(rand32())}, reread_ctx, reread_bank);
      end
      item = marked(item);
      mark_case[item.mark] = 1;
      return item;
    end
    ctx = test_ctx();
    if (ctx == reread_ctx) begin
      ctx = ~ctx;
    end
    return plain_lookup(ctx, aim_bank(57'(rand64()), ctx, reread_bank));
  endfunction

  // ---------------------------------------------------------------------------
  // Generators, one call a cycle

  function automatic void generate_traffic();
    for (int p = 0; p < 4; p++) begin
      if (look_queue[p].size() == 0 && chance(look_percent)) begin
        case (look_mode)
          LOOK_RANDOM: look_queue[p].push_back(random_lookup());
          LOOK_AIMED: look_queue[p].push_back(aimed_lookup(aimed_bank[p]));
          LOOK_STREAM: begin
            if (p == stream_port) begin
              look_queue[p].push_back(aimed_lookup(stream_bank));
            end
          end
          LOOK_GIGA: look_queue[p].push_back(giga_lookup(aimed_bank[p]));
          LOOK_MIXED: look_queue[p].push_back(mixed_lookup(p));
          LOOK_REREAD: look_queue[p].push_back(reread_lookup(p));
          LOOK_MISSES: begin
            bit [15:0] ctx;
            ctx = test_ctx();
            look_queue[p].push_back(plain_lookup(ctx, aim_bank(57'(rand64()), ctx, p + 4 * miss_turn[p])));
            miss_turn[p] = 1 - miss_turn[p];
          end
          default: ;
        endcase
      end
    end
    if (op_queue.size() == 0 && !bank_fills_paused && chance(fill_percent)) begin
      case (fill_mode)
        FILL_RANDOM: random_fill_burst();
        FILL_AIMED: begin
          op_queue.push_back(aimed_fill(fill_banks[fill_bank_turn]));
          fill_bank_turn = (fill_bank_turn + 1) % 4;
        end
        default: ;
      endcase
    end
    if (inv_per_mille > 0 && random_below(1000) < inv_per_mille && op_queue.size() < 2) begin
      op_queue.push_back(random_inv());
    end
  endfunction

  function automatic void drive_miss_ready();
    case (miss_mode)
      MISS_READY: miss_ready = 1'b1;
      MISS_STALL: miss_ready = 1'b0;
      MISS_COUNTED: begin
        miss_ready = miss_credit > 0;
        if (miss_ready && miss_valid) begin
          miss_credit--;
        end
      end
      default: begin
        if (miss_stall_left > 0) begin
          miss_stall_left--;
          miss_ready = 1'b0;
        end else if (random_below(1000) < 2) begin
          miss_stall_left = random_below(200);
          miss_ready = 1'b0;
        end else begin
          miss_ready = chance(80);
        end
      end
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Checks of outputs

  function automatic void check_known();
    if ($isunknown({req_ready, rsp_valid, miss_valid, fill_ready, inv_ready, inv_done, pwr_off_req})) begin
      scoreboard.error({$sformatf("unknown control output: ready %b rsp_valid %b miss_valid %b", req_ready, rsp_valid,
                                  miss_valid),
                        $sformatf(" fill_ready %b inv_ready %b inv_done %b pwr_off_req %b", fill_ready, inv_ready,
                                  inv_done, pwr_off_req)});
    end
  endfunction

  function automatic bit readies_low();
    return req_ready === 4'b0000 && fill_ready === 1'b0 && inv_ready === 1'b0;
  endfunction

  function automatic bit core_outputs_low();
    bit low;
    low = rsp_valid === 4'b0000 && miss_valid === 1'b0 && inv_done === 1'b0 && pwr_off_req === 1'b0;
    low = low && rsp_hit === 4'b0000 && miss_ctx === '0 && miss_va === '0;
    for (int p = 0; p < 4; p++) begin
      low = low && rsp_tag[p] === '0 && rsp_pa[p] === '0 && rsp_perm[p] === '0;
    end
    return low;
  endfunction

  // ---------------------------------------------------------------------------
  // Lookups by port and tag from transfer to response

  longint sent_edge [4][256];
  int sent_bank [4][256];
  int sent_mark [4][256];
  bit sent_open [4][256];

  // Per edge while recording: the answers to lookups of mixed_bank on each port, and whether each port had one
  // waiting. A lookup counts as waiting for its answer from HIT_LATENCY_LIMIT edges after its transfer until its
  // response, since no lookup can be answered sooner.
  bit bank_recording = 0;
  longint bank_first_edge = 0;
  int bank_answers [4][$];
  bit bank_waiting [4][$];

  function automatic void note_transfer(int port, bit [7:0] tag, lookup_item_t item, longint at_edge);
    sent_edge[port][tag] = at_edge;
    sent_bank[port][tag] = int'(hash_bank(item.ctx, item.va));
    sent_mark[port][tag] = item.mark;
    sent_open[port][tag] = 1;
    if (item.mark > 0) begin
      mark_sent[item.mark] = at_edge;
    end
  endfunction

  function automatic void note_bank_edge(longint at_edge);
    bit waiting;
    if (bank_answers[0].size() == 0) begin
      bank_first_edge = at_edge;
    end
    for (int p = 0; p < 4; p++) begin
      waiting = 0;
      for (int t = 0; t < 256; t++) begin
        if (sent_open[p][t] && sent_bank[p][t] == mixed_bank && sent_edge[p][t] <= at_edge - HIT_LATENCY_LIMIT) begin
          waiting = 1;
        end
      end
      bank_waiting[p].push_back(waiting);
      bank_answers[p].push_back(0);
    end
  endfunction

  function automatic void note_answer(int port, bit [7:0] tag, bit hit, bit [51:0] pa, bit [3:0] perm, longint at_edge);
    int mark;
    if (!sent_open[port][tag]) begin
      return;
    end
    mark = sent_mark[port][tag];
    if (mark > 0) begin
      mark_answered[mark] = at_edge;
      mark_result[mark] = '{hit: hit, page_class: 2'd0, pa: hit ? pa : 52'd0, perm: hit ? perm : 4'd0};
      mark_allowed[mark] = scoreboard.allowed_count;
    end
    if (bank_recording && sent_bank[port][tag] == mixed_bank) begin
      bank_answers[port][bank_answers[port].size() - 1]++;
    end
    sent_open[port][tag] = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Engine: at each falling edge of clk, observe what the next rising edge samples, then drive

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      core_edges_in_reset <= core_edges_in_reset + 1;
    end else begin
      core_edges_since_release <= core_edges_since_release + 1;
      core_was_running <= core_was_running || core_edges_since_release >= 3;
    end
    if (judging && !rst_n && (core_was_running || core_edges_in_reset >= 1) && !readies_low()) begin
      scoreboard.error("a ready is high at an edge during rst_n");
    end
  end

  always @(negedge clk) begin
    if (engine_on) begin
      engine_step();
    end
  end

  function automatic void engine_step();
    longint at_edge;
    at_edge = cycle + 1;

    // reset
    if (!rst_n) begin
      if (judging && (core_was_running || core_edges_in_reset >= 1) && !readies_low()) begin
        scoreboard.error("a ready is high during rst_n");
      end
      if (judging && core_edges_in_reset >= 1 && !core_outputs_low()) begin
        scoreboard.error("an output is not low during rst_n");
      end
      return;
    end
    if (!judging || test_mode) begin
      return;
    end
    check_known();
    if (core_edges_since_release < 3 && !readies_low()) begin
      scoreboard.error($sformatf("a ready rose %0d edges after rst_n was released", core_edges_since_release));
    end

    // outputs sampled at the coming edge
    if (bank_recording) begin
      note_bank_edge(at_edge);
    end
    for (int p = 0; p < 4; p++) begin
      if (rsp_valid[p]) begin
        if ($isunknown({rsp_tag[p], rsp_hit[p], rsp_pa[p], rsp_perm[p]})) begin
          scoreboard.error($sformatf("port %0d: unknown response fields", p));
        end
        scoreboard.response(p, rsp_tag[p], rsp_hit[p], rsp_pa[p], rsp_perm[p], at_edge, rail_ok);
        note_answer(p, rsp_tag[p], rsp_hit[p], rsp_pa[p], rsp_perm[p], at_edge);
        responses_seen++;
        port_responses_seen[p]++;
      end
    end
    drive_miss_ready();
    if (miss_valid && miss_ready) begin
      if ($isunknown({miss_ctx, miss_va})) begin
        scoreboard.error("unknown miss fields");
      end
      scoreboard.miss_transfer(miss_ctx, miss_va, at_edge);
    end
    if (inv_done) begin
      scoreboard.inv_done(at_edge);
    end
    if (scoreboard.invs_held() >= 4 && inv_ready) begin
      scoreboard.error("inv_ready is high while four invalidations are held");
    end

    // new offers
    generate_traffic();
    for (int p = 0; p < 4; p++) begin
      if (look_taken[p]) begin
        look_offer[p] = 0;
        look_taken[p] = 0;
      end
      if (!look_offer[p] && look_queue[p].size() > 0) begin
        look_item[p] = look_queue[p].pop_front();
        look_offer[p] = 1;
        while (scoreboard.lookup_pending(p, next_tag[p])) begin
          next_tag[p]++;
        end
        req_tag[p] = next_tag[p];
        next_tag[p]++;
        req_ctx[p] = look_item[p].ctx;
        req_va[p] = look_item[p].va;
      end
      req_valid[p] = look_offer[p];
    end
    if (fill_taken) begin
      fill_offer = 0;
      fill_taken = 0;
    end
    if (inv_taken) begin
      inv_offer = 0;
      inv_taken = 0;
    end
    fill_offered_earlier = fill_offer;
    if (op_queue.size() > 0 && op_queue[0].kind == OP_FILL && !fill_offer && !(strict_order && inv_offer)) begin
      fill_item = op_queue.pop_front();
      fill_offer = 1;
      fill_ctx = fill_item.ctx;
      fill_va = fill_item.va;
      fill_pa = fill_item.pa;
      fill_perm = fill_item.perm;
      fill_size = fill_item.size;
    end
    if (op_queue.size() > 0 && op_queue[0].kind == OP_INV && !inv_offer && !fill_offered_earlier &&
        !(strict_order && fill_offer)) begin
      inv_item = op_queue.pop_front();
      inv_offer = 1;
      inv_ctx = inv_item.ctx;
      inv_va = inv_item.va;
      inv_pages = inv_item.pages;
      inv_scope = inv_item.scope;
    end
    fill_valid = fill_offer;
    inv_valid = inv_offer;

    // transfers at the coming edge, fill ahead of invalidation
    for (int p = 0; p < 4; p++) begin
      if (look_offer[p] && req_ready[p]) begin
        scoreboard.lookup_transfer(p, req_tag[p], look_item[p], at_edge);
        note_transfer(p, req_tag[p], look_item[p], at_edge);
        look_taken[p] = 1;
        look_transfers[p]++;
        last_look_edge[p] = at_edge;
      end
    end
    if (fill_offer && fill_ready) begin
      scoreboard.fill_transfer(fill_item, at_edge);
      fill_taken = 1;
      fill_transfers++;
      last_fill_edge = at_edge;
    end
    if (inv_offer && inv_ready) begin
      scoreboard.inv_transfer(inv_item, at_edge);
      inv_taken = 1;
      last_inv_edge = at_edge;
    end
    if (at_edge % 16 == 0) begin
      scoreboard.trim(at_edge);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // The agent raises inv_valid only when every fill it offered earlier has been transferred

  logic fill_waiting = 1'b0;
  logic inv_waiting = 1'b0;

  always @(posedge clk) begin
    if (judging && rst_n && !test_mode) begin
      assert (!(inv_valid && !inv_waiting && fill_waiting))
      else scoreboard.error("inv_valid raised while a fill offered earlier was not transferred");
    end
    fill_waiting <= fill_valid && !fill_ready;
    inv_waiting <= inv_valid && !inv_ready;
  end

  // ---------------------------------------------------------------------------
  // Four-phase power handshake

  logic last_off_req = 1'b0;
  bit good_low_since_request = 0;
  bit good_high_since_release = 1;

  always @(pwr_off_req or pwr_good or test_mode or rst_n) begin
    if (!judging || test_mode || !rst_n || $isunknown(pwr_off_req)) begin
      good_low_since_request = 0;
      good_high_since_release = 1;
      last_off_req = 1'b0;
    end else begin
      if (pwr_off_req && !last_off_req) begin
        assert (good_high_since_release)
        else scoreboard.error("pwr_off_req rose before pwr_good answered the last power-up");
        good_low_since_request = 0;
      end
      if (!pwr_off_req && last_off_req) begin
        assert (good_low_since_request)
        else scoreboard.error("pwr_off_req fell before pwr_good answered the power-down");
        good_high_since_release = 0;
      end
      if (pwr_good === 1'b0) begin
        good_low_since_request = 1;
      end
      if (pwr_good === 1'b1) begin
        good_high_since_release = 1;
      end
      last_off_req = pwr_off_req;
    end
  end

  // pwr_off_req is held low in test mode, from the second edge on
  int test_mode_edges = 0;

  always @(posedge clk) begin
    if (!test_mode) begin
      test_mode_edges <= 0;
    end else begin
      test_mode_edges <= test_mode_edges + 1;
      if (test_mode_edges >= 2 && pwr_off_req !== 1'b0) begin
        scoreboard.error("pwr_off_req is not low in test mode");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // APB master

  always @(posedge pclk) begin
    if (!presetn) begin
      pclk_edges_in_reset <= pclk_edges_in_reset + 1;
      if (judging && (apb_was_running || pclk_edges_in_reset >= 1) && apb_pready !== 1'b0) begin
        scoreboard.error("apb_pready is high at a pclk edge during presetn");
      end
      if (judging && pclk_edges_in_reset >= 1 && (apb_prdata !== '0 || apb_pslverr !== 1'b0)) begin
        scoreboard.error("an APB output is not low during presetn");
      end
    end else begin
      pclk_edges_since_release <= pclk_edges_since_release + 1;
      apb_was_running <= apb_was_running || pclk_edges_since_release >= 3;
      if (judging && pclk_edges_since_release < 3 && apb_pready !== 1'b0) begin
        scoreboard.error($sformatf("apb_pready high at pclk edge %0d after presetn was released", pclk_edges_since_release + 1));
      end
    end
  end

  // done is low when presetn cut the transfer short
  task automatic apb_transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit slverr, output bit done);
    rdata = '0;
    slverr = 1'b0;
    done = 1'b0;
    @(posedge pclk);
    #1;
    if (!presetn) begin
      return;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1;
    if (!presetn) begin
      apb_psel = 1'b0;
      return;
    end
    apb_penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (!presetn) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        return;
      end
      if (apb_pready === 1'b1) begin
        break;
      end
      if (pclk_edges_since_release >= 3) begin
        scoreboard.error($sformatf("APB wait state at address %03h", addr));
      end
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    done = presetn;
    if (done && $isunknown({rdata, slverr})) begin
      scoreboard.error($sformatf("unknown APB response at address %03h", addr));
    end
  endtask

  task automatic apb_write(input bit [11:0] addr, input bit [31:0] data, input bit expect_error = 0);
    bit [31:0] rdata;
    bit slverr;
    bit done;
    apb_transfer(1'b1, addr, data, rdata, slverr, done);
    if (!done) begin
      scoreboard.error($sformatf("APB write to %03h did not complete", addr));
    end else if (slverr !== expect_error) begin
      scoreboard.error($sformatf("APB write to %03h: pslverr %b, expected %b", addr, slverr, expect_error));
    end
  endtask

  task automatic apb_read(input bit [11:0] addr, output bit [31:0] data, input bit expect_error = 0);
    bit slverr;
    bit done;
    apb_transfer(1'b0, addr, '0, data, slverr, done);
    if (!done) begin
      scoreboard.error($sformatf("APB read of %03h did not complete", addr));
    end else if (slverr !== expect_error) begin
      scoreboard.error($sformatf("APB read of %03h: pslverr %b, expected %b", addr, slverr, expect_error));
    end
  endtask

  task automatic expect_register(input bit [11:0] addr, input bit [31:0] mask, input bit [31:0] value);
    bit [31:0] data;
    apb_read(addr, data);
    if ((data & mask) !== value) begin
      scoreboard.error($sformatf("register %03h reads %08h, expected %08h under mask %08h", addr, data, value, mask));
    end
  endtask

  // ---------------------------------------------------------------------------
  // STATUS.FILL_ERR and STATUS.INV_ERR, followed from the ports

  // Each bit is expected clear, set, not known, or either. A bit that may go either way must stay as the first
  // judged read finds it.
  localparam int ERR_FILL = 0;
  localparam int ERR_INV = 1;
  localparam int ERR_UNKNOWN = 0;
  localparam int ERR_CLEAR = 1;
  localparam int ERR_SET = 2;
  localparam int ERR_EITHER = 3;
  localparam int CTRL_CYCLES = 4;
  localparam real STATUS_LAG_NS = 5.0 * PCLK_PERIOD_NS;
  localparam real NEVER_NS = 1.0e15;

  int err_expect [2] = '{default: ERR_UNKNOWN};
  int err_before_clr [2] = '{default: ERR_UNKNOWN};
  real err_settle_ns [2] = '{default: 0.0};
  real err_either_ns [2] = '{default: -1.0};
  real err_resolved_ns [2] = '{default: -1.0};
  bit err_resolved_value [2] = '{default: 0};
  int err_changes [2] = '{default: 0};
  longint reserved_transfers [2] = '{default: 0};
  real reserved_last_ns [2] = '{default: 0.0};
  longint err_judged [2][2] = '{default: '{default: 0}};
  longint err_either_seen [2][2] = '{default: '{default: 0}};

  // CTRL.ERR_CLR: 0 clear, 1 set, 2 not known (random start or scan)
  int ctrl_clr = 2;
  real ctrl_clr_set_ns = -1.0e15;
  real ctrl_written_ns = 0.0;
  int window_trials = 0;
  real ctrl_clr_open_ns = NEVER_NS;
  bit ctrl_clr_reset = 0;
  real status_read_ns = 0.0;
  int status_read_changes [2] = '{default: 0};

  function automatic void err_change(int index, int expected, real settle_ns);
    err_expect[index] = expected;
    err_settle_ns[index] = settle_ns;
    err_changes[index]++;
  endfunction

  // A fill of size 3 or an invalidation of scope 3 transferred at this edge
  function automatic void err_reserved(int index);
    real now;
    now = $realtime;
    reserved_transfers[index]++;
    reserved_last_ns[index] = now;

    // While ERR_CLR is set, its own clear also covers a set in its first cycles
    if (ctrl_clr == 2) begin
      err_change(index, ERR_UNKNOWN, 0.0);
    end else if (ctrl_clr == 0 && err_expect[index] != ERR_SET) begin
      if (now >= ctrl_clr_open_ns) begin
        err_change(index, ERR_SET, now + STATUS_LAG_NS);
      end else begin
        err_change(index, ERR_EITHER, now + STATUS_LAG_NS);
        err_either_ns[index] = now;
      end
    end
  endfunction

  // A CTRL write completed at this pclk edge
  function automatic void err_ctrl_write(bit err_clr);
    ctrl_written_ns = $realtime;
    if (err_clr && ctrl_clr != 1) begin
      ctrl_clr = 1;
      ctrl_clr_set_ns = $realtime;
      for (int i = 0; i < 2; i++) begin
        err_before_clr[i] = err_expect[i];
        err_change(i, ERR_CLEAR, $realtime + (CTRL_CYCLES + 1) * period_ns + STATUS_LAG_NS);
      end
    end else if (!err_clr && ctrl_clr != 0) begin
      ctrl_clr = 0;
      ctrl_clr_open_ns = $realtime + CTRL_CYCLES * period_ns;
    end
  endfunction

  // presetn clears ERR_CLR. A set written just before may not have reached the core.
  function automatic void err_apb_reset();
    if (ctrl_clr == 0) begin
      return;
    end
    if (ctrl_clr == 1 && $realtime < ctrl_clr_set_ns + CTRL_CYCLES * period_ns) begin
      for (int i = 0; i < 2; i++) begin
        if (err_before_clr[i] == ERR_UNKNOWN) begin
          err_change(i, ERR_UNKNOWN, 0.0);
        end else if (err_before_clr[i] != ERR_CLEAR) begin
          err_change(i, ERR_EITHER, NEVER_NS);
          err_either_ns[i] = -1.0;
        end
      end
    end
    ctrl_clr = 0;
    ctrl_clr_reset = 1;
    ctrl_clr_open_ns = NEVER_NS;
  endfunction

  function automatic void err_apb_release();
    if (!ctrl_clr_reset) begin
      return;
    end
    ctrl_clr_reset = 0;
    ctrl_clr_open_ns = $realtime + CTRL_CYCLES * period_ns;
    for (int i = 0; i < 2; i++) begin
      if (err_settle_ns[i] >= NEVER_NS) begin
        err_change(i, err_expect[i], $realtime + (CTRL_CYCLES + 1) * period_ns + STATUS_LAG_NS);
      end
    end
  endfunction

  function automatic void err_core_reset();
    for (int i = 0; i < 2; i++) begin
      err_change(i, ERR_CLEAR, $realtime + period_ns + STATUS_LAG_NS);
    end
  endfunction

  // Scan shifts through CTRL and the error bits
  function automatic void err_scan();
    ctrl_clr = 2;
    for (int i = 0; i < 2; i++) begin
      err_before_clr[i] = ERR_UNKNOWN;
      err_change(i, ERR_UNKNOWN, 0.0);
    end
  endfunction

  // A STATUS read that began after the last change had time to show
  function automatic void err_judge(bit [1:0] value);
    string name [2] = '{"FILL_ERR", "INV_ERR"};
    for (int i = 0; i < 2; i++) begin
      if (status_read_changes[i] != err_changes[i] || status_read_ns < err_settle_ns[i]) begin
        continue;
      end
      case (err_expect[i])
        ERR_CLEAR, ERR_SET: begin
          err_judged[i][value[i]]++;
          if (value[i] != (err_expect[i] == ERR_SET)) begin
            scoreboard.error($sformatf("STATUS.%s reads %b at %0.1f ns, expected %b", name[i], value[i], status_read_ns,
                                       err_expect[i] == ERR_SET));
          end
        end
        ERR_EITHER: begin
          err_either_seen[i][value[i]]++;
          err_expect[i] = value[i] ? ERR_SET : ERR_CLEAR;

          // both codes at one edge end alike
          if (err_either_ns[i] >= 0.0 && err_resolved_ns[1 - i] == err_either_ns[i] &&
              err_resolved_value[1 - i] != value[i]) begin
            scoreboard.error($sformatf("reserved codes at %0.1f ns: STATUS.%s is %b and STATUS.%s is %b", err_either_ns[i],
                                       name[i], value[i], name[1 - i], err_resolved_value[1 - i]));
          end
          err_resolved_ns[i] = err_either_ns[i];
          err_resolved_value[i] = value[i];
        end
        default: ;
      endcase
    end
  endfunction

  function automatic void err_summary();
    $display("- STATUS error bits: reserved fills %0d, invalidations %0d; reads judged clear %0d/%0d, set %0d/%0d",
             reserved_transfers[ERR_FILL], reserved_transfers[ERR_INV], err_judged[ERR_FILL][0], err_judged[ERR_INV][0],
             err_judged[ERR_FILL][1], err_judged[ERR_INV][1]);
    $display("- STATUS error bits in a window: clear %0d/%0d, set %0d/%0d", err_either_seen[ERR_FILL][0],
             err_either_seen[ERR_INV][0], err_either_seen[ERR_FILL][1], err_either_seen[ERR_INV][1]);
  endfunction

  always @(posedge clk) begin
    if (rst_n === 1'b1 && fill_valid && fill_ready === 1'b1 && fill_size == 2'd3) begin
      err_reserved(ERR_FILL);
    end
    if (rst_n === 1'b1 && inv_valid && inv_ready === 1'b1 && inv_scope == 2'd3) begin
      err_reserved(ERR_INV);
    end
  end

  always @(posedge apb_psel) begin
    status_read_ns = $realtime;
    status_read_changes = err_changes;
  end

  always @(posedge pclk) begin
    if (presetn === 1'b1 && apb_psel && apb_penable && apb_pready === 1'b1) begin
      if (apb_pwrite && apb_paddr == ADDR_CTRL) begin
        err_ctrl_write(apb_pwdata[1]);
      end
      if (!apb_pwrite && apb_paddr == ADDR_STATUS && !$isunknown(apb_prdata[11:10])) begin
        err_judge(apb_prdata[11:10]);
      end
    end
  end

  always @(negedge rst_n) begin
    err_core_reset();
  end

  always @(negedge presetn) begin
    err_apb_reset();
  end

  always @(posedge presetn) begin
    err_apb_release();
  end

  always @(posedge test_mode) begin
    err_scan();
  end

  // ---------------------------------------------------------------------------
  // Power states seen through STATUS

  task automatic read_status(output bit [31:0] status);
    apb_read(ADDR_STATUS, status);
    if (status[2:0] > 3'd5) begin
      scoreboard.error($sformatf("STATUS.STATE %0d is not a state", status[2:0]));
    end
  endtask

  task automatic wait_state(input int state, input real timeout_ns);
    bit [31:0] status;
    real start;
    start = $realtime;
    forever begin
      read_status(status);
      if (int'(status[2:0]) == state) begin
        break;
      end
      if ($realtime - start > timeout_ns) begin
        scoreboard.error($sformatf("STATUS.STATE stayed at %0d, waiting for %0d", status[2:0], state));
        break;
      end
    end
  endtask

  // STATUS lags the core, so give a new state time to show before polling
  task automatic wait_banks_on(input bit rail_error = 0);
    bit [31:0] status;
    #100;
    wait_state(STATE_ON, 6000.0);
    read_status(status);
    if (status[2:0] != 3'(STATE_ON) || status[4] != 1'b1 || status[9] != 1'b0 || status[8] != rail_error) begin
      scoreboard.error($sformatf("STATUS %08h after power-up, expected ON, PWR_GOOD, RAIL_ERR %b and no INIT_ERR", status,
                         rail_error));
    end
    scoreboard.banks_on_seen();
  endtask

  function automatic bit fills_queued();
    foreach (op_queue[i]) begin
      if (op_queue[i].kind == OP_FILL) begin
        return 1;
      end
    end
    return fill_offer;
  endfunction

  task automatic wait_fills_idle();
    while (fills_queued()) begin
      @(posedge clk);
    end
    @(posedge clk);
  endtask

  task automatic power_down();
    bank_fills_paused = 1;
    wait_fills_idle();
    scoreboard.power_event();
    apb_write(ADDR_CTRL, 32'h0);
    repeat (5) @(posedge clk);
    scoreboard.banks_bypassed();
    #100;
    wait_state(STATE_OFF, 4000.0);
    if (pwr_off_req !== 1'b1 || pwr_good !== 1'b0) begin
      scoreboard.error($sformatf("state OFF with pwr_off_req %b and pwr_good %b", pwr_off_req, pwr_good));
    end
    expect_register(ADDR_STATUS, 32'h0000_0317, 32'h0);
  endtask

  task automatic power_up();
    apb_write(ADDR_CTRL, 32'h1);
    wait_banks_on();
    bank_fills_paused = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic check_readies_fell();
    #0.01;
    if (!readies_low()) begin
      scoreboard.error("a ready did not fall with rst_n");
    end
  endtask

  // From a random start an internal reset net may already be low, and a simulated asynchronous clear then waits
  // for the first clock edge. The first reset of each domain is therefore judged from its first edge on.
  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_edges_in_reset = 0;
    scoreboard.reset();
    for (int p = 0; p < 4; p++) begin
      look_taken[p] = 0;
      for (int t = 0; t < 256; t++) begin
        sent_open[p][t] = 0;
      end
    end
    fill_taken = 0;
    inv_taken = 0;
    bank_fills_paused = 1;
    judging = 1;
    if (core_was_running) begin
      check_readies_fell();
    end
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    core_edges_since_release = 0;
  endtask

  task automatic assert_apb_reset();
    presetn = 1'b0;
    pclk_edges_in_reset = 0;
    #0.01;
    if (apb_was_running && apb_pready !== 1'b0) begin
      scoreboard.error("apb_pready did not fall with presetn");
    end
  endtask

  task automatic release_apb_reset();
    presetn = 1'b1;
    pclk_edges_since_release = 0;
  endtask

  task automatic core_reset_pulse();
    assert_core_reset();
    #(CORE_RESET_CYCLES * period_ns);
    release_core_reset();
  endtask

  task automatic apb_reset_pulse();
    assert_apb_reset();
    #(APB_RESET_NS);
    release_apb_reset();
  endtask

  task automatic both_resets_pulse();
    fork
      core_reset_pulse();
      apb_reset_pulse();
    join
  endtask

  // Both resets from power-on, then the banks come up
  task automatic start_block();
    #(0.2 + 0.1 * random_below(5));
    both_resets_pulse();
    wait_banks_on();
    bank_fills_paused = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Test steps

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit agents_idle();
    bit idle;
    idle = op_queue.size() == 0 && !fill_offer && !inv_offer;
    for (int p = 0; p < 4; p++) begin
      idle = idle && look_queue[p].size() == 0 && !look_offer[p];
    end
    return idle;
  endfunction

  task automatic stop_traffic();
    look_mode = LOOK_IDLE;
    fill_mode = FILL_IDLE;
    inv_per_mille = 0;
  endtask

  task automatic wait_quiet(input int timeout_cycles = 20000);
    int waited;
    waited = 0;
    while (!(agents_idle() && scoreboard.quiet()) && waited < timeout_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= timeout_cycles) begin
      scoreboard.error($sformatf("not quiet after %0d cycles: %0d lookups, %0d invalidations, %0d misses pending", timeout_cycles,
                         scoreboard.pending_count, scoreboard.invs_held(), scoreboard.misses_unsent()));
    end
  endtask

  int expect_port = 0;

  task automatic expect_result(input bit [15:0] ctx, input bit [56:0] va, input bit hit, input bit [51:0] pa,
                               input bit [3:0] perm);
    lookup_item_t item;
    bit [15:0] offset;
    offset = 16'(rand32());
    item = plain_lookup(ctx, {va[56:16], offset});
    item.has_expect = 1;
    item.expected = '{hit: hit, page_class: 2'd0, pa: hit ? {pa[51:16], offset} : 52'd0, perm: hit ? perm : 4'd0};
    look_queue[expect_port].push_back(item);
    expect_port = (expect_port + 1) % 4;
  endtask

  task automatic expect_hit(input bit [15:0] ctx, input bit [56:0] va, input bit [51:0] pa, input bit [3:0] perm);
    expect_result(ctx, va, 1'b1, pa, perm);
  endtask

  task automatic expect_miss(input bit [15:0] ctx, input bit [56:0] va);
    expect_result(ctx, va, 1'b0, '0, '0);
  endtask

  // expected physical addresses of the three classes
  function automatic bit [51:0] region_pa(bit [35:0] page0, bit [56:0] va);
    return {36'(page0 + 36'(va[19:16])), va[15:0]};
  endfunction

  function automatic bit [51:0] page2m_pa(bit [35:0] pa, bit [56:0] va);
    return {pa[35:5], va[20:0]};
  endfunction

  function automatic bit [51:0] giga_pa(bit [35:0] pa, bit [56:0] va);
    return {pa[35:14], va[29:0]};
  endfunction

  task automatic fill(input bit [1:0] size, input bit [15:0] ctx, input bit [56:0] va, input bit [35:0] pa,
                      input bit [3:0] perm);
    op_t op;
    op = '{kind: OP_FILL, default: 0};
    op.ctx = ctx;
    op.va = va[56:16];
    op.pa = pa;
    op.perm = perm;
    op.size = size;
    op_queue.push_back(op);
  endtask

  // a region's pages from first to last, page k at page0 + k
  task automatic fill_region(input bit [15:0] ctx, input bit [56:0] va, input bit [35:0] page0, input bit [3:0] perm,
                             input int first, input int last);
    for (int k = first; k <= last; k++) begin
      fill(2'd0, ctx, page_va(va, k), 36'(page0 + 36'(k)), perm);
    end
  endtask

  task automatic invalidate(input op_t op);
    op_queue.push_back(op);
  endtask

  // An invalidation that goes to every bank: its inv_done shows every earlier fill applied
  task automatic fence();
    invalidate(scope_inv(FENCE_CTX, 2'd1));
    wait_quiet();
  endtask

  // ---------------------------------------------------------------------------
  // Reserved codes and the error bits

  function automatic op_t reserved_fill();
    op_t op;
    op = '{kind: OP_FILL, default: 0};
    op.ctx = test_ctx();
    op.va = 41'(rand64());
    op.pa = 36'(rand64());
    op.perm = 4'(rand32());
    op.size = 2'd3;
    return op;
  endfunction

  function automatic void queue_reserved(bit with_fill, bit with_inv);
    if (with_fill) begin
      op_queue.push_back(reserved_fill());
    end
    if (with_inv) begin
      op_queue.push_back(scope_inv(test_ctx(), 2'd3));
    end
  endfunction

  // Offers the codes and waits for their transfers. Without strict order both go at one edge.
  task automatic send_reserved(input bit with_fill, input bit with_inv);
    longint fills;
    longint invs;
    fills = reserved_transfers[ERR_FILL] + longint'(with_fill);
    invs = reserved_transfers[ERR_INV] + longint'(with_inv);
    queue_reserved(with_fill, with_inv);
    while (reserved_transfers[ERR_FILL] < fills || reserved_transfers[ERR_INV] < invs) begin
      @(posedge clk);
    end
  endtask

  // Waits until a STATUS read begins within a pclk cycle after the lag has passed since the given time
  task automatic wait_status_lag(input real since_ns);
    if (since_ns + STATUS_LAG_NS - 1.0 > $realtime) begin
      #(since_ns + STATUS_LAG_NS - 1.0 - $realtime);
    end
  endtask

  task automatic expect_error_bits(input real since_ns, input bit [1:0] value, input string step);
    bit [31:0] status;
    wait_status_lag(since_ns);
    read_status(status);
    if (status[11:10] != value) begin
      scoreboard.error($sformatf("%s: STATUS %08h, expected INV_ERR %b and FILL_ERR %b", step, status, value[1], value[0]));
    end
  endtask

  function automatic real last_reserved_ns();
    return reserved_last_ns[ERR_FILL] > reserved_last_ns[ERR_INV] ? reserved_last_ns[ERR_FILL] : reserved_last_ns[ERR_INV];
  endfunction

  // One code, or both at one edge, offered around the write that sets or clears ERR_CLR. Outside the four cycles
  // after the write the outcome is fixed, and inside them the bits stay as they are first read. 1 GB fills offered
  // ahead keep an invalidation waiting in the block for up to 17 cycles each.
  task automatic err_window_trial(input bit clearing, input real offset_ns, input bit with_fill, input bit with_inv,
                                  input int giga_ahead = 0);
    real start_ns;
    real write_delay_ns;
    real sent_ns;
    bit [31:0] first;
    bit [31:0] second;
    bit [1:0] kinds;
    bit [1:0] expected;
    bit fixed;
    wait_quiet();
    apb_write(ADDR_CTRL, 32'h3);
    if (!clearing) begin
      apb_write(ADDR_CTRL, 32'h1);
    end
    wait_cycles(2 * CTRL_CYCLES);

    // the write completes at the third pclk edge after its delay
    write_delay_ns = offset_ns < 0.0 ? PCLK_PERIOD_NS * $ceil(-offset_ns / PCLK_PERIOD_NS) : 0.0;
    @(posedge pclk);
    #1;
    start_ns = $realtime;
    fork
      begin
        #(write_delay_ns);
        apb_write(ADDR_CTRL, clearing ? 32'h1 : 32'h3);
      end
      begin
        #(start_ns + write_delay_ns + 3.0 * PCLK_PERIOD_NS - 1.0 + offset_ns - 2.0 * period_ns - $realtime);
        @(posedge clk);
        for (int i = 0; i < giga_ahead; i++) begin
          fill(2'd2, test_ctx(), 57'(rand64()), 36'(rand64()), 4'(rand32()));
        end
        send_reserved(with_fill, with_inv);
      end
    join
    sent_ns = last_reserved_ns();
    kinds = {with_inv, with_fill};
    if (with_fill && with_inv && reserved_last_ns[ERR_FILL] != reserved_last_ns[ERR_INV]) begin
      scoreboard.error("the reserved fill and invalidation were meant to meet at one edge");
    end

    // clear up to the clearing write and from four cycles after the setting write; set from four after clearing
    fixed = 1;
    expected = 2'b00;
    if (clearing && sent_ns >= ctrl_written_ns + CTRL_CYCLES * period_ns) begin
      expected = kinds;
    end else if (clearing && sent_ns > ctrl_written_ns) begin
      fixed = 0;
      window_trials++;
    end
    wait_status_lag(sent_ns > ctrl_written_ns + (CTRL_CYCLES + 1) * period_ns ? sent_ns :
                    ctrl_written_ns + (CTRL_CYCLES + 1) * period_ns);
    read_status(first);
    if (fixed && first[11:10] != expected) begin
      scoreboard.error($sformatf("STATUS %08h after codes %b at %0.1f ns, ERR_CLR written %b at %0.1f ns: expected %b", first,
                                 kinds, sent_ns, clearing ? 1'b0 : 1'b1, ctrl_written_ns, expected));
    end
    if (!fixed && first[11:10] != 2'b00 && first[11:10] != kinds) begin
      scoreboard.error($sformatf("STATUS %08h after codes %b at one edge in the window of an ERR_CLR write", first, kinds));
    end
    #(3.0 * PCLK_PERIOD_NS);
    read_status(second);
    if (second[11:10] != first[11:10]) begin
      scoreboard.error($sformatf("STATUS error bits %b then %b after codes near an ERR_CLR write", first[11:10],
                                 second[11:10]));
    end

    // a set lost to ERR_CLR stays lost
    if (!clearing) begin
      apb_write(ADDR_CTRL, 32'h1);
      expect_error_bits(ctrl_written_ns + (CTRL_CYCLES + 1) * period_ns, 2'b00, "ERR_CLR cleared after lost codes");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Hash of the bench against the package

  task automatic check_hash();
    bit [15:0] ctx;
    bit [56:0] va;
    for (int i = 0; i < 2000; i++) begin
      ctx = 16'(rand32());
      va = 57'(rand64());
      if (hash_bank(ctx, va) != atc_pkg::hash_bank(ctx, va[56:21]) ||
          hash_set2m(ctx, va) != atc_pkg::hash_set2m(ctx, va[56:21]) ||
          hash_set64(ctx, va) != atc_pkg::hash_set64(ctx, va[56:20])) begin
        scoreboard.error($sformatf("atc_pkg hash differs from the bench at ctx %04h va %015h", ctx, va));
        break;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  // Four lookups a cycle into four banks, one fill a cycle into the other four
  task automatic run_workload();
    int permutation [8];
    longint look_start;
    longint fill_start;
    longint look_count;
    longint fill_count;
    real lookups_per_cycle;
    real fills_per_cycle;
    bit [15:0] ctx;
    bit [56:0] va;
    start_block();
    make_universe();
    for (int b = 0; b < 8; b++) begin
      permutation[b] = b;
    end
    for (int b = 7; b > 0; b--) begin
      int other;
      int swap;
      other = random_below(b + 1);
      swap = permutation[b];
      permutation[b] = permutation[other];
      permutation[other] = swap;
    end
    for (int p = 0; p < 4; p++) begin
      aimed_bank[p] = permutation[p];
      fill_banks[p] = permutation[4 + p];
    end

    // translations for the lookup banks, and a few 1 GB pages
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 24; i++) begin
        ctx = universe_ctx[random_below(4)];
        va = aim_bank(57'(rand64()), ctx, aimed_bank[p]);
        fill(i < 8 ? 2'd1 : 2'd0, ctx, va, 36'(rand64()), 4'(rand32()));
        pool[aimed_bank[p]].push_back(plain_lookup(ctx, va));
      end
      ctx = universe_ctx[p];
      va = 57'(rand64());
      fill(2'd2, ctx, va, 36'(rand64()), 4'(rand32()));
      for (int i = 0; i < 4; i++) begin
        pool[aimed_bank[i]].push_back(plain_lookup(ctx, aim_bank(va, ctx, aimed_bank[i])));
      end
    end
    fence();

    // steady window, less the first and last 100 cycles
    miss_mode = MISS_READY;
    look_mode = LOOK_AIMED;
    look_percent = 100;
    fill_mode = FILL_AIMED;
    fill_percent = 100;
    wait_cycles(100);
    look_start = look_transfers[0] + look_transfers[1] + look_transfers[2] + look_transfers[3];
    fill_start = fill_transfers;
    wait_cycles(1000);
    look_count = look_transfers[0] + look_transfers[1] + look_transfers[2] + look_transfers[3] - look_start;
    fill_count = fill_transfers - fill_start;
    wait_cycles(100);
    stop_traffic();
    wait_quiet();
    lookups_per_cycle = real'(look_count) / 1000.0;
    fills_per_cycle = real'(fill_count) / 1000.0;
    $display("FIGURE lookups_per_cycle %.2f", lookups_per_cycle);
    $display("FIGURE fills_per_cycle %.2f", fills_per_cycle);
    if (lookups_per_cycle < 3.96) begin
      scoreboard.error($sformatf("%.3f lookups a cycle, below 3.96", lookups_per_cycle));
    end
    if (fills_per_cycle < 0.96) begin
      scoreboard.error($sformatf("%.3f fills a cycle, below 0.96", fills_per_cycle));
    end

    // what the fills wrote, now looked up
    fence();
    for (int i = 0; i < 200; i++) begin
      look_queue[i % 4].push_back(aimed_lookup(fill_banks[i % 4]));
    end
    wait_quiet();
  endtask

  // Lookups that meet no bank conflict
  task automatic run_latency();
    bit [15:0] ctx;
    bit [56:0] va;
    lookup_item_t item;
    int first;
    start_block();
    make_universe();
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < 6; i++) begin
        ctx = universe_ctx[random_below(4)];
        va = aim_bank(57'(rand64()), ctx, b);
        fill(i < 2 ? 2'd1 : 2'd0, ctx, va, 36'(rand64()), 4'(rand32()));
        pool[b].push_back(plain_lookup(ctx, va));
      end
      ctx = universe_ctx[random_below(4)];
      va = aim_bank(57'(rand64()), ctx, b);
      fill(2'd2, ctx, va, 36'(rand64()), 4'(rand32()));
      pool[b].push_back(plain_lookup(ctx, va));
    end
    fence();
    scoreboard.latency_limit = 8;

    // single lookups into an idle block
    for (int i = 0; i < 16; i++) begin
      look_queue[i % 4].push_back(aimed_lookup(i % 8));
      wait_quiet();
    end

    // four a cycle, each port on its own bank, while ranges inside one 2 MB page go to the other four banks
    look_mode = LOOK_AIMED;
    look_percent = 100;
    for (int round = 0; round < 4; round++) begin
      for (int p = 0; p < 4; p++) begin
        aimed_bank[p] = (round % 2 == 0) ? p : p + 4;
      end
      for (int i = 0; i < 5; i++) begin
        wait_cycles(20);
        item = pool[(round % 2 == 0) ? 4 + i % 4 : i % 4][random_below(6)];
        first = random_below(32);
        invalidate(range_inv(item.ctx, {item.va[56:21], 5'(first), 16'h0000}, 1 + random_below(32 - first)));
      end
      wait_cycles(50);
      while (op_queue.size() != 0 || inv_offer || scoreboard.invs_held() != 0) begin
        @(posedge clk);
      end
    end
    stop_traffic();
    wait_quiet();
    $display("FIGURE hit_latency_cycles %0d", scoreboard.max_hit_latency);
  endtask

  // Fills: extension, replacement, promotion, the three sizes and full sets.
  // Each case has a bank and 2 MB set of its own, and every expected result is worked out by hand.
  task automatic run_fills();
    bit [15:0] ctx;
    bit [15:0] ctx2;
    bit [3:0] perm_a;
    bit [3:0] perm_b;
    bit [56:0] va [32];
    bit [35:0] pa [32];
    bit [35:0] other [32];
    bit [56:0] set_va [5][4];
    bit [56:0] giga_va [20];
    bit [35:0] giga_phys [20];
    bit [56:0] high_a;
    bit [56:0] high_b;
    bit [56:0] way_base;
    bit [56:0] way_region_va [8][8];
    bit [56:0] way_page_va [8][8];
    bit [35:0] way_region_pa [8][8];
    bit [35:0] way_page_pa [8][8];
    start_block();
    ctx = test_ctx();
    ctx2 = test_ctx();
    perm_a = 4'h3;
    perm_b = 4'h5;
    for (int i = 0; i < 32; i++) begin
      va[i] = aim_set({9'(rand32()), 48'(rand64())} & ~57'h1f_ffff, ctx, i % 8, 8 + i / 8, 0);
      pa[i] = {31'(rand32()), 5'b00000};
      other[i] = 36'(rand64());
    end
    for (int s = 0; s < 5; s++) begin
      for (int t = 0; t < 4; t++) begin
        set_va[s][t] = {9'(t * 97 + 5), va[19 + s][47:0]};
      end
    end
    va[4] = aim_set(va[4], ctx, 4, 8, 2);
    va[5] = aim_set(va[5], ctx, 5, 8, 2);
    high_a = {~va[10][56:48], va[10][47:0]};
    high_b = {va[10][56:48] ^ 9'h155, va[10][47:0]};

    // 1 GB entries: sixteen fill the array, then the pointer and the lowest free entry pick
    for (int i = 0; i < 20; i++) begin
      giga_va[i] = 57'(rand64());
      giga_phys[i] = 36'(rand64());
    end
    for (int i = 0; i < 16; i++) begin
      fill(2'd2, ctx2, giga_va[i], giga_phys[i], perm_a);
    end
    fence();
    for (int i = 0; i < 16; i++) begin
      expect_hit(ctx2, giga_va[i], giga_pa(giga_phys[i], giga_va[i]), perm_a);
    end
    wait_quiet();
    fill(2'd2, ctx2, giga_va[16], giga_phys[16], perm_a);
    fill(2'd2, ctx2, giga_va[17], giga_phys[17], perm_a);
    invalidate(range_inv(ctx2, giga_va[5], 1));
    fill(2'd2, ctx2, giga_va[18], giga_phys[18], perm_a);
    fill(2'd2, ctx2, giga_va[19], giga_phys[19], perm_a);
    fence();
    for (int i = 0; i < 20; i++) begin
      if (i == 0 || i == 1 || i == 2 || i == 5) begin
        expect_miss(ctx2, giga_va[i]);
      end else begin
        expect_hit(ctx2, giga_va[i], giga_pa(giga_phys[i], giga_va[i]), perm_a);
      end
    end
    wait_quiet();
    invalidate(scope_inv(ctx2, 2'd2));
    fence();
    expect_error_bits($realtime, 2'b00, "1 GB fills");

    // phase 1
    fill_region(ctx, va[0], pa[0] + 36'd3, perm_a, 3, 4);
    fill_region(ctx, va[0], pa[0] + 36'd3, perm_a, 7, 7);
    fill_region(ctx, va[1], pa[1] + 36'd1, perm_a, 2, 3);
    fill_region(ctx, va[2], pa[2] + 36'd1, perm_a, 1, 2);
    fill_region(ctx, va[3], pa[3], perm_a, 0, 15);
    fill_region(ctx, va[4], pa[4] | 36'h10, perm_a, 0, 15);
    fill_region(ctx, va[5], pa[5], perm_a, 0, 15);
    fill_region(ctx, va[6], pa[6] | 36'h04, perm_a, 0, 15);
    fill(2'd1, ctx, va[7], pa[7], perm_a);
    invalidate(range_inv(ctx, page_va(va[7], 16), 16));
    fill(2'd1, ctx, va[8], other[8], perm_a);
    invalidate(range_inv(ctx, va[8], 16));
    fill(2'd1, ctx, va[9], pa[9], perm_b);
    invalidate(range_inv(ctx, va[9], 16));
    fill(2'd1, ctx, high_a, other[10], perm_a);
    fill(2'd1, ctx, high_b, other[11], perm_a);
    fill(2'd1, ctx, page_va(va[12], 23), other[12] | 36'h0b, perm_a);
    fill(2'd1, ctx, va[13], other[13], perm_a);
    invalidate(range_inv(ctx, page_va(va[13], 5), 5));
    fill(2'd1, ctx, va[14], other[14], perm_a);
    fill_region(ctx, va[15], pa[15] + 36'd7, perm_a, 5, 5);
    fill(2'd1, ctx, va[15], other[15], perm_b);
    fill(2'd2, ctx, va[16], other[16], perm_b);
    fill(2'd1, ctx, va[16], pa[16], perm_a);
    fill_region(ctx, va[16], pa[16] + 36'd9, perm_b, 4, 4);
    fill(2'd2, ctx, va[17], other[17], perm_a);
    fill_region(ctx, va[18], pa[18] + 36'd1, perm_a, 2, 2);
    fill(2'd3, ctx, page_va(va[18], 2), other[18], perm_b);
    fill(2'd3, ctx, page_va(va[18], 3), other[18], perm_b);
    for (int s = 0; s < 4; s++) begin
      fill(2'd0, ctx, set_va[s][0], other[19 + s], perm_a);
      fill(2'd0, ctx, set_va[s][1], other[20 + s], perm_a);
    end
    fill(2'd1, ctx, set_va[4][0], other[23], perm_a);
    fill(2'd1, ctx, set_va[4][1], other[24], perm_a);
    fence();
    expect_hit(ctx, page_va(va[0], 3), region_pa(pa[0] + 36'd3, page_va(va[0], 3)), perm_a);
    expect_hit(ctx, page_va(va[0], 7), region_pa(pa[0] + 36'd3, page_va(va[0], 7)), perm_a);
    expect_miss(ctx, page_va(va[0], 5));
    expect_miss(ctx ^ 16'h8000, page_va(va[0], 3));
    expect_hit(ctx, page_va(va[3], 15), region_pa(pa[3], page_va(va[3], 15)), perm_a);
    expect_miss(ctx, page_va(va[3], 16));
    expect_hit(ctx, page_va(va[7], 5), page2m_pa(pa[7], page_va(va[7], 5)), perm_a);
    expect_miss(ctx, page_va(va[7], 20));
    expect_miss(ctx, page_va(va[8], 5));
    expect_hit(ctx, page_va(va[8], 20), page2m_pa(other[8], page_va(va[8], 20)), perm_a);
    expect_hit(ctx, high_a, page2m_pa(other[10], high_a), perm_a);
    expect_hit(ctx, high_b, page2m_pa(other[11], high_b), perm_a);
    expect_hit(ctx, page_va(va[12], 0), page2m_pa(other[12], page_va(va[12], 0)), perm_a);
    expect_hit(ctx, page_va(va[12], 31), page2m_pa(other[12], page_va(va[12], 31)), perm_a);
    expect_miss(ctx, page_va(va[13], 7));
    expect_hit(ctx, page_va(va[13], 3), page2m_pa(other[13], page_va(va[13], 3)), perm_a);
    expect_hit(ctx, page_va(va[15], 5), region_pa(pa[15] + 36'd7, page_va(va[15], 5)), perm_a);
    expect_hit(ctx, page_va(va[15], 6), page2m_pa(other[15], page_va(va[15], 6)), perm_b);
    expect_hit(ctx, page_va(va[16], 4), region_pa(pa[16] + 36'd9, page_va(va[16], 4)), perm_b);
    expect_hit(ctx, page_va(va[16], 9), page2m_pa(pa[16], page_va(va[16], 9)), perm_a);
    expect_hit(ctx, page_va(va[16], 0) ^ 57'h100_0000, giga_pa(other[16], page_va(va[16], 0) ^ 57'h100_0000),
               perm_b);
    expect_hit(ctx, page_va(va[17], 0) ^ 57'h12_3456, giga_pa(other[17], page_va(va[17], 0) ^ 57'h12_3456), perm_a);
    expect_hit(ctx, page_va(va[18], 2), region_pa(pa[18] + 36'd1, page_va(va[18], 2)), perm_a);
    expect_miss(ctx, page_va(va[18], 3));
    wait_quiet();

    // the fills of size 3 set FILL_ERR alone; ERR_CLR set for one write clears it
    expect_register(ADDR_STATUS, 32'h0000_0c00, 32'h0000_0400);
    apb_write(ADDR_CTRL, 32'h3);
    apb_write(ADDR_CTRL, 32'h1);
    expect_error_bits($realtime, 2'b00, "ERR_CLR pulse");

    // phase 2
    fill(2'd0, ctx, page_va(va[1], 5), other[1], perm_a);
    fill(2'd0, ctx, page_va(va[2], 6), pa[2] + 36'd7, perm_b);
    for (int i = 3; i <= 6; i++) begin
      fill(2'd0, ctx, page_va(va[i], 3), other[i], perm_a);
    end
    fill_region(ctx, page_va(va[7], 16), pa[7] + 36'h10, perm_a, 0, 15);
    fill_region(ctx, va[8], pa[8], perm_a, 0, 15);
    fill_region(ctx, va[9], pa[9], perm_a, 0, 15);
    fill_region(ctx, va[10], pa[10], perm_a, 0, 15);
    fill(2'd1, ctx, page_va(va[13], 9), other[13] ^ 36'h1f, perm_a);
    fill(2'd1, ctx, va[14], other[24], perm_a);
    fill(2'd0, ctx, set_va[0][2], other[25], perm_a);
    fill(2'd0, ctx, set_va[1][1], other[20] + 36'd1, perm_b);
    invalidate(range_inv(ctx, set_va[2][0], 1));
    invalidate(range_inv(ctx, set_va[3][1], 1));
    fill(2'd1, ctx, set_va[4][2], other[25], perm_a);
    fence();
    expect_hit(ctx, page_va(va[1], 5), region_pa(other[1] - 36'd5, page_va(va[1], 5)), perm_a);
    expect_miss(ctx, page_va(va[1], 2));
    expect_miss(ctx, page_va(va[1], 3));
    expect_hit(ctx, page_va(va[2], 6), region_pa(pa[2] + 36'd1, page_va(va[2], 6)), perm_b);
    expect_miss(ctx, page_va(va[2], 1));
    expect_hit(ctx, page_va(va[3], 3), region_pa(other[3] - 36'd3, page_va(va[3], 3)), perm_a);
    expect_hit(ctx, page_va(va[3], 9), page2m_pa(pa[3], page_va(va[3], 9)), perm_a);
    expect_miss(ctx, page_va(va[3], 16));
    expect_hit(ctx, page_va(va[4], 9), page2m_pa(pa[4], page_va(va[4], 9)), perm_a);
    expect_miss(ctx, page_va(va[4], -7));
    expect_miss(ctx, page_va(va[5], 9));
    expect_hit(ctx, page_va(va[5], 3), region_pa(other[5] - 36'd3, page_va(va[5], 3)), perm_a);
    expect_miss(ctx, page_va(va[6], 9));
    expect_hit(ctx, page_va(va[7], 20), page2m_pa(pa[7], page_va(va[7], 20)), perm_a);
    expect_hit(ctx, page_va(va[8], 5), region_pa(pa[8], page_va(va[8], 5)), perm_a);
    expect_hit(ctx, page_va(va[9], 5), region_pa(pa[9], page_va(va[9], 5)), perm_a);
    expect_miss(ctx, high_a);
    expect_hit(ctx, high_b, page2m_pa(other[11], high_b), perm_a);
    expect_hit(ctx, page_va(va[10], 9), page2m_pa(pa[10], page_va(va[10], 9)), perm_a);
    expect_hit(ctx, page_va(va[13], 7), page2m_pa(other[13], page_va(va[13], 7)), perm_a);
    expect_hit(ctx, page_va(va[14], 7), page2m_pa(other[24], page_va(va[14], 7)), perm_a);
    expect_miss(ctx, set_va[0][0]);
    expect_hit(ctx, set_va[0][1], region_pa(other[20], set_va[0][1]), perm_a);
    expect_hit(ctx, set_va[0][2], region_pa(other[25], set_va[0][2]), perm_a);
    expect_hit(ctx, set_va[1][1], region_pa(other[20] + 36'd1, set_va[1][1]), perm_b);
    expect_miss(ctx, set_va[2][0]);
    expect_miss(ctx, set_va[3][1]);
    expect_miss(ctx, set_va[4][0]);
    expect_hit(ctx, set_va[4][1], page2m_pa(other[24], set_va[4][1]), perm_a);
    expect_hit(ctx, set_va[4][2], page2m_pa(other[25], set_va[4][2]), perm_a);
    wait_quiet();

    // phase 3
    fill(2'd0, ctx, page_va(va[7], 19), other[7], perm_a);
    fill(2'd0, ctx, page_va(va[8], 3), other[8], perm_a);
    fill(2'd0, ctx, page_va(va[9], 3), other[9], perm_a);
    fill(2'd0, ctx, page_va(va[10], 3), other[10], perm_a);
    fill(2'd1, ctx, va[14], other[24], perm_b);
    fill(2'd2, ctx, page_va(va[17], 0) ^ 57'h50_0000, other[26], perm_b);
    fill(2'd0, ctx, set_va[0][3], other[26], perm_a);
    fill(2'd0, ctx, set_va[1][2], other[26], perm_a);
    fill(2'd0, ctx, set_va[2][2], other[26], perm_a);
    fill(2'd0, ctx, set_va[3][2], other[26], perm_a);
    fill(2'd1, ctx, set_va[4][3], other[26], perm_a);
    fence();
    expect_hit(ctx, page_va(va[7], 19), region_pa(other[7] - 36'd3, page_va(va[7], 19)), perm_a);
    expect_hit(ctx, page_va(va[7], 25), page2m_pa(pa[7], page_va(va[7], 25)), perm_a);
    expect_hit(ctx, page_va(va[7], 5), page2m_pa(pa[7], page_va(va[7], 5)), perm_a);
    expect_miss(ctx, page_va(va[8], 9));
    expect_hit(ctx, page_va(va[8], 20), page2m_pa(other[8], page_va(va[8], 20)), perm_a);
    expect_miss(ctx, page_va(va[9], 9));
    expect_hit(ctx, page_va(va[10], 9), page2m_pa(pa[10], page_va(va[10], 9)), perm_a);
    expect_hit(ctx, page_va(va[14], 7), page2m_pa(other[24], page_va(va[14], 7)), perm_b);
    expect_hit(ctx, page_va(va[17], 0), giga_pa(other[26], page_va(va[17], 0)), perm_b);
    expect_miss(ctx, set_va[0][1]);
    expect_hit(ctx, set_va[0][2], region_pa(other[25], set_va[0][2]), perm_a);
    expect_hit(ctx, set_va[0][3], region_pa(other[26], set_va[0][3]), perm_a);
    expect_miss(ctx, set_va[1][0]);
    expect_hit(ctx, set_va[1][1], region_pa(other[20] + 36'd1, set_va[1][1]), perm_b);
    expect_hit(ctx, set_va[1][2], region_pa(other[26], set_va[1][2]), perm_a);
    expect_hit(ctx, set_va[2][1], region_pa(other[22], set_va[2][1]), perm_a);
    expect_hit(ctx, set_va[2][2], region_pa(other[26], set_va[2][2]), perm_a);
    expect_hit(ctx, set_va[3][0], region_pa(other[22], set_va[3][0]), perm_a);
    expect_hit(ctx, set_va[3][2], region_pa(other[26], set_va[3][2]), perm_a);
    expect_miss(ctx, set_va[4][1]);
    expect_hit(ctx, set_va[4][2], page2m_pa(other[25], set_va[4][2]), perm_a);
    expect_hit(ctx, set_va[4][3], page2m_pa(other[26], set_va[4][3]), perm_a);
    wait_quiet();

    // phase 4
    fill(2'd0, ctx, set_va[2][3], other[27], perm_a);
    fill(2'd0, ctx, set_va[3][3], other[27], perm_a);
    fence();
    expect_miss(ctx, set_va[2][1]);
    expect_hit(ctx, set_va[2][2], region_pa(other[26], set_va[2][2]), perm_a);
    expect_hit(ctx, set_va[2][3], region_pa(other[27], set_va[2][3]), perm_a);
    expect_miss(ctx, set_va[3][0]);
    expect_hit(ctx, set_va[3][2], region_pa(other[26], set_va[3][2]), perm_a);
    expect_hit(ctx, set_va[3][3], region_pa(other[27], set_va[3][3]), perm_a);
    wait_quiet();

    // phase 5, in a region set and a 2 MB set of every bank: A, B and C fill the set and C evicts A. With C
    // invalidated, D takes the empty way 0 although the replacement bit names way 1. E and F then evict B and D.
    // G evicts E and is invalidated, so H takes the empty way 1 while the bit names way 0.
    ctx = test_ctx();
    for (int b = 0; b < 8; b++) begin
      way_base = aim_set({9'(rand32()), 48'(rand64())} & ~57'h1f_ffff, ctx, b, 40 + b, 2 + random_below(2));
      for (int t = 0; t < 8; t++) begin
        way_region_va[b][t] = {9'(t * 61 + 3), way_base[47:0]};
        way_page_va[b][t] = {9'(t * 61 + 7), way_base[47:21], 21'h0};
        way_region_pa[b][t] = 36'(rand64());
        way_page_pa[b][t] = 36'(rand64());
      end
    end
    for (int t = 0; t < 4; t++) begin
      for (int b = 0; b < 8; b++) begin
        fill(2'd0, ctx, way_region_va[b][t], way_region_pa[b][t], perm_a);
        fill(2'd1, ctx, way_page_va[b][t], way_page_pa[b][t], perm_b);
        if (t == 2) begin
          invalidate(range_inv(ctx, way_region_va[b][t], 1));
          invalidate(range_inv(ctx, way_page_va[b][t], 32));
        end
      end
    end
    fence();
    for (int b = 0; b < 8; b++) begin
      for (int t = 0; t < 4; t++) begin
        if (t == 1 || t == 3) begin
          expect_hit(ctx, way_region_va[b][t], region_pa(way_region_pa[b][t], way_region_va[b][t]), perm_a);
          expect_hit(ctx, page_va(way_page_va[b][t], 9), page2m_pa(way_page_pa[b][t], page_va(way_page_va[b][t], 9)),
                     perm_b);
        end else begin
          expect_miss(ctx, way_region_va[b][t]);
          expect_miss(ctx, page_va(way_page_va[b][t], 9));
        end
      end
    end
    wait_quiet();
    for (int t = 4; t < 6; t++) begin
      for (int b = 0; b < 8; b++) begin
        fill(2'd0, ctx, way_region_va[b][t], way_region_pa[b][t], perm_a);
        fill(2'd1, ctx, way_page_va[b][t], way_page_pa[b][t], perm_b);
      end
    end
    fence();
    for (int b = 0; b < 8; b++) begin
      for (int t = 1; t < 6; t++) begin
        if (t >= 4) begin
          expect_hit(ctx, way_region_va[b][t], region_pa(way_region_pa[b][t], way_region_va[b][t]), perm_a);
          expect_hit(ctx, page_va(way_page_va[b][t], 30), page2m_pa(way_page_pa[b][t], page_va(way_page_va[b][t], 30)),
                     perm_b);
        end else if (t != 2) begin
          expect_miss(ctx, way_region_va[b][t]);
          expect_miss(ctx, page_va(way_page_va[b][t], 30));
        end
      end
    end
    wait_quiet();
    for (int t = 6; t < 8; t++) begin
      for (int b = 0; b < 8; b++) begin
        fill(2'd0, ctx, way_region_va[b][t], way_region_pa[b][t], perm_a);
        fill(2'd1, ctx, way_page_va[b][t], way_page_pa[b][t], perm_b);
        if (t == 6) begin
          invalidate(range_inv(ctx, way_region_va[b][t], 1));
          invalidate(range_inv(ctx, way_page_va[b][t], 32));
        end
      end
    end
    fence();
    for (int b = 0; b < 8; b++) begin
      for (int t = 4; t < 8; t++) begin
        if (t == 5 || t == 7) begin
          expect_hit(ctx, way_region_va[b][t], region_pa(way_region_pa[b][t], way_region_va[b][t]), perm_a);
          expect_hit(ctx, page_va(way_page_va[b][t], 17), page2m_pa(way_page_pa[b][t], page_va(way_page_va[b][t], 17)),
                     perm_b);
        end else begin
          expect_miss(ctx, way_region_va[b][t]);
          expect_miss(ctx, page_va(way_page_va[b][t], 17));
        end
      end
    end
    wait_quiet();
    expect_error_bits($realtime, 2'b00, "fills of sizes 0 to 2");
    replacement_sweep();
    giga_every_port();
    giga_reread_case(1'b1);
    giga_return_case();
    giga_new_page_case();
  endtask

  // Replacement bits of every set of every bank. In each set, A and B take the empty ways and A extends, which
  // leaves the bit alone, so C replaces A. D then replaces B. A refill of a 2 MB page plays the part of the
  // extension.
  task automatic replacement_sweep();
    bit [15:0] ctx [4];
    bit [56:0] base;
    bit [56:0] region_va [8][256];
    bit [35:0] region_page0 [8][256][4];
    bit [56:0] page_va_of [8][64];
    bit [35:0] page_phys [8][64][4];
    bit [3:0] perm;
    int order [4];
    invalidate(scope_inv(16'(rand32()), 2'd2));
    fence();
    ctx[0] = test_ctx();
    for (int i = 1; i < 4; i++) begin
      ctx[i] = ctx[0] ^ 16'(i << 12);
    end
    while (ctx[0][15:14] == FENCE_CTX[15:14] && ctx[0][11:0] == FENCE_CTX[11:0]) begin
      ctx[0] = test_ctx();
      for (int i = 1; i < 4; i++) begin
        ctx[i] = ctx[0] ^ 16'(i << 12);
      end
    end
    perm = 4'h9;
    base = 57'(rand64());
    for (int b = 0; b < 8; b++) begin
      for (int s = 0; s < 256; s++) begin
        region_va[b][s] = aim_set({base[56:48] ^ 9'(s), 48'(rand64())}, ctx[0], b, s % 64, s / 64);
        region_va[b][s][19:16] = 4'(random_below(15));
        for (int e = 0; e < 4; e++) begin
          region_page0[b][s][e] = 36'(rand64());
        end
      end
      for (int t = 0; t < 64; t++) begin
        page_va_of[b][t] = aim_set({~base[56:48] ^ 9'(t), 48'(rand64())}, ctx[0], b, t, 0);
        for (int e = 0; e < 4; e++) begin
          page_phys[b][t][e] = 36'(rand64());
        end
      end
    end

    // A and B, A extends, then C
    order = '{0, 1, 0, 2};
    for (int s = 0; s < 256; s++) begin
      for (int step = 0; step < 4; step++) begin
        for (int b = 0; b < 8; b++) begin
          int e;
          int k;
          e = order[step];
          k = step == 2 ? 1 : 0;
          fill(2'd0, ctx[e], page_va(region_va[b][s], k), 36'(region_page0[b][s][e] + 36'(region_va[b][s][19:16]) + 36'(k)),
               perm);
        end
      end
    end
    for (int t = 0; t < 64; t++) begin
      for (int step = 0; step < 4; step++) begin
        for (int b = 0; b < 8; b++) begin
          fill(2'd1, ctx[order[step]], page_va_of[b][t], page_phys[b][t][order[step]], perm);
        end
      end
    end
    fence();

    // C took A's way
    for (int s = 0; s < 256; s++) begin
      for (int b = 0; b < 8; b++) begin
        expect_miss(ctx[0], page_va(region_va[b][s], 1));
        expect_hit(ctx[1], region_va[b][s], region_pa(region_page0[b][s][1], region_va[b][s]), perm);
        expect_hit(ctx[2], region_va[b][s], region_pa(region_page0[b][s][2], region_va[b][s]), perm);
      end
    end
    for (int t = 0; t < 64; t++) begin
      for (int b = 0; b < 8; b++) begin
        expect_miss(ctx[0], page_va_of[b][t]);
        expect_hit(ctx[1], page_va_of[b][t], page2m_pa(page_phys[b][t][1], page_va_of[b][t]), perm);
        expect_hit(ctx[2], page_va_of[b][t], page2m_pa(page_phys[b][t][2], page_va_of[b][t]), perm);
      end
    end
    wait_quiet();

    // D takes B's way
    for (int s = 0; s < 256; s++) begin
      for (int b = 0; b < 8; b++) begin
        fill(2'd0, ctx[3], region_va[b][s], 36'(region_page0[b][s][3] + 36'(region_va[b][s][19:16])), perm);
      end
    end
    for (int t = 0; t < 64; t++) begin
      for (int b = 0; b < 8; b++) begin
        fill(2'd1, ctx[3], page_va_of[b][t], page_phys[b][t][3], perm);
      end
    end
    fence();
    for (int s = 0; s < 256; s++) begin
      for (int b = 0; b < 8; b++) begin
        expect_miss(ctx[1], region_va[b][s]);
        expect_hit(ctx[2], region_va[b][s], region_pa(region_page0[b][s][2], region_va[b][s]), perm);
        expect_hit(ctx[3], region_va[b][s], region_pa(region_page0[b][s][3], region_va[b][s]), perm);
      end
    end
    for (int t = 0; t < 64; t++) begin
      for (int b = 0; b < 8; b++) begin
        expect_miss(ctx[1], page_va_of[b][t]);
        expect_hit(ctx[2], page_va_of[b][t], page2m_pa(page_phys[b][t][2], page_va_of[b][t]), perm);
        expect_hit(ctx[3], page_va_of[b][t], page2m_pa(page_phys[b][t][3], page_va_of[b][t]), perm);
      end
    end
    wait_quiet();
  endtask

  // Every 1 GB entry hits on every port, and a lookup one context or VA bit away misses there
  task automatic giga_every_port();
    bit [15:0] ctx;
    bit [56:0] va [16];
    bit [35:0] phys [16];
    bit [3:0] perm [16];
    invalidate(scope_inv(16'(rand32()), 2'd2));
    fence();
    ctx = test_ctx();
    for (int i = 0; i < 16; i++) begin
      va[i] = 57'(rand64());
      va[i][56:49] = 8'(i * 29 + 3);
      phys[i] = 36'(rand64());
      perm[i] = 4'(rand32());
      fill(2'd2, ctx, va[i], phys[i], perm[i]);
    end
    fence();
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 16; i++) begin
        expect_port = p;
        expect_hit(ctx, va[i], giga_pa(phys[i], va[i]), perm[i]);
        for (int j = 30; j < 57; j++) begin
          bit [56:0] near;
          near = va[i];
          near[j] = !near[j];
          expect_port = p;
          expect_miss(ctx, near);
        end
        for (int j = 0; j < 16; j++) begin
          expect_port = p;
          expect_miss(ctx ^ 16'(1 << j), va[i]);
        end
      end
      wait_quiet();
    end
  endtask

  function automatic bit [56:0] in_giga(bit [56:0] va, int page);
    return {va[56:30], 14'(page), 16'(rand32())};
  endfunction

  // Invalidations: ranges, contexts, everything, racing traffic, and the 1 GB entries with the banks off
  task automatic run_invalidations();
    bit [15:0] ctx;
    bit [15:0] ctx2;
    bit [56:0] va [8];
    bit [35:0] pa [8];
    bit [56:0] top_va;
    bit [56:0] bottom_va;
    bit [56:0] giga_va [3];
    bit [35:0] giga_phys [3];
    bit [13:0] edge_start [6];
    bit [20:0] edge_pages [6];
    int edge_offset [6][3];
    bit edge_removed [6][3];
    bit [26:0] edge_first [6];
    bit [56:0] edge_va [6][3];
    bit [35:0] edge_phys [6][3];
    bit [19:0] window;
    int group_set [8][20];
    bit [56:0] group_va [8][20];
    bit [35:0] group_pa [8][20];
    bit [56:0] kept_va [8][4];
    bit [35:0] kept_pa [8][4];
    int dense_group;
    bit [56:0] dense_region_va [8][16];
    bit [56:0] dense_page_va [8][16];
    bit [35:0] dense_region_pa [8][16];
    bit [35:0] dense_page_pa [8][16];
    int wrap_set;
    int wrap_chunk [6] = '{0, 17, 18, 19, 20, 31};
    bit [56:0] wrap_page_va [6];
    bit [35:0] wrap_page_pa [6];
    bit [56:0] wrap_region_va [4];
    bit [35:0] wrap_region_pa [4];
    bit [56:0] half_va;
    bit [35:0] half_pa [2];
    start_block();
    make_universe();
    ctx = test_ctx();
    ctx2 = ctx ^ 16'h4000;
    for (int i = 0; i < 8; i++) begin
      va[i] = aim_set({9'(rand32()), 48'(rand64())} & ~57'h1f_ffff, ctx, i, 20 + i, 0);
      pa[i] = {31'(rand32()), 5'b00011};
    end
    top_va = {37'h1f_ffff_ffff, 20'h0_0000};
    bottom_va = '0;
    for (int i = 0; i < 3; i++) begin
      giga_va[i] = 57'(rand64());
      giga_phys[i] = 36'(rand64());
    end

    // phase 1: translations
    fill_region(ctx, va[0], pa[0], 4'h1, 0, 11);
    fill_region(ctx2, va[0], pa[1], 4'h2, 0, 3);
    fill(2'd1, ctx, va[1], pa[1], 4'h3);
    fill(2'd1, ctx, va[2], pa[2], 4'h4);
    fill(2'd1, ctx, page_va(va[2], 32), pa[3], 4'h5);
    fill_region(ctx, va[3], pa[3], 4'h6, 0, 7);
    fill_region(ctx, va[4], pa[4], 4'h7, 0, 1);
    fill_region(ctx, top_va, pa[5], 4'h8, 12, 15);
    fill_region(ctx, bottom_va, pa[6], 4'h9, 0, 3);
    fill(2'd2, ctx, giga_va[0], giga_phys[0], 4'ha);
    fill(2'd2, ctx2, giga_va[0], giga_phys[1], 4'hb);
    fill(2'd2, ctx, giga_va[1], giga_phys[2], 4'hc);
    fence();
    expect_hit(ctx, page_va(va[0], 5), region_pa(pa[0], page_va(va[0], 5)), 4'h1);
    expect_hit(ctx2, page_va(va[0], 2), region_pa(pa[1], page_va(va[0], 2)), 4'h2);
    expect_hit(ctx, page_va(top_va, 15), region_pa(pa[5], page_va(top_va, 15)), 4'h8);
    expect_hit(ctx, giga_va[0], giga_pa(giga_phys[0], giga_va[0]), 4'ha);
    wait_quiet();

    // phase 2: ranges that split regions in either way and 2 MB pages, cross a 2 MB boundary and the top of the space
    invalidate(range_inv(ctx, page_va(va[0], 4), 4));
    invalidate(range_inv(ctx2, page_va(va[0], 1), 1));
    invalidate(range_inv(ctx, page_va(va[1], 10), 5));
    invalidate(range_inv(ctx, page_va(va[2], 28), 8));
    invalidate(range_inv(ctx, page_va(va[3], 2), 3));
    invalidate(range_inv(ctx, va[4], 0));
    invalidate(range_inv(ctx, page_va(top_va, 14), 5));
    invalidate(range_inv(ctx, in_giga(giga_va[0], 1000), 1));
    wait_quiet();
    for (int k = 0; k < 12; k++) begin
      if (k >= 4 && k <= 7) begin
        expect_miss(ctx, page_va(va[0], k));
      end else begin
        expect_hit(ctx, page_va(va[0], k), region_pa(pa[0], page_va(va[0], k)), 4'h1);
      end
    end
    expect_hit(ctx2, page_va(va[0], 0), region_pa(pa[1], page_va(va[0], 0)), 4'h2);
    expect_miss(ctx2, page_va(va[0], 1));
    expect_hit(ctx2, page_va(va[0], 3), region_pa(pa[1], page_va(va[0], 3)), 4'h2);
    expect_hit(ctx, page_va(va[1], 9), page2m_pa(pa[1], page_va(va[1], 9)), 4'h3);
    expect_miss(ctx, page_va(va[1], 10));
    expect_miss(ctx, page_va(va[1], 14));
    expect_hit(ctx, page_va(va[1], 15), page2m_pa(pa[1], page_va(va[1], 15)), 4'h3);
    expect_hit(ctx, page_va(va[2], 27), page2m_pa(pa[2], page_va(va[2], 27)), 4'h4);
    expect_miss(ctx, page_va(va[2], 28));
    expect_miss(ctx, page_va(va[2], 31));
    expect_miss(ctx, page_va(va[2], 32));
    expect_miss(ctx, page_va(va[2], 35));
    expect_hit(ctx, page_va(va[2], 36), page2m_pa(pa[3], page_va(va[2], 36)), 4'h5);
    expect_hit(ctx, page_va(va[3], 1), region_pa(pa[3], page_va(va[3], 1)), 4'h6);
    expect_miss(ctx, page_va(va[3], 2));
    expect_miss(ctx, page_va(va[3], 4));
    expect_hit(ctx, page_va(va[3], 5), region_pa(pa[3], page_va(va[3], 5)), 4'h6);
    expect_hit(ctx, page_va(va[4], 0), region_pa(pa[4], page_va(va[4], 0)), 4'h7);
    expect_hit(ctx, page_va(va[4], 1), region_pa(pa[4], page_va(va[4], 1)), 4'h7);
    expect_hit(ctx, page_va(top_va, 13), region_pa(pa[5], page_va(top_va, 13)), 4'h8);
    expect_miss(ctx, page_va(top_va, 14));
    expect_miss(ctx, page_va(top_va, 15));
    expect_miss(ctx, page_va(bottom_va, 0));
    expect_miss(ctx, page_va(bottom_va, 2));
    expect_hit(ctx, page_va(bottom_va, 3), region_pa(pa[6], page_va(bottom_va, 3)), 4'h9);
    expect_miss(ctx, giga_va[0]);
    expect_hit(ctx2, giga_va[0], giga_pa(giga_phys[1], giga_va[0]), 4'hb);
    expect_hit(ctx, giga_va[1], giga_pa(giga_phys[2], giga_va[1]), 4'hc);
    wait_quiet();

    // phase 3: one context, then everything
    invalidate(scope_inv(ctx2, 2'd1));
    wait_quiet();
    expect_miss(ctx2, page_va(va[0], 3));
    expect_miss(ctx2, giga_va[0]);
    expect_hit(ctx, page_va(va[0], 3), region_pa(pa[0], page_va(va[0], 3)), 4'h1);
    expect_hit(ctx, giga_va[1], giga_pa(giga_phys[2], giga_va[1]), 4'hc);
    wait_quiet();
    invalidate(scope_inv(ctx2, 2'd2));
    wait_quiet();
    expect_miss(ctx, page_va(va[0], 3));
    expect_miss(ctx, page_va(va[2], 3));
    expect_miss(ctx, giga_va[1]);
    wait_quiet();
    expect_error_bits($realtime, 2'b00, "scopes 0 to 2");

    // scope 3 between two ranges: everything goes, the pulses keep their order, and INV_ERR is set
    fill_region(ctx, va[0], pa[0], 4'h1, 0, 3);
    fill_region(ctx2, va[3], pa[3], 4'h6, 0, 1);
    fill(2'd1, ctx2, va[1], pa[1], 4'h3);
    fill(2'd2, ctx, giga_va[1], giga_phys[2], 4'hc);
    fence();
    expect_hit(ctx, page_va(va[0], 2), region_pa(pa[0], page_va(va[0], 2)), 4'h1);
    expect_hit(ctx2, page_va(va[3], 1), region_pa(pa[3], page_va(va[3], 1)), 4'h6);
    expect_hit(ctx2, page_va(va[1], 7), page2m_pa(pa[1], page_va(va[1], 7)), 4'h3);
    expect_hit(ctx, giga_va[1], giga_pa(giga_phys[2], giga_va[1]), 4'hc);
    wait_quiet();
    invalidate(range_inv(ctx, page_va(va[0], 1), 1));
    invalidate(scope_inv(ctx ^ 16'h0101, 2'd3));
    invalidate(range_inv(ctx2, va[1], 0));
    look_queue[0].push_back(plain_lookup(ctx, page_va(va[0], 3)));
    look_queue[1].push_back(plain_lookup(ctx2, page_va(va[1], 4)));
    wait_quiet();
    expect_miss(ctx, page_va(va[0], 0));
    expect_miss(ctx, page_va(va[0], 2));
    expect_miss(ctx2, page_va(va[3], 1));
    expect_miss(ctx2, page_va(va[1], 7));
    expect_miss(ctx, giga_va[1]);
    wait_quiet();
    expect_error_bits(reserved_last_ns[ERR_INV], 2'b10, "an invalidation of scope 3");

    // phase 4: ranges at the edges of 1 GB pages, the last one wrapping at the top of the space
    edge_start = '{14'h3ff0, 14'h3fff, 14'h0000, 14'h0001, 14'h3ff0, 14'h3fff};
    edge_pages = '{21'h0_0009, 21'h0_0002, 21'h0_4000, 21'h0_4000, 21'h0_4011, 21'h0_0002};
    edge_offset = '{'{0, 1, -1}, '{0, 1, 2}, '{0, 1, -1}, '{0, 1, 2}, '{0, 2, 3}, '{0, 1, 2}};
    edge_removed = '{'{1, 0, 0}, '{1, 1, 0}, '{1, 0, 0}, '{1, 1, 0}, '{1, 1, 0}, '{1, 1, 0}};
    for (int c = 0; c < 6; c++) begin
      edge_first[c] = c == 5 ? '1 : 27'(rand32());
      for (int e = 0; e < 3; e++) begin
        edge_va[c][e] = {27'(edge_first[c] + 27'(edge_offset[c][e])), 30'(rand32())};
        edge_phys[c][e] = 36'(rand64());
        if (edge_offset[c][e] >= 0) begin
          fill(2'd2, ctx, edge_va[c][e], edge_phys[c][e], 4'hd);
        end
      end
    end
    for (int c = 0; c < 6; c++) begin
      invalidate(range_inv(ctx, {edge_first[c], edge_start[c], 16'h0000}, int'(edge_pages[c])));
    end
    wait_quiet();
    for (int c = 0; c < 6; c++) begin
      for (int e = 0; e < 3; e++) begin
        if (edge_offset[c][e] < 0) begin
          continue;
        end
        if (edge_removed[c][e]) begin
          expect_miss(ctx, edge_va[c][e]);
        end else begin
          expect_hit(ctx, edge_va[c][e], giga_pa(edge_phys[c][e], edge_va[c][e]), 4'hd);
        end
      end
    end
    wait_quiet();
    invalidate(scope_inv(ctx, 2'd2));
    wait_quiet();

    // phase 5: an entry in every group of every bank's walk bitmap (16 groups of region sets, four of 2 MB sets),
    // removed by a context walk and then by a range walk. Entries of another context stay.
    window = 20'(rand32());
    for (int b = 0; b < 8; b++) begin
      for (int g = 0; g < 20; g++) begin
        group_set[b][g] = 16 * (g % 4) + random_below(16);
        group_va[b][g] = {window, 37'(rand64()) & 37'h0f_fff0_0000};
        if (g < 16) begin
          group_va[b][g] = page_va(aim_set(group_va[b][g], ctx, b, group_set[b][g], g / 4), random_below(16));
        end else begin
          group_va[b][g] = aim_set(group_va[b][g], ctx, b, group_set[b][g], 0);
        end
        group_pa[b][g] = 36'(rand64());
      end
      for (int k = 0; k < 4; k++) begin
        kept_va[b][k] = aim_set({window, 37'(rand64()) & 37'h0f_fff0_0000}, ctx2, b, group_set[b][4 * k], k);
        kept_pa[b][k] = 36'(rand64());
        fill(2'd0, ctx2, kept_va[b][k], kept_pa[b][k], 4'he);
      end
    end
    for (int walk = 0; walk < 2; walk++) begin
      for (int b = 0; b < 8; b++) begin
        for (int g = 0; g < 20; g++) begin
          fill(g < 16 ? 2'd0 : 2'd1, ctx, group_va[b][g], group_pa[b][g], 4'h6);
        end
      end
      fence();
      for (int b = 0; b < 8; b++) begin
        for (int g = 0; g < 20; g++) begin
          expect_hit(ctx, group_va[b][g], g < 16 ? region_pa(group_pa[b][g] - 36'(group_va[b][g][19:16]), group_va[b][g])
                                                 : page2m_pa(group_pa[b][g], group_va[b][g]), 4'h6);
        end
      end
      wait_quiet();
      if (walk == 0) begin
        invalidate(scope_inv(ctx, 2'd1));
      end else begin
        invalidate(range_inv(ctx, {window, 37'h0}, 2097151));
      end
      wait_quiet();
      for (int b = 0; b < 8; b++) begin
        for (int g = 0; g < 20; g++) begin
          expect_miss(ctx, group_va[b][g]);
        end
        for (int k = 0; k < 4; k++) begin
          expect_hit(ctx2, kept_va[b][k], region_pa(kept_pa[b][k], kept_va[b][k]), 4'he);
        end
      end
      wait_quiet();
    end
    invalidate(scope_inv(ctx2, 2'd1));
    wait_quiet();

    // phase 6: every set of one region group and of one 2 MB group in each bank, so that a range walk steps through
    // all sixteen sets of a group
    for (int b = 0; b < 8; b++) begin
      dense_group = random_below(16);
      for (int s = 0; s < 16; s++) begin
        dense_region_va[b][s] = aim_set({window, 37'(rand64()) & 37'h0f_fff0_0000}, ctx, b, 16 * (dense_group % 4) + s,
                                        dense_group / 4);
        dense_region_va[b][s] = page_va(dense_region_va[b][s], random_below(16));
        dense_region_pa[b][s] = 36'(rand64());
        fill(2'd0, ctx, dense_region_va[b][s], dense_region_pa[b][s], 4'h3);
      end
      dense_group = random_below(4);
      for (int s = 0; s < 16; s++) begin
        dense_page_va[b][s] = aim_set({window, 37'(rand64()) & 37'h0f_fff0_0000}, ctx, b, 16 * dense_group + s, 0);
        dense_page_pa[b][s] = 36'(rand64());
        fill(2'd1, ctx, dense_page_va[b][s], dense_page_pa[b][s], 4'h5);
      end
    end
    fence();
    for (int b = 0; b < 8; b++) begin
      for (int s = 0; s < 16; s++) begin
        expect_hit(ctx, dense_region_va[b][s],
                   region_pa(dense_region_pa[b][s] - 36'(dense_region_va[b][s][19:16]), dense_region_va[b][s]), 4'h3);
        expect_hit(ctx, dense_page_va[b][s], page2m_pa(dense_page_pa[b][s], dense_page_va[b][s]), 4'h5);
      end
    end
    wait_quiet();
    invalidate(range_inv(ctx, {window, 37'h0}, 2097151));
    wait_quiet();
    for (int b = 0; b < 8; b++) begin
      for (int s = 0; s < 16; s++) begin
        expect_miss(ctx, dense_region_va[b][s]);
        expect_miss(ctx, dense_page_va[b][s]);
      end
    end
    wait_quiet();

    // phase 7: a range from chunk 20 of the top 2 MB page of the space to chunk 17 of the bottom one. The 2 MB pages
    // at both ends (of ctx) and the regions at both ends (of ctx2) sit in way 1 of their sets, behind an entry from
    // the middle of the space. Two more middle entries share a set of their own.
    wrap_page_va[1] = {36'hf_ffff_ffff, 21'h0};
    wrap_page_va[3] = '0;
    wrap_set = int'(hash_set2m(ctx, wrap_page_va[1])) ^ (1 + random_below(63));
    wrap_page_va[0] = aim_set(57'(rand64()) & ~57'h1f_ffff, ctx, int'(hash_bank(ctx, wrap_page_va[1])),
                              int'(hash_set2m(ctx, wrap_page_va[1])), 0);
    wrap_page_va[2] = aim_set(57'(rand64()) & ~57'h1f_ffff, ctx, int'(hash_bank(ctx, wrap_page_va[3])),
                              int'(hash_set2m(ctx, wrap_page_va[3])), 0);
    wrap_page_va[4] = aim_set(57'(rand64()) & ~57'h1f_ffff, ctx, int'(hash_bank(ctx, wrap_page_va[1])), wrap_set, 0);
    wrap_page_va[5] = aim_set(57'(rand64()) & ~57'h1f_ffff, ctx, int'(hash_bank(ctx, wrap_page_va[1])), wrap_set, 0);
    wrap_region_va[1] = {37'h1f_ffff_ffff, 20'h0_0000};
    wrap_region_va[3] = {37'h0_0000_0001, 20'h0_0000};
    for (int e = 0; e < 4; e += 2) begin
      wrap_region_va[e] = aim_set(57'(rand64()) & ~57'h1f_ffff, ctx2, int'(hash_bank(ctx2, wrap_region_va[e + 1])),
                                  int'(hash_set2m(ctx2, wrap_region_va[e + 1])),
                                  region_index(ctx2, wrap_region_va[e + 1]));
    end
    for (int e = 0; e < 6; e++) begin
      wrap_page_pa[e] = 36'(rand64());
      fill(2'd1, ctx, wrap_page_va[e], wrap_page_pa[e], 4'h4);
    end
    for (int e = 0; e < 4; e++) begin
      wrap_region_pa[e] = 36'(rand64());
      fill_region(ctx2, wrap_region_va[e], wrap_region_pa[e], 4'h2, 0, 4);
    end
    fence();
    invalidate(range_inv(ctx, {36'hf_ffff_ffff, 5'd20, 16'h0000}, 30));
    invalidate(range_inv(ctx2, {36'hf_ffff_ffff, 5'd20, 16'h0000}, 30));
    wait_quiet();
    for (int e = 0; e < 6; e++) begin
      foreach (wrap_chunk[i]) begin
        if ((e == 1 && wrap_chunk[i] >= 20) || (e == 3 && wrap_chunk[i] <= 17)) begin
          expect_miss(ctx, page_va(wrap_page_va[e], wrap_chunk[i]));
        end else begin
          expect_hit(ctx, page_va(wrap_page_va[e], wrap_chunk[i]),
                     page2m_pa(wrap_page_pa[e], page_va(wrap_page_va[e], wrap_chunk[i])), 4'h4);
        end
      end
    end
    for (int e = 0; e < 4; e++) begin
      for (int k = 0; k < 5; k++) begin
        if ((e == 1 && k >= 4) || (e == 3 && k <= 1)) begin
          expect_miss(ctx2, page_va(wrap_region_va[e], k));
        end else begin
          expect_hit(ctx2, page_va(wrap_region_va[e], k), region_pa(wrap_region_pa[e], page_va(wrap_region_va[e], k)),
                     4'h2);
        end
      end
    end
    wait_quiet();
    invalidate(scope_inv(ctx, 2'd2));
    wait_quiet();

    // phase 8: ranges inside one 2 MB page from the last page of its lower region into the upper region, each
    // behind a burst of 0 to 15 lookups into the same bank, so that the bank starts the range at varied cycles
    for (int burst = 0; burst < 16; burst++) begin
      half_va = aim_set(57'(rand64()) & ~57'h1f_ffff, ctx, burst % 8, random_below(64), 0);
      half_pa[0] = 36'(rand64());
      half_pa[1] = 36'(rand64());
      fill_region(ctx, half_va, half_pa[0], 4'h9, 14, 15);
      fill_region(ctx, page_va(half_va, 16), half_pa[1], 4'h9, 0, 1);
      fence();
      for (int i = 0; i < burst; i++) begin
        look_queue[0].push_back(aimed_lookup(burst % 8));
      end
      invalidate(range_inv(ctx, page_va(half_va, 15), 2));
      wait_quiet();
      expect_hit(ctx, page_va(half_va, 14), region_pa(half_pa[0], page_va(half_va, 14)), 4'h9);
      expect_miss(ctx, page_va(half_va, 15));
      expect_miss(ctx, page_va(half_va, 16));
      expect_hit(ctx, page_va(half_va, 17), region_pa(half_pa[1], page_va(half_va, 17)), 4'h9);
      wait_quiet();
    end
    invalidate(scope_inv(ctx, 2'd1));
    wait_quiet();

    // invalidations back to back, with lookups and fills racing
    strict_order = 0;
    miss_mode = MISS_RANDOM;
    look_mode = LOOK_RANDOM;
    look_percent = 60;
    fill_mode = FILL_RANDOM;
    fill_percent = 70;
    for (int i = 0; i < 6; i++) begin
      invalidate(random_inv());
    end
    inv_per_mille = 30;
    wait_cycles(2500);
    stop_traffic();
    miss_mode = MISS_READY;
    wait_quiet();
    strict_order = 1;

    // 1 GB hits with the banks off, lookups at the edge of the invalidation
    fill(2'd2, ctx, giga_va[0], giga_phys[0], 4'ha);
    fill(2'd2, ctx, giga_va[1], giga_phys[1], 4'hb);
    fence();
    look_mode = LOOK_RANDOM;
    look_percent = 30;
    power_down();
    expect_hit(ctx, giga_va[0], giga_pa(giga_phys[0], giga_va[0]), 4'ha);
    wait_cycles(100);
    look_mode = LOOK_IDLE;
    wait_quiet();
    look_queue[0].push_back(plain_lookup(ctx, in_giga(giga_va[0], 77)));
    look_queue[1].push_back(plain_lookup(ctx, in_giga(giga_va[0], 78)));
    invalidate(range_inv(ctx, in_giga(giga_va[0], 5), 1));
    wait_cycles(2);
    look_queue[2].push_back(plain_lookup(ctx, in_giga(giga_va[0], 79)));
    wait_quiet();
    if (last_look_edge[0] != last_inv_edge) begin
      scoreboard.error($sformatf("lookup at edge %0d and invalidation at edge %0d were meant to meet", last_look_edge[0],
                         last_inv_edge));
    end
    expect_miss(ctx, giga_va[0]);
    expect_hit(ctx, giga_va[1], giga_pa(giga_phys[1], giga_va[1]), 4'hb);
    wait_quiet();
    look_queue[3].push_back(plain_lookup(ctx, giga_va[1]));
    invalidate(scope_inv(ctx, 2'd1));
    wait_quiet();
    expect_miss(ctx, giga_va[1]);
    wait_quiet();
    power_up();
    range_start_sweep();
    giga_reread_case(1'b0);
  endtask

  // An entry aimed at a bank, in the pages of VA[high-1:low] above base, any one of them set
  function automatic bit aim_below(bit [56:0] base, int low, int high, bit [15:0] ctx, int bank, output bit [56:0] va);
    bit [56:0] between;
    between = (57'(1) << high) - (57'(1) << low);
    for (int attempt = 0; attempt < 32; attempt++) begin
      va = base | (57'(rand64()) & between);
      va[19:16] = 4'(rand32());
      if (high >= 24) begin
        va = aim_bank(va, ctx, bank);
      end
      if (int'(hash_bank(ctx, va)) == bank && ((va ^ base) & ~between & ~57'hf_ffff) == '0 && (va & between) != '0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Entries just below a range, in every bank and way: the range starts at a page with VA bit n set and the
  // entries have bit n clear, the same bits above, and any bits below. None of them may be removed.
  task automatic range_start_sweep();
    bit [15:0] ctx;
    bit [56:0] first;
    bit [56:0] region_va [8][2];
    bit [56:0] page_va_of [8][2];
    bit [35:0] region_phys [8][2];
    bit [35:0] page_phys [8][2];
    bit [3:0] perm;
    bit region_used [8];
    bit page_used [8];
    int flip;
    invalidate(scope_inv(16'(rand32()), 2'd2));
    fence();
    for (int n = 21; n < 57; n++) begin
      for (int order = 0; order < 2; order++) begin
        ctx = test_ctx();
        first = 57'(rand64()) & ~((57'(2) << n) - 57'(1));
        first[n] = 1'b1;
        perm = 4'(rand32());
        flip = n == 56 ? 55 : 56;
        for (int b = 0; b < 8; b++) begin
          region_used[b] = aim_below(first & ~(57'(1) << n), 20, n, ctx, b, region_va[b][0]);
          page_used[b] = n > 21 && aim_below(first & ~(57'(1) << n), 21, n, ctx, b, page_va_of[b][0]);
          region_va[b][1] = region_va[b][0];
          region_va[b][1][flip] = !region_va[b][1][flip];
          page_va_of[b][1] = page_va_of[b][0];
          page_va_of[b][1][flip] = !page_va_of[b][1][flip];
          for (int e = 0; e < 2; e++) begin
            region_phys[b][e] = 36'(rand64());
            page_phys[b][e] = 36'(rand64());
          end
          for (int e = 0; e < 2; e++) begin
            if (region_used[b]) begin
              fill(2'd0, ctx, region_va[b][e ^ order], region_phys[b][e ^ order], perm);
            end
            if (page_used[b]) begin
              fill(2'd1, ctx, page_va_of[b][e ^ order], page_phys[b][e ^ order], perm);
            end
          end
        end
        invalidate(range_inv(ctx, first, 33));
        wait_quiet();
        for (int b = 0; b < 8; b++) begin
          for (int e = 0; e < 2; e++) begin
            if (region_used[b]) begin
              expect_hit(ctx, region_va[b][e], {region_phys[b][e], 16'h0000}, perm);
            end
            if (page_used[b]) begin
              bit [56:0] look;
              look = page_va_of[b][e];
              look[20:16] = region_va[b][e][20:16] ^ 5'h01;
              expect_hit(ctx, look, page2m_pa(page_phys[b][e], look), perm);
            end
          end
        end
        wait_quiet();
        invalidate(scope_inv(ctx, 2'd1));
      end
    end
    fence();
  endtask

  // A 1 GB entry of page X is freed by a one-page range inside X and, with refill set, written again with X and a new
  // address by the fill behind the invalidation. Lookups of X that found the entry and wait behind a busy bank must
  // show the entry as it stands when their responses are formed. For such a lookup, a lookup of X taken after it that
  // still gets the old address shows that it found the entry before the change, and a response before its own that
  // shows the new state shows that its response is formed after the change. At least one lookup must meet both.
  task automatic giga_reread_case(input bit refill);
    bit [15:0] ctx;
    bit [56:0] va;
    bit [56:0] range_va;
    bit [35:0] old_pa;
    bit [35:0] new_pa;
    bit [3:0] new_perm;
    string name;
    longint change_edge;
    bit found;
    bit changed;
    int lookups;
    int met;
    int first;

    // A in entry 0 and X in entry 1, or other pages in entries 0 to 14 and X in entry 15
    ctx = 16'hfb69;
    va = refill ? aim_bank(57'h117_524f_2ed0_b875, ctx, 6) : 57'h117_524f_2ed0_b875;
    range_va = {41'h117_524f_28ef, 16'h0000};
    old_pa = {22'h111, 14'h0000};
    new_pa = {22'h222, 14'h0000};
    new_perm = 4'h3;
    name = "freed";
    if (refill) begin
      name = "freed and filled again";
    end
    invalidate(scope_inv(ctx, 2'd2));
    fence();
    for (int i = 0; i < (refill ? 15 : 1); i++) begin
      fill(2'd2, ctx, {va[56:30] ^ 27'(i * 4099 + 77), 30'(rand32())}, 36'(rand64()), 4'(rand32()));
    end
    fill(2'd2, ctx, va, old_pa, 4'h1);
    fence();

    // the bank's queues fill, then the change comes
    reread_ctx = ctx;
    reread_va = va;
    reread_bank = int'(hash_bank(ctx, va));
    reread_targets = 4'b0111;
    marks_used = 0;
    look_mode = LOOK_REREAD;
    look_percent = 100;
    wait_cycles(60);
    change_edge = last_inv_edge;
    invalidate(range_inv(ctx, range_va, 1));
    if (refill) begin
      fill(2'd2, ctx, va, new_pa, new_perm);
    end
    while (last_inv_edge == change_edge) begin
      @(posedge clk);
    end
    change_edge = last_inv_edge;
    wait_cycles(100);
    stop_traffic();
    wait_quiet();

    // lookups that found the entry before the change and formed their responses after it
    lookups = 0;
    met = 0;
    first = 0;
    for (int m = 1; m <= marks_used; m++) begin
      if (!mark_case[m] || mark_answered[m] < 0) begin
        continue;
      end
      lookups++;
      found = 0;
      changed = 0;
      for (int n = 1; n <= marks_used; n++) begin
        if (mark_answered[n] < 0) begin
          continue;
        end
        if (mark_sent[n] > mark_sent[m] && mark_result[n].hit && mark_result[n].pa[51:30] == old_pa[35:14] &&
            mark_result[n].perm == 4'h1) begin
          found = 1;
        end
        if (mark_answered[n] < mark_answered[m] &&
            (refill ? mark_result[n].hit && mark_result[n].pa[51:30] == new_pa[35:14] && mark_result[n].perm == new_perm
                    : !mark_result[n].hit)) begin
          changed = 1;
        end
      end
      if (found && changed) begin
        met++;
        if (first == 0) begin
          first = m;
        end
        if (mark_allowed[m] != 1) begin
          scoreboard.error($sformatf("1 GB entry %s: the scoreboard allowed %0d answers to the lookup of X taken at edge %0d",
                                     name, mark_allowed[m], mark_sent[m]));
        end
      end
    end
    if (met == 0) begin
      scoreboard.error($sformatf("1 GB entry %s: none of %0d lookups of X in bank %0d found the entry before the change and formed its response after it",
                                 name, lookups, reread_bank));
    end else begin
      $display("- 1 GB entry %s: invalidation at edge %0d, %0d of %0d lookups of X in bank %0d met the window, the first taken at edge %0d and answered at edge %0d",
               name, change_edge, met, lookups, reread_bank, mark_sent[first], mark_answered[first]);
    end
  endtask

  // A 1 GB entry goes from page X to page Y and back to X while lookups of X that found it wait behind a busy bank.
  // The entries hold 16 pages with X in the one that the replacement pointer names, so a fill of Y replaces X, a
  // one-page range inside Y frees the entry, and a fill of X with a new address takes it again as the lowest free
  // one. A lookup searches the entries as they stand after its transfer edge and forms its response from them as
  // they stand two edges before the response is sampled. So a lookup of X found the entry when a response formed
  // after its transfer still showed the old address. It formed its response after X left the entry when a miss was
  // answered at its edge or before, and after the refill when the new address was, or when a lookup taken after the
  // first miss was formed and before its own response was formed got the new address. Such a lookup must show a
  // miss or the new address, and the new address once the refill is shown. The refill comes about 35 cycles after
  // Y takes the entry, so each trial starts the change at another offset into the traffic, and both windows must be
  // met.
  task automatic giga_return_case();
    localparam int TRIALS = 6;
    localparam longint FORM_OFFSET = 2;
    bit [15:0] ctx;
    bit [56:0] x_va;
    bit [56:0] y_va;
    bit [56:0] y_range_va;
    bit [35:0] old_pa;
    bit [35:0] new_pa;
    bit [35:0] y_pa;
    bit [3:0] old_perm;
    bit [3:0] new_perm;
    bit [3:0] y_perm;
    int entry;
    int bank;
    longint change_edge;
    longint last_old;
    longint first_miss;
    longint first_new;
    longint longest;
    bit is_old [MARK_LIMIT];
    bit is_new [MARK_LIMIT];
    bit is_miss [MARK_LIMIT];
    bit found;
    bit found_later;
    bit removed;
    bit refilled;
    bit refilled_before;
    int lookups;
    int y_hits;
    int met_removed;
    int met_refill;
    int removed_total;
    int refill_total;
    int first;
    result_t seen;

    ctx = test_ctx();
    invalidate(scope_inv(ctx, 2'd2));
    fence();
    removed_total = 0;
    refill_total = 0;
    longest = 0;
    for (int trial = 0; trial < TRIALS; trial++) begin

      // X in the entry that the pointer names, 15 other pages around it
      entry = scoreboard.giga_pointer();
      bank = random_below(8);
      x_va = aim_bank(57'(rand64()), ctx, bank);
      y_va = {x_va[56:30] ^ 27'h555_5555, 30'h0};
      y_range_va = aim_bank({y_va[56:30], 30'(rand32())}, ctx, (bank + 1 + random_below(7)) % 8);
      y_range_va[15:0] = 16'h0000;
      old_pa = 36'(rand64());
      new_pa = old_pa ^ {22'(1 + random_below(1000)), 14'h0000};
      y_pa = 36'(rand64());
      old_perm = 4'(rand32());
      new_perm = ~old_perm;
      y_perm = 4'(rand32());
      for (int i = 0; i < 16; i++) begin
        if (i == entry) begin
          fill(2'd2, ctx, x_va, old_pa, old_perm);
        end else begin
          fill(2'd2, ctx, {x_va[56:30] ^ 27'(i * 4099 + 77), 30'(rand32())}, 36'(rand64()), 4'(rand32()));
        end
      end
      fence();

      // the bank's queues fill, then X goes to Y and back
      reread_ctx = ctx;
      reread_va = x_va;
      reread_bank = bank;
      reread_targets = 4'b1111;
      reread_probe_percent = 50;
      reread_other = 1;
      reread_other_va = y_va;
      marks_used = 0;
      look_mode = LOOK_REREAD;
      look_percent = 100;
      wait_cycles(60 + 5 * trial);
      change_edge = cycle;
      fill(2'd2, ctx, y_va, y_pa, y_perm);
      invalidate(range_inv(ctx, y_range_va, 1));
      fill(2'd2, ctx, x_va, new_pa, new_perm);
      while (op_queue.size() > 0 || fill_offer) begin
        @(posedge clk);
      end
      wait_cycles(100);
      stop_traffic();
      wait_quiet();

      // answers to X: the old address, then misses, and the new address from the refill on
      last_old = -1;
      first_miss = -1;
      first_new = -1;
      y_hits = 0;
      for (int n = 1; n <= marks_used; n++) begin
        is_old[n] = 0;
        is_new[n] = 0;
        is_miss[n] = 0;
        if (mark_answered[n] < 0) begin
          continue;
        end
        seen = mark_result[n];
        if (mark_va[n][56:30] == y_va[56:30]) begin
          if (seen.hit && seen.pa == giga_pa(y_pa, mark_va[n]) && seen.perm == y_perm) begin
            y_hits++;
          end else if (seen.hit) begin
            scoreboard.error($sformatf("1 GB entry back to X: a lookup of Y taken at edge %0d was answered with pa %013h perm %h",
                                       mark_sent[n], seen.pa, seen.perm));
          end
          continue;
        end
        is_miss[n] = !seen.hit;
        is_old[n] = seen.hit && seen.pa == giga_pa(old_pa, mark_va[n]) && seen.perm == old_perm;
        is_new[n] = seen.hit && seen.pa == giga_pa(new_pa, mark_va[n]) && seen.perm == new_perm;
        if (seen.hit && !is_old[n] && !is_new[n]) begin
          scoreboard.error($sformatf("1 GB entry back to X: a lookup of X taken at edge %0d was answered with pa %013h perm %h",
                                     mark_sent[n], seen.pa, seen.perm));
        end
        if (is_old[n] && mark_answered[n] > last_old) begin
          last_old = mark_answered[n];
        end
        if (is_miss[n] && (first_miss < 0 || mark_answered[n] < first_miss)) begin
          first_miss = mark_answered[n];
        end
        if (is_new[n] && (first_new < 0 || mark_answered[n] < first_new)) begin
          first_new = mark_answered[n];
        end
      end
      if (first_miss >= 0 && last_old >= first_miss) begin
        scoreboard.error($sformatf("1 GB entry back to X: the old address of X was answered at edge %0d, after a miss at edge %0d",
                                   last_old, first_miss));
      end
      if (first_new >= 0 && last_old >= first_new) begin
        scoreboard.error($sformatf("1 GB entry back to X: the old address of X was answered at edge %0d, after the new one at edge %0d",
                                   last_old, first_new));
      end

      // lookups that found X and formed their responses after X left the entry, or after the refill
      lookups = 0;
      met_removed = 0;
      met_refill = 0;
      first = 0;
      for (int m = 1; m <= marks_used; m++) begin
        if (!mark_case[m] || mark_answered[m] < 0) begin
          continue;
        end
        lookups++;
        if (mark_answered[m] - mark_sent[m] > longest) begin
          longest = mark_answered[m] - mark_sent[m];
        end
        found = 0;
        found_later = 0;
        removed = 0;
        refilled = 0;
        refilled_before = 0;
        for (int n = 1; n <= marks_used; n++) begin
          if (n == m || mark_answered[n] < 0) begin
            continue;
          end
          found = found || (is_old[n] && mark_answered[n] - FORM_OFFSET >= mark_sent[m]);
          found_later = found_later || (is_old[n] && mark_sent[n] > mark_sent[m]);
          refilled_before = refilled_before || (is_new[n] && mark_answered[n] < mark_answered[m]);
          removed = removed || (is_miss[n] && mark_answered[n] <= mark_answered[m]);
          refilled = refilled || (is_new[n] && (mark_answered[n] <= mark_answered[m] ||
                                                (first_miss >= 0 && mark_sent[n] >= first_miss - FORM_OFFSET &&
                                                 mark_sent[n] <= mark_answered[m] - FORM_OFFSET)));
        end
        if (!found) begin
          continue;
        end
        seen = mark_result[m];
        if (refilled) begin
          met_refill++;
          if (first == 0) begin
            first = m;
          end
          if (!is_new[m]) begin
            scoreboard.error($sformatf("1 GB entry back to X: the lookup of X taken at edge %0d found the entry and was answered at edge %0d, after the refill, with %s",
                                       mark_sent[m], mark_answered[m],
                                       seen.hit ? $sformatf("pa %013h perm %h", seen.pa, seen.perm) : "a miss"));
          end
          if (found_later && refilled_before && mark_allowed[m] != 1) begin
            scoreboard.error($sformatf("1 GB entry back to X: the scoreboard allowed %0d answers to the lookup of X taken at edge %0d",
                                       mark_allowed[m], mark_sent[m]));
          end
        end else if (removed) begin
          met_removed++;
          if (!is_miss[m] && !is_new[m]) begin
            scoreboard.error($sformatf("1 GB entry back to X: the lookup of X taken at edge %0d found the entry and was answered at edge %0d, after X left it, with pa %013h perm %h",
                                       mark_sent[m], mark_answered[m], seen.pa, seen.perm));
          end
        end
      end
      $display("- 1 GB entry back to X, trial %0d: entry %0d, bank %0d, change from edge %0d, %0d answers of Y hit, %0d of %0d lookups of X found the entry and were answered after X left it, %0d after the refill%s",
               trial, entry, bank, change_edge, y_hits, met_removed, lookups, met_refill,
               met_refill > 0 ? $sformatf(", the first taken at edge %0d and answered at edge %0d", mark_sent[first],
                                          mark_answered[first]) : "");
      removed_total += met_removed;
      refill_total += met_refill;
      invalidate(scope_inv(ctx, 2'd1));
      fence();
    end
    reread_probe_percent = 0;
    reread_other = 0;
    reread_targets = 4'b0111;
    $display("- 1 GB entry back to X: longest wait of a lookup of X in the busy bank %0d cycles", longest);
    if (removed_total == 0) begin
      scoreboard.error($sformatf("1 GB entry back to X: in %0d trials no lookup of X found the entry and formed its response after X left it",
                                 TRIALS));
    end
    // A lookup must wait about 38 cycles to search before the first change and answer after the refill,
    // longer than the block lets a lookup of a busy bank wait, so that window may stay unreached. It is
    // reported as such, and every answer that does reach it is judged above.
    $display("FIGURE giga_return_refill_lookups %0d", refill_total);
    if (refill_total == 0) begin
      $display("- 1 GB entry back to X: NOT REACHED, in %0d trials no lookup of X found the entry and formed its response after the refill, the longest waited %0d cycles",
               TRIALS, longest);
    end
  endtask

  // The 1 GB entries pass from page to page while every port keeps two banks busy with lookups of the page in one
  // entry, so that many of these lookups have found the entry and still wait when a new page takes it. The pages are
  // in no bank, so such a lookup whose response is formed after the new page took the entry must be answered as a
  // miss, never with the new page's translation. The first changes remove the page with a one-page range and fill a
  // new page, which takes the entry again as the only free one. The later changes fill a new page over the entry that
  // the replacement pointer names. Shortly before each change the probes turn to the new page, so that the ports
  // also hold lookups of it while its fill walks the entries. A change reaches only the few places of a port that
  // hold waiting lookups of the old page, so the case makes many changes at varying intervals.
  //
  // Each page holds its entry once. So a lookup found its entry when the page was there before its transfer (filled
  // before the traffic started, or hit by a lookup taken no later) and still there after it (a hit of the page was
  // formed no earlier, or the change was taken no earlier). It formed its response after the new page took the entry
  // when a hit of that page was answered at its edge or before, or went to a lookup taken no later than the edge at
  // which its own response was formed.
  task automatic giga_new_page_case();
    localparam int CLEARED = 16;
    localparam int REPLACED = 96;
    localparam int CHANGES = CLEARED + REPLACED;
    localparam int PAGES = 16 + CHANGES;
    localparam int PERIOD = 64;
    localparam int TURN_DELAY = 18;
    localparam int PROBE_LEAD = 6;
    localparam int PROBE_EARLY = 12;
    localparam int SHOW_DELAY = 8;
    localparam int REPLACE_GAP = 12;
    localparam longint FORM_OFFSET = 2;
    bit [15:0] ctx;
    bit [26:0] base;
    int bank;
    int probe_bank;
    int inv_bank;
    bit [56:0] page [PAGES];
    bit [35:0] phys [PAGES];
    bit [3:0] perm [PAGES];
    int entry_page [16];
    int old_page [CHANGES];
    longint change_edge [CHANGES];
    int entry;
    bit [56:0] range_va;
    longint present_from [PAGES];
    longint first_answered [PAGES];
    longint last_formed [PAGES];
    int page_of [MARK_LIMIT];
    int met [CHANGES];
    int met_cleared;
    int met_replaced;
    int reached_cleared;
    int reached_replaced;
    int lookups;
    int q;
    int n;
    bit found;
    bit taken;
    result_t seen;

    // pages 0 to 15 in entries 0 to 15, every page aimed at the busy bank
    ctx = test_ctx();
    base = 27'(rand32());
    bank = random_below(8);
    probe_bank = (bank + 1 + random_below(7)) % 8;

    // The one-page ranges are aimed at a bank that takes no lookups, so that they are applied at once
    inv_bank = (probe_bank + 1) % 8 == bank ? (bank + 1) % 8 : (probe_bank + 1) % 8;
    for (int k = 0; k < PAGES; k++) begin
      page[k] = aim_bank({base + 27'(k), 30'(rand32())}, ctx, bank);
      phys[k] = 36'(rand64());
      perm[k] = 4'(rand32());
    end
    invalidate(scope_inv(ctx, 2'd2));
    fence();
    for (int k = 0; k < 16; k++) begin
      fill(2'd2, ctx, page[k], phys[k], perm[k]);
      entry_page[k] = k;
    end
    fence();

    // the queues fill with lookups of entry 15, which is cleared and filled again once a period
    reread_ctx = ctx;
    reread_va = page[15];
    reread_bank = bank;
    reread_probe_bank = probe_bank;
    reread_targets = 4'b1111;
    marks_used = 0;
    look_mode = LOOK_REREAD;
    look_percent = 100;
    wait_cycles(PERIOD);
    for (int k = 0; k < CLEARED; k++) begin
      n = 16 + k;
      old_page[k] = entry_page[15];
      if (perm[n] == perm[old_page[k]]) begin
        perm[n] = ~perm[n];
      end
      range_va = aim_bank({page[old_page[k]][56:30], 30'(rand32())}, ctx, inv_bank);
      range_va[15:0] = 16'h0000;
      invalidate(range_inv(ctx, range_va, 1));
      fill(2'd2, ctx, page[n], phys[n], perm[n]);
      while (op_queue.size() > 0 || inv_offer) begin
        @(posedge clk);
      end
      change_edge[k] = last_inv_edge;
      wait_cycles(TURN_DELAY - PROBE_LEAD);
      reread_other_va = page[n];
      reread_other_percent = 100;
      wait_cycles(PROBE_LEAD);
      reread_va = page[n];
      entry_page[15] = n;
      wait_cycles(TURN_DELAY);
      reread_other_percent = 0;
      wait_cycles(PERIOD - 2 * TURN_DELAY + random_below(16));
    end

    // then a new page replaces the page in the entry that the pointer names, which the ports look up beforehand
    entry = scoreboard.giga_pointer();
    reread_va = page[entry_page[entry]];
    wait_cycles(PERIOD);
    for (int k = CLEARED; k < CHANGES; k++) begin
      n = 16 + k;
      old_page[k] = entry_page[entry];
      if (perm[n] == perm[old_page[k]]) begin
        perm[n] = ~perm[n];
      end
      reread_other_va = page[n];
      reread_other_percent = 100;
      wait_cycles(PROBE_EARLY);
      fill(2'd2, ctx, page[n], phys[n], perm[n]);
      while (op_queue.size() > 0 || fill_offer) begin
        @(posedge clk);
      end
      change_edge[k] = last_fill_edge;
      wait_cycles(TURN_DELAY);
      entry_page[entry] = n;
      entry = (entry + 1) % 16;
      reread_va = page[entry_page[entry]];
      wait_cycles(SHOW_DELAY);
      reread_other_percent = 0;
      wait_cycles(REPLACE_GAP + random_below(8));
    end
    wait_cycles(PERIOD);
    stop_traffic();
    wait_quiet();

    // answers: the page's own translation or a miss
    for (int k = 0; k < PAGES; k++) begin
      present_from[k] = k < 16 ? 0 : -1;
      first_answered[k] = -1;
      last_formed[k] = -1;
    end
    for (int m = 1; m <= marks_used; m++) begin
      page_of[m] = -1;
      for (int k = 0; k < PAGES; k++) begin
        if (mark_va[m][56:30] == page[k][56:30]) begin
          page_of[m] = k;
        end
      end
      if (mark_answered[m] < 0 || page_of[m] < 0 || !mark_result[m].hit) begin
        continue;
      end
      q = page_of[m];
      seen = mark_result[m];
      if (seen.pa != giga_pa(phys[q], mark_va[m]) || seen.perm != perm[q]) begin
        scoreboard.error($sformatf("1 GB entries passing between pages: a lookup of page %0d taken at edge %0d was answered at edge %0d with pa %013h perm %h",
                                   q, mark_sent[m], mark_answered[m], seen.pa, seen.perm));
        continue;
      end
      if (present_from[q] < 0 || mark_sent[m] < present_from[q]) begin
        present_from[q] = mark_sent[m];
      end
      if (first_answered[q] < 0 || mark_answered[m] < first_answered[q]) begin
        first_answered[q] = mark_answered[m];
      end
      if (mark_answered[m] - FORM_OFFSET > last_formed[q]) begin
        last_formed[q] = mark_answered[m] - FORM_OFFSET;
      end
    end

    // lookups that found their page's entry and formed their responses after the new page took it
    for (int k = 0; k < CHANGES; k++) begin
      met[k] = 0;
    end
    lookups = 0;
    for (int m = 1; m <= marks_used; m++) begin
      if (mark_answered[m] < 0 || page_of[m] < 0) begin
        continue;
      end
      lookups++;
      for (int k = 0; k < CHANGES; k++) begin
        if (old_page[k] != page_of[m]) begin
          continue;
        end
        q = old_page[k];
        n = 16 + k;
        found = present_from[q] >= 0 && present_from[q] <= mark_sent[m] &&
                (last_formed[q] >= mark_sent[m] || mark_sent[m] <= change_edge[k]);
        taken = first_answered[n] >= 0 && (first_answered[n] <= mark_answered[m] ||
                                           present_from[n] <= mark_answered[m] - FORM_OFFSET);
        if (!found || !taken) begin
          continue;
        end
        met[k]++;
        if (mark_result[m].hit) begin
          scoreboard.error($sformatf("1 GB entries passing between pages: the lookup of page %0d taken at edge %0d found its entry and was answered at edge %0d, after page %0d took the entry, with a hit",
                                     q, mark_sent[m], mark_answered[m], n));
        end
        if (first_answered[n] < mark_answered[m] && mark_allowed[m] != 1) begin
          scoreboard.error($sformatf("1 GB entries passing between pages: the scoreboard allowed %0d answers to the lookup of page %0d taken at edge %0d",
                                     mark_allowed[m], q, mark_sent[m]));
        end
      end
    end
    met_cleared = 0;
    met_replaced = 0;
    reached_cleared = 0;
    reached_replaced = 0;
    for (int k = 0; k < CHANGES; k++) begin
      if (k < CLEARED) begin
        met_cleared += met[k];
        reached_cleared += int'(met[k] > 0);
      end else begin
        met_replaced += met[k];
        reached_replaced += int'(met[k] > 0);
      end
    end
    reread_probe_bank = -1;
    reread_other_percent = 0;
    reread_targets = 4'b0111;
    invalidate(scope_inv(ctx, 2'd1));
    fence();
    $display("- 1 GB entries passing between pages: banks %0d and %0d, %0d lookups, of which %0d found their entry and formed their responses after a new page took it in %0d of %0d changes by invalidation, and %0d in %0d of %0d changes by replacement",
             bank, probe_bank, lookups, met_cleared, reached_cleared, CLEARED, met_replaced, reached_replaced, REPLACED);
    if (met_cleared == 0) begin
      scoreboard.error($sformatf("1 GB entries passing between pages: in %0d changes by invalidation no lookup found its entry and formed its response after the new page took it",
                                 CLEARED));
    end
    if (met_replaced == 0) begin
      scoreboard.error($sformatf("1 GB entries passing between pages: in %0d changes by replacement no lookup found its entry and formed its response after the new page took it",
                                 REPLACED));
    end
  endtask

  // Power-down and power-up over APB, lookups in every phase
  task automatic run_power();
    bit [15:0] dropped_ctx [8];
    bit [56:0] dropped_va [8];
    bit [15:0] giga_ctx;
    bit [56:0] giga_va;
    start_block();
    make_universe();
    strict_order = 0;
    miss_mode = MISS_RANDOM;
    look_mode = LOOK_RANDOM;
    look_percent = 50;
    fill_mode = FILL_RANDOM;
    fill_percent = 60;
    inv_per_mille = 5;
    wait_cycles(800);
    power_down();

    // while off: 1 GB fills apply, bank fills drop, invalidations are acknowledged
    wait_cycles(300);
    for (int i = 0; i < 8; i++) begin
      dropped_ctx[i] = test_ctx();
      dropped_va[i] = 57'(rand64());
      fill(2'd0, dropped_ctx[i], dropped_va[i], 36'(rand64()), 4'h7);
      fill(2'd1, dropped_ctx[i], dropped_va[i] ^ 57'h40_0000, 36'(rand64()), 4'h7);
    end
    invalidate(random_inv());
    fill(2'd2, universe_ctx[0], universe_va(0, 0, 0), 36'(rand64()), 4'h2);
    wait_cycles(300);
    power_up();
    for (int i = 0; i < 8; i++) begin
      expect_miss(dropped_ctx[i], dropped_va[i]);
      expect_miss(dropped_ctx[i], dropped_va[i] ^ 57'h40_0000);
    end
    wait_cycles(800);

    // a power-up written while the block waits for pwr_good to fall
    regulator_min_ns = 300;
    bank_fills_paused = 1;
    wait_fills_idle();
    scoreboard.power_event();
    apb_write(ADDR_CTRL, 32'h0);
    repeat (5) @(posedge clk);
    scoreboard.banks_bypassed();
    wait (pwr_off_req === 1'b1);
    apb_write(ADDR_CTRL, 32'h1);
    if (pwr_good !== 1'b1) begin
      scoreboard.error("the power-up request did not land during power-down");
    end
    regulator_min_ns = 50;
    wait (pwr_good === 1'b0);
    wait_banks_on();
    bank_fills_paused = 0;
    wait_cycles(800);

    // Streams of 1 GB hits through a power-down: the banks' last answers hold the response ports back, so each
    // port enters OFF with a backlog that its stream keeps up. Misses held by a stalled miss port then move each
    // port's busy places up one at a time, while every held lookup must still get its turn.
    stop_traffic();
    wait_quiet();
    for (int i = 0; i < 4; i++) begin
      giga_ctx = test_ctx();
      giga_va = {27'(rand32()), 30'h0};
      fill(2'd2, giga_ctx, giga_va, 36'(rand64()), 4'(rand32()));
      giga_pool.push_back(plain_lookup(giga_ctx, giga_va));
      aimed_bank[i] = i;
    end
    fence();
    miss_mode = MISS_READY;
    look_mode = LOOK_GIGA;
    look_percent = 100;
    wait_cycles(100);
    power_down();
    miss_mode = MISS_STALL;
    scoreboard.max_latency = 0;
    scoreboard.latency_limit = OWN_LATENCY_LIMIT;
    for (int held = 0; held < 10; held++) begin
      wait_cycles(120);
      for (int p = 0; p < 4; p++) begin
        look_queue[p].push_back(plain_lookup(test_ctx(), 57'(rand64())));
      end
    end
    stop_traffic();
    wait_cycles(2 * OWN_LATENCY_LIMIT);
    $display("FIGURE own_answer_latency_cycles %0d", scoreboard.max_latency);
    scoreboard.latency_limit = 0;
    miss_mode = MISS_READY;
    wait_quiet();
    power_up();
    wait_cycles(300);
  endtask

  // pwr_good falls in mid-traffic
  task automatic rail_loss_event();
    bank_fills_paused = 1;
    scoreboard.rail_loss(cycle + 1, 8);
    rail_loss = 1'b1;
    #(15.0 + random_below(90));
    rail_loss = 1'b0;
    wait_cycles(3);
    scoreboard.banks_bypassed();
  endtask

  task automatic run_rail_loss();
    bit [15:0] ctx;
    bit [56:0] busy_va [3];
    start_block();
    make_universe();
    strict_order = 0;
    miss_mode = MISS_RANDOM;
    look_mode = LOOK_RANDOM;
    look_percent = 70;
    fill_mode = FILL_RANDOM;
    fill_percent = 60;
    inv_per_mille = 8;
    wait_cycles(600 + random_below(100));
    #(0.05 * random_below(18));
    rail_loss_event();
    wait_banks_on(1'b1);
    bank_fills_paused = 0;
    wait_cycles(600);

    // ERR_CLR holds the flag clear
    apb_write(ADDR_CTRL, 32'h3);
    #50;
    expect_register(ADDR_STATUS, 32'h0000_0f00, 32'h0);
    apb_write(ADDR_CTRL, 32'h1);
    #50;
    expect_register(ADDR_STATUS, 32'h0000_0300, 32'h0);

    // a loss while on, then another while the banks clear
    rail_loss_event();
    #100;
    wait_state(STATE_CLEAR, 3000.0);
    apb_write(ADDR_CTRL, 32'h3);
    apb_write(ADDR_CTRL, 32'h1);
    rail_loss_event();
    wait_banks_on(1'b1);
    bank_fills_paused = 0;
    wait_cycles(600);

    // losses while every place of every port holds a hit queued behind fills in three banks
    for (int round = 0; round < 4; round++) begin
      stop_traffic();
      wait_quiet();
      miss_mode = MISS_READY;
      ctx = test_ctx();
      for (int b = 0; b < 3; b++) begin
        busy_va[b] = aim_bank(57'(rand64()), ctx, 3 + b);
        fill(2'd1, ctx, busy_va[b], 36'(rand64()), 4'h7);
      end
      fence();
      for (int p = 0; p < 4; p++) begin
        fill_banks[p] = 3 + p % 2;
        for (int i = 0; i < 64; i++) begin
          look_queue[p].push_back(plain_lookup(ctx, {busy_va[i % 3][56:21], 21'(rand32())}));
        end
      end
      fill_mode = FILL_AIMED;
      fill_percent = 100;
      wait_cycles(50 + 5 * round);
      $display("- lookups held at the loss: %0d %0d %0d %0d", scoreboard.port_pending(0), scoreboard.port_pending(1),
               scoreboard.port_pending(2), scoreboard.port_pending(3));
      rail_loss_event();
      stop_traffic();
      wait_banks_on(1'b1);
      bank_fills_paused = 0;
    end
    wait_quiet();
  endtask

  // A STATUS read held across presetn alone, its setup phase at a pclk edge during the reset (setup_edge 0) or at
  // the given edge after the release, and its access phase waiting for apb_pready. The banks stay on, so the read
  // shows ON.
  task automatic status_read_across_apb_reset(input int setup_edge);
    bit [31:0] data;
    int waited;
    real asserted_ns;
    string when;
    when = $sformatf("at pclk edge %0d after presetn", setup_edge);
    if (setup_edge == 0) begin
      when = "during presetn";
    end
    @(posedge pclk);
    #2;
    asserted_ns = $realtime;
    assert_apb_reset();
    if (setup_edge == 0) begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = ADDR_STATUS;
      @(posedge pclk);
      #2;
      apb_penable = 1'b1;
    end
    #(asserted_ns + APB_RESET_NS - $realtime);
    release_apb_reset();
    if (setup_edge > 0) begin
      repeat (setup_edge - 1) begin
        @(posedge pclk);
      end
      #1;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = ADDR_STATUS;
      @(posedge pclk);
      #1;
      apb_penable = 1'b1;
    end
    waited = 0;
    while (apb_pready !== 1'b1 && waited < 20) begin
      @(negedge pclk);
      waited++;
    end
    data = apb_prdata;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (waited >= 20) begin
      scoreboard.error($sformatf("STATUS read with its setup phase %s: no apb_pready in 20 pclk cycles", when));
    end else if (data[2:0] != 3'(STATE_ON) || data[4] != 1'b1) begin
      scoreboard.error($sformatf("STATUS read with its setup phase %s reads %08h: STATE %0d and PWR_GOOD %b while the banks are on",
                                 when, data, data[2:0], data[4]));
    end
  endtask

  // rst_n and presetn alone, together, in mid-traffic and across APB transfers
  task automatic run_resets();
    bit [31:0] data;
    bit [31:0] rdata;
    bit slverr;
    bit done;
    longint release_edge;
    longint reserved_count;

    // random start state, then both resets together
    wait_cycles(20);
    #(0.13);
    both_resets_pulse();
    wait_banks_on();
    bank_fills_paused = 0;
    make_universe();
    strict_order = 0;
    miss_mode = MISS_RANDOM;
    look_mode = LOOK_RANDOM;
    look_percent = 70;
    fill_mode = FILL_RANDOM;
    fill_percent = 60;
    inv_per_mille = 8;
    wait_cycles(500);

    // reserved codes in the traffic set both error bits
    send_reserved(1'b1, 1'b1);
    expect_error_bits(last_reserved_ns(), 2'b11, "reserved codes in traffic");

    // rst_n alone, and a transfer on every port offered in the first cycle after it
    #(0.1 * random_below(9));
    reserved_count = reserved_transfers[ERR_FILL] + reserved_transfers[ERR_INV];
    assert_core_reset();
    #(CORE_RESET_CYCLES * period_ns);
    for (int p = 0; p < 4; p++) begin
      look_queue[p].push_back(random_lookup());
    end
    op_queue.push_back(universe_fill(0, 0, 0, 0, 2'd2));
    op_queue.push_back(random_inv());
    release_core_reset();
    release_edge = cycle;
    wait_cycles(24);
    for (int p = 0; p < 4; p++) begin
      if (last_look_edge[p] <= release_edge) begin
        scoreboard.error($sformatf("port %0d took no lookup in the first cycles after rst_n", p));
      end
    end
    if (last_fill_edge <= release_edge || last_inv_edge <= release_edge) begin
      scoreboard.error("no fill or invalidation taken in the first cycles after rst_n");
    end
    wait_status_lag($realtime);
    read_status(data);
    if (reserved_transfers[ERR_FILL] + reserved_transfers[ERR_INV] == reserved_count && data[11:10] != 2'b00) begin
      scoreboard.error($sformatf("STATUS %08h: error bits kept through rst_n", data));
    end
    wait_banks_on();
    bank_fills_paused = 0;
    wait_cycles(300);

    // presetn alone in mid-traffic keeps the error bits
    send_reserved(1'b1, 1'b1);
    expect_error_bits(last_reserved_ns(), 2'b11, "reserved codes before presetn");
    #(0.7 * random_below(9));
    apb_reset_pulse();
    expect_register(ADDR_STATUS, 32'h0000_0c00, 32'h0000_0c00);
    wait_cycles(50);

    // presetn alone, in each cycle of a CTRL write and the cycle after it
    for (int phase = 0; phase < 4; phase++) begin
      fork
        apb_transfer(1'b1, ADDR_CTRL, 32'h3, rdata, slverr, done);
        begin
          @(posedge pclk);
          #(2.0 + 10.0 * phase);
          apb_reset_pulse();
        end
      join
      if (phase < 2 && done) begin
        scoreboard.error($sformatf("a write completed with presetn asserted in cycle %0d", phase));
      end
      apb_read(ADDR_CTRL, data);
      if (data[1:0] != 2'b01) begin
        scoreboard.error($sformatf("CTRL %08h after presetn in cycle %0d of a write", data, phase));
      end
      wait_cycles(50);
    end
    expect_register(ADDR_ID, 32'hffff_ffff, ID_VALUE);
    expect_register(ADDR_STATUS, 32'h0000_0307, 32'h3);

    // ERR_CLR cleared by presetn lets reserved codes set the bits again
    send_reserved(1'b1, 1'b1);
    expect_error_bits(last_reserved_ns(), 2'b11, "reserved codes after presetn cleared ERR_CLR");

    // presetn alone with a STATUS read begun during it, in the first cycle after it and in the next two
    for (int setup_edge = 0; setup_edge < 4; setup_edge++) begin
      wait_cycles(200);
      status_read_across_apb_reset(setup_edge);
    end

    // presetn with the banks off powers them up
    power_down();
    apb_reset_pulse();
    wait_banks_on();
    bank_fills_paused = 0;
    wait_cycles(300);

    // rst_n just after a CTRL write; the register keeps its value
    apb_write(ADDR_CTRL, 32'h3);
    #(0.1 * random_below(9));
    core_reset_pulse();
    expect_register(ADDR_CTRL, 32'h3, 32'h3);
    wait_banks_on();
    bank_fills_paused = 0;
    apb_write(ADDR_CTRL, 32'h1);
    wait_cycles(300);

    // rst_n with the banks off: they stay off
    power_down();
    core_reset_pulse();
    #200;
    wait_state(STATE_OFF, 4000.0);
    power_up();
    wait_cycles(300);

    // both together in mid-traffic
    send_reserved(1'b1, 1'b1);
    #(0.1 * random_below(9));
    reserved_count = reserved_transfers[ERR_FILL] + reserved_transfers[ERR_INV];
    both_resets_pulse();
    wait_status_lag($realtime);
    read_status(data);
    if (reserved_transfers[ERR_FILL] + reserved_transfers[ERR_INV] == reserved_count && data[11:10] != 2'b00) begin
      scoreboard.error($sformatf("STATUS %08h: error bits kept through both resets", data));
    end
    wait_banks_on();
    bank_fills_paused = 0;
    wait_cycles(500);
  endtask

  // miss_ready held low: slots fill with misses, responses keep their time
  task automatic run_miss_backpressure();
    longint taken [4];
    start_block();
    make_universe();
    miss_mode = MISS_STALL;
    scoreboard.latency_limit = 8;
    for (int p = 0; p < 4; p++) begin
      taken[p] = look_transfers[p];
    end
    look_mode = LOOK_MISSES;
    look_percent = 100;
    wait_cycles(600);
    invalidate(range_inv(universe_ctx[0], universe_va(0, 0, 0), 40));
    wait_cycles(400);
    if (scoreboard.invs_held() != 0) begin
      scoreboard.error("no inv_done while miss_ready is low");
    end
    for (int p = 0; p < 4; p++) begin
      if (look_transfers[p] - taken[p] != 16) begin
        scoreboard.error($sformatf("port %0d took %0d lookups while its misses waited, not 16", p,
                           look_transfers[p] - taken[p]));
      end
      if (req_ready[p] !== 1'b0) begin
        scoreboard.error($sformatf("port %0d is ready with 16 misses held", p));
      end
    end

    scoreboard.latency_limit = 0;
    miss_mode = MISS_READY;
    wait_cycles(300);
    stop_traffic();
    wait_quiet();

    // mixed traffic with long stalls
    strict_order = 0;
    miss_mode = MISS_RANDOM;
    look_mode = LOOK_RANDOM;
    look_percent = 80;
    fill_mode = FILL_RANDOM;
    fill_percent = 60;
    inv_per_mille = 5;
    wait_cycles(2000);

    // every place held by a miss again
    stop_traffic();
    miss_mode = MISS_READY;
    wait_quiet();
    miss_mode = MISS_STALL;
    scoreboard.latency_limit = 8;
    look_mode = LOOK_MISSES;
    look_percent = 100;
    wait_cycles(300);

    // one miss at a time: each frees one place, which one lookup of its port takes
    miss_mode = MISS_COUNTED;
    for (int i = 0; i < 96; i++) begin
      longint earlier [4];
      longint gained;
      int waited;
      earlier = look_transfers;
      miss_credit = 1;
      waited = 0;
      while (miss_credit > 0 && waited < 100) begin
        @(posedge clk);
        waited++;
      end
      if (miss_credit > 0) begin
        scoreboard.error("no miss offered while 64 misses are held");
        miss_credit = 0;
      end
      wait_cycles(16);
      gained = 0;
      for (int p = 0; p < 4; p++) begin
        gained += look_transfers[p] - earlier[p];
      end
      if (gained != 1) begin
        scoreboard.error($sformatf("%0d lookups taken after one held miss left, not 1", gained));
      end
    end
    scoreboard.latency_limit = 0;
    miss_mode = MISS_READY;
  endtask

  // Hits under a mixed load, no fills or invalidations, with each port sending its share in percent to one bank. The
  // answers over the whole interval are judged against the bank's figures, less the results that can still wait for
  // their ports at its end. The windows of 17 and 16 are reported: the bank's reads keep those figures, but a port's
  // response register takes one result a cycle, so a result that waits for its port is answered late.
  task automatic mixed_bank_load(input string name, input int share [4], input int cycles, input bit need_port_windows,
                                 input int warm_up = 100);
    int length;
    int answered;
    int port_answered [4];
    int port_total [4];
    bit waiting;
    bit all_waiting;
    bit always_waiting;
    bit always_all_waiting;
    longint total;
    longint floor_total;
    longint floor_port;
    int worst;
    longint worst_edge;
    int port_worst;
    int worst_port;
    longint port_worst_edge;
    int windows;
    int port_windows;
    mixed_bank = random_below(8);
    mixed_share = share;
    look_mode = LOOK_MIXED;
    look_percent = 100;

    // warm-up, then edges recorded while the load goes on
    wait_cycles(warm_up);
    for (int p = 0; p < 4; p++) begin
      bank_answers[p].delete();
      bank_waiting[p].delete();
    end
    bank_recording = 1;
    wait_cycles(cycles);
    bank_recording = 0;
    stop_traffic();
    wait_quiet();

    // answers over the whole interval, and in windows of 17 and 16 edges for the report
    length = bank_answers[0].size();
    total = 0;
    port_total = '{default: 0};
    always_waiting = 1;
    always_all_waiting = 1;
    for (int i = 0; i < length; i++) begin
      always_waiting = always_waiting && (bank_waiting[0][i] || bank_waiting[1][i] || bank_waiting[2][i] || bank_waiting[3][i]);
      for (int p = 0; p < 4; p++) begin
        total += bank_answers[p][i];
        port_total[p] += bank_answers[p][i];
        always_all_waiting = always_all_waiting && bank_waiting[p][i];
      end
    end
    worst = 17;
    worst_edge = -1;
    windows = 0;
    for (int i = 0; i + 17 <= length; i++) begin
      waiting = 1;
      answered = 0;
      for (int k = i; k < i + 17; k++) begin
        waiting = waiting && (bank_waiting[0][k] || bank_waiting[1][k] || bank_waiting[2][k] || bank_waiting[3][k]);
        for (int p = 0; p < 4; p++) begin
          answered += bank_answers[p][k];
        end
      end
      if (waiting) begin
        windows++;
        if (answered < worst) begin
          worst = answered;
          worst_edge = bank_first_edge + i;
        end
      end
    end
    port_worst = 16;
    worst_port = 0;
    port_worst_edge = -1;
    port_windows = 0;
    for (int i = 0; i + 16 <= length; i++) begin
      all_waiting = 1;
      port_answered = '{default: 0};
      for (int k = i; k < i + 16; k++) begin
        for (int p = 0; p < 4; p++) begin
          all_waiting = all_waiting && bank_waiting[p][k];
          port_answered[p] += bank_answers[p][k];
        end
      end
      if (all_waiting) begin
        port_windows++;
        for (int p = 0; p < 4; p++) begin
          if (port_answered[p] < port_worst) begin
            port_worst = port_answered[p];
            worst_port = p;
            port_worst_edge = bank_first_edge + i;
          end
        end
      end
    end

    $display("- %s: bank %0d, shares %0d %0d %0d %0d percent, edges %0d to %0d", name, mixed_bank, share[0], share[1],
             share[2], share[3], bank_first_edge, bank_first_edge + length - 1);
    $display("- %s: %0d answers, %0d %0d %0d %0d by port; windows of 17 and 16 reported, not judged", name, total,
             port_total[0], port_total[1], port_total[2], port_total[3]);
    $display("FIGURE %s_responses_per_cycle %.3f", name, real'(total) / real'(length));
    if (windows > 0) begin
      $display("FIGURE %s_responses_per_17_cycles %0d", name, worst);
    end
    if (port_windows > 0) begin
      $display("FIGURE %s_port_responses_per_16_cycles %0d", name, port_worst);
    end

    // The specification's figures over an interval in which lookups wait in every cycle: 16 in every 17 cycles,
    // and 3 in every 16 for each port while all four wait, less the results still waiting for their ports at the
    // end, at most one for each of a port's 16 slots
    floor_total = (16 * longint'(length)) / 17 - 4 * 16;
    floor_port = (3 * longint'(length)) / 16 - 16;
    if (!always_waiting) begin
      scoreboard.error($sformatf("%s: the load left bank %0d without a waiting lookup in some cycle", name, mixed_bank));
    end else if (total < floor_total) begin
      scoreboard.error($sformatf("%s: bank %0d had %0d lookups answered in %0d cycles in which lookups waited for it, fewer than %0d",
                                 name, mixed_bank, total, length, floor_total));
    end
    if (need_port_windows && !always_all_waiting) begin
      scoreboard.error($sformatf("%s: the load left a port without a lookup waiting for bank %0d in some cycle", name,
                                 mixed_bank));
    end else if (always_all_waiting) begin
      for (int p = 0; p < 4; p++) begin
        if (port_total[p] < floor_port) begin
          scoreboard.error($sformatf("%s: port %0d had %0d lookups of bank %0d answered in %0d cycles in which all four ports waited, fewer than %0d",
                                     name, p, port_total[p], mixed_bank, length, floor_port));
        end
      end
    end
  endtask

  // One port streams into one bank
  task automatic run_stream();
    bit [15:0] ctx;
    bit [56:0] va;
    longint start;
    real rate;
    lookup_item_t item;
    int window_count [17] = '{default: 0};
    int worst;
    longint port_start [4];
    int port_window [4][16] = '{default: '{default: 0}};
    int port_worst = 16;
    start_block();
    make_universe();
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < 8; i++) begin
        ctx = universe_ctx[random_below(4)];
        va = aim_bank(57'(rand64()), ctx, b);
        fill(i < 3 ? 2'd1 : 2'd0, ctx, va, 36'(rand64()), 4'(rand32()));
        pool[b].push_back(plain_lookup(ctx, va));
      end
    end
    fence();
    look_mode = LOOK_STREAM;
    look_percent = 100;
    for (int round = 0; round < 2; round++) begin
      stream_port = round == 0 ? 0 : 3;
      stream_bank = random_below(8);
      wait_cycles(100);
      start = look_transfers[stream_port];
      wait_cycles(500);
      rate = real'(look_transfers[stream_port] - start) / 500.0;
      $display("FIGURE stream_lookups_per_cycle %.3f", rate);
      if (rate < 0.99) begin
        scoreboard.error($sformatf("port %0d streams %.3f lookups a cycle into bank %0d", stream_port, rate, stream_bank));
      end
    end
    stop_traffic();
    wait_quiet();

    // one bank under a mixed load: port 0 on it alone and the others one lookup in ten, then all four half on it
    mixed_bank_load("one_port_mix_bank", '{100, 10, 10, 10}, 1200, 1'b0);
    mixed_bank_load("half_mix_bank", '{50, 50, 50, 50}, 1200, 1'b1);

    // port 0 on it alone and the others one lookup in five, over a long interval
    mixed_bank_load("long_mix_bank", '{100, 20, 20, 20}, 6000, 1'b0, 300);

    // All four ports into one bank, so that lookups wait for it in every cycle, while it applies fills and an
    // invalidation. Each window of 17 cycles must carry at least 16 of its responses, and the ports take turns,
    // so each window of 16 cycles carries at least three for every port.
    worst = 17;
    for (int b = 0; b < 8; b++) begin
      for (int p = 0; p < 4; p++) begin
        aimed_bank[p] = b;
      end
      look_mode = LOOK_AIMED;
      wait_cycles(60);
      for (int i = 0; i < 3; i++) begin
        op_queue.push_back(aimed_fill(b));
      end
      item = pool[b][random_below(8)];
      invalidate(range_inv(item.ctx, {item.va[56:21], 21'h0}, 32));
      for (int i = 0; i < 160; i++) begin
        start = responses_seen;
        port_start = port_responses_seen;
        wait_cycles(1);
        window_count[i % 17] = int'(responses_seen - start);
        for (int p = 0; p < 4; p++) begin
          port_window[p][i % 16] = int'(port_responses_seen[p] - port_start[p]);
          if (i >= 15 && port_window[p].sum() < port_worst) begin
            port_worst = port_window[p].sum();
            if (port_worst < 3) begin
              scoreboard.error($sformatf("port %0d had %0d lookups answered by bank %0d in the 16 cycles up to edge %0d",
                                         p, port_worst, b, cycle));
            end
          end
        end
        if (i >= 16 && window_count.sum() < worst) begin
          worst = window_count.sum();
          if (worst < 16) begin
            scoreboard.error($sformatf("bank %0d answered %0d lookups in the 17 cycles up to edge %0d while fills waited",
                                       b, worst, cycle));
          end
        end
      end
      stop_traffic();
      wait_quiet();
    end
    $display("FIGURE busy_bank_responses_per_17_cycles %0d", worst);
    $display("FIGURE busy_bank_port_responses_per_16_cycles %0d", port_worst);
  endtask

  // Register map, errors, and test mode
  task automatic run_apb_test();
    bit [31:0] data;
    bit [11:0] unmapped [5];
    bit [15:0] ctx;
    bit [56:0] va;
    start_block();
    expect_register(ADDR_ID, 32'hffff_ffff, ID_VALUE);
    expect_register(ADDR_CTRL, 32'h3, 32'h1);
    expect_register(ADDR_STATUS, 32'h0000_0f17, 32'h0000_0013);
    apb_write(ADDR_CTRL, 32'h3);
    expect_register(ADDR_CTRL, 32'h3, 32'h3);
    apb_write(ADDR_CTRL, 32'h1);
    expect_register(ADDR_CTRL, 32'h3, 32'h1);
    apb_write(ADDR_ID, 32'h0);
    expect_register(ADDR_ID, 32'hffff_ffff, ID_VALUE);
    apb_write(ADDR_STATUS, 32'hffff_ffff);
    expect_register(ADDR_STATUS, 32'h0000_0f07, 32'h0000_0003);
    unmapped = '{12'h00c, 12'h010, 12'h100, 12'h800, 12'hffc};
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, 1'b1);
      if (data !== '0) begin
        scoreboard.error($sformatf("unmapped %03h reads %08h", unmapped[i], data));
      end
      apb_write(unmapped[i], 32'hffff_ffff, 1'b1);
    end
    expect_register(ADDR_CTRL, 32'h3, 32'h1);

    // error bits: codes 0 to 2 leave them clear
    ctx = test_ctx();
    va = 57'(rand64());
    fill(2'd0, ctx, va, 36'(rand64()), 4'h1);
    fill(2'd1, ctx, va, 36'(rand64()), 4'h2);
    fill(2'd2, ctx, va, 36'(rand64()), 4'h3);
    invalidate(range_inv(ctx, va, 4));
    invalidate(scope_inv(ctx, 2'd1));
    invalidate(scope_inv(ctx, 2'd2));
    wait_quiet();
    expect_error_bits($realtime, 2'b00, "codes 0 to 2");

    // each reserved code sets its own bit, seen by a read five pclk cycles after the transfer
    send_reserved(1'b1, 1'b0);
    expect_error_bits(reserved_last_ns[ERR_FILL], 2'b01, "a fill of size 3");
    send_reserved(1'b0, 1'b1);
    expect_error_bits(reserved_last_ns[ERR_INV], 2'b11, "an invalidation of scope 3");
    fill(2'd0, ctx, va, 36'(rand64()), 4'h1);
    invalidate(scope_inv(ctx, 2'd2));
    wait_quiet();
    expect_error_bits($realtime, 2'b11, "sticky error bits");

    // ERR_CLR clears both and holds them clear; codes sent meanwhile are lost
    apb_write(ADDR_CTRL, 32'h3);
    expect_error_bits(ctrl_written_ns + (CTRL_CYCLES + 1) * period_ns, 2'b00, "ERR_CLR set");
    expect_register(ADDR_STATUS, 32'h0000_0f00, 32'h0);
    strict_order = 0;
    send_reserved(1'b1, 1'b1);
    expect_error_bits(last_reserved_ns(), 2'b00, "codes while ERR_CLR is set");
    apb_write(ADDR_CTRL, 32'h1);
    expect_error_bits(ctrl_written_ns + (CTRL_CYCLES + 1) * period_ns, 2'b00, "ERR_CLR cleared");

    // both codes at one edge set both bits
    wait_quiet();
    send_reserved(1'b1, 1'b1);
    if (reserved_last_ns[ERR_FILL] != reserved_last_ns[ERR_INV]) begin
      scoreboard.error("the reserved fill and invalidation were meant to meet at one edge");
    end
    expect_error_bits(last_reserved_ns(), 2'b11, "both codes at one edge");

    // codes from three cycles before to seven after the writes that clear and set ERR_CLR
    for (int step = 0; step < 21; step++) begin
      err_window_trial(1'b1, (step - 6) * 0.5 * period_ns + 0.1 * (step % 3), step % 3 != 1, step % 3 != 0);
      err_window_trial(1'b0, (step - 6) * 0.5 * period_ns + 0.1 * (step % 3), step % 3 != 0, step % 3 != 2);
    end
    // an invalidation taken while ERR_CLR is set and still waiting behind 1 GB fills when the clear lands
    for (int step = 0; step < 8; step++) begin
      err_window_trial(1'b1, -(36 - 4 * step) * period_ns, 1'b0, 1'b1, 3);
    end
    $display("- %0d of the trials placed codes within four cycles after the write that clears ERR_CLR", window_trials);
    if (window_trials < 4) begin
      scoreboard.error($sformatf("only %0d trials placed codes in the ERR_CLR window", window_trials));
    end
    wait_quiet();
    strict_order = 1;

    // lookups still work
    make_universe();
    strict_order = 0;
    miss_mode = MISS_RANDOM;
    look_mode = LOOK_RANDOM;
    look_percent = 50;
    fill_mode = FILL_RANDOM;
    fill_percent = 50;
    wait_cycles(400);
    stop_traffic();
    miss_mode = MISS_READY;
    wait_quiet();

    // test mode with the banks off: pwr_off_req falls and stays low while scan shifts
    power_down();
    engine_on = 0;
    test_mode = 1'b1;
    #3;
    if (pwr_off_req !== 1'b0) begin
      scoreboard.error("pwr_off_req did not fall in test mode");
    end
    for (int i = 0; i < 300; i++) begin
      @(negedge clk);
      scan_en = chance(50);
      scan_in = {4'(rand32()), rand32()};
    end
    scan_en = 1'b0;
    scan_in = '0;
    @(negedge clk);
    test_mode = 1'b0;

    // the scan left state behind: start again and check lookups
    for (int p = 0; p < 4; p++) begin
      look_queue[p].delete();
      look_offer[p] = 0;
      req_valid[p] = 1'b0;
    end
    op_queue.delete();
    fill_offer = 0;
    fill_valid = 1'b0;
    inv_offer = 0;
    inv_valid = 1'b0;
    #1;
    both_resets_pulse();
    engine_on = 1;
    wait_banks_on();
    bank_fills_paused = 0;
    look_mode = LOOK_RANDOM;
    fill_mode = FILL_RANDOM;
    wait_cycles(500);
  endtask

  // STATUS read in traffic, with ERR_CLR set over a stretch of reads and an invalidation of scope 3 now and then
  task automatic watch_status(input int cycles);
    bit [31:0] status;
    longint stop;
    int turn;
    stop = cycle + longint'(cycles);
    turn = 0;
    while (cycle < stop) begin
      wait_cycles(30 + 17 * (turn % 7));
      case (turn % 12)
        2: apb_write(ADDR_CTRL, 32'h3);
        5: apb_write(ADDR_CTRL, 32'h1);
        8: queue_reserved(1'b0, 1'b1);
        default: ;
      endcase
      read_status(status);
      turn++;
    end
    if (ctrl_clr != 0) begin
      apb_write(ADDR_CTRL, 32'h1);
    end
  endtask

  task automatic run_random(input bit with_power);
    start_block();
    make_universe();
    strict_order = 0;
    miss_mode = MISS_RANDOM;
    look_mode = LOOK_RANDOM;
    look_percent = 70;
    fill_mode = FILL_RANDOM;
    fill_percent = 60;
    inv_per_mille = 10;
    watch_status(2500);
    if (with_power) begin
      power_down();
      wait_cycles(200);
      power_up();
    end
    watch_status(2500);
  endtask

  // ---------------------------------------------------------------------------
  // Main

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    end
    forever begin
      #(period_ns - clk_high_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
    end
  end

  initial begin
    #(watchdog_ns * 1.0);
    scoreboard.error($sformatf("watchdog: run %s still going at %0d ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("power=%d", power_cycle));
    random_state = random_state ^ (32'(seed) * 32'h9e37_79b9);
    void'(rand32());
    scoreboard = new();
    engine_on = 1;
    check_hash();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "fills": run_fills();
      "invalidations": run_invalidations();
      "power": run_power();
      "rail_loss": run_rail_loss();
      "resets": run_resets();
      "miss_backpressure": run_miss_backpressure();
      "stream": run_stream();
      "apb_test": run_apb_test();
      "random": run_random(power_cycle != 0);
      default: scoreboard.error($sformatf("no run named %s", test_name));
    endcase

    // drain and judge
    stop_traffic();
    miss_mode = MISS_READY;
    scoreboard.latency_limit = 0;
    wait_quiet();
    scoreboard.final_check();
    err_summary();
    scoreboard.summary();
    if (scoreboard.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", scoreboard.errors);
    end
    $finish;
  end

endmodule
