`timescale 1ns / 1ps

// Unit testbench of the bank partition, checked against a model of its sets
module atc_bank_tb;
  import atc_pkg::*;

  // Clock and reset
  real  period_ns = 0.941;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Device under test
  logic [3:0]      lk_valid = '0;
  logic [15:0]     lk_slot = '0;
  logic [63:0]     lk_ctx = '0;
  logic [163:0]    lk_va = '0;
  logic [31:0]     lk_set64 = '0;
  logic [23:0]     lk_set2m = '0;
  logic [3:0]      lk_pop;
  logic            res_valid;
  logic [1:0]      res_port;
  logic [3:0]      res_slot;
  logic            res_hit;
  logic [35:0]     res_pa;
  logic [3:0]      res_perm;
  logic            res_credit = 1'b0;
  logic            op_valid = 1'b0;
  logic [2:0]      op_kind = '0;
  logic [15:0]     op_ctx = '0;
  logic [40:0]     op_va = '0;
  logic [35:0]     op_pa = '0;
  logic [3:0]      op_perm = '0;
  logic [20:0]     op_pages = '0;
  logic            op_pop;
  logic            inv_fin;
  logic            init_done;
  logic [3:0]      scan_out;

  atc_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'b0000),
    .scan_out(scan_out),
    .lk_valid(lk_valid),
    .lk_slot(lk_slot),
    .lk_ctx(lk_ctx),
    .lk_va(lk_va),
    .lk_set64(lk_set64),
    .lk_set2m(lk_set2m),
    .lk_pop(lk_pop),
    .res_valid(res_valid),
    .res_port(res_port),
    .res_slot(res_slot),
    .res_hit(res_hit),
    .res_pa(res_pa),
    .res_perm(res_perm),
    .res_credit(res_credit),
    .op_valid(op_valid),
    .op_kind(op_kind),
    .op_ctx(op_ctx),
    .op_va(op_va),
    .op_pa(op_pa),
    .op_perm(op_perm),
    .op_pages(op_pages),
    .op_pop(op_pop),
    .inv_fin(inv_fin),
    .init_done(init_done)
  );

  task automatic fail(string message);
    errors++;
    $error("%s", message);
  endtask

  // Reference model of the sets
  typedef struct packed {
    logic        hit;
    logic [35:0] pa;
    logic [3:0]  perm;
  } result_t;

  class bank_model;
    region_entry_t region [REGION_SETS][2];
    page2m_entry_t page [PAGE2M_SETS][2];
    logic          region_replace [REGION_SETS];
    logic          page_replace [PAGE2M_SETS];

    function void clear();
      for (int s = 0; s < REGION_SETS; s++) begin
        region[s] = '{default: '0};
        region_replace[s] = 1'b0;
      end
      for (int s = 0; s < PAGE2M_SETS; s++) begin
        page[s] = '{default: '0};
        page_replace[s] = 1'b0;
      end
    endfunction

    function int free_or_victim(logic valid0, logic valid1, logic replace);
      if (!valid0) return 0;
      if (!valid1) return 1;
      return int'(replace);
    endfunction

    function void fill_64k(logic [15:0] ctx, logic [40:0] va, logic [35:0] pa, logic [3:0] perm);
      int            set = int'(hash_set64(ctx, va[40:4]));
      int            page_set = int'(hash_set2m(ctx, va[40:5]));
      int            way = -1;
      int            page_way = -1;
      region_entry_t entry;
      page2m_entry_t entry_2m;
      logic [31:0]   half = va[4] ? 32'hffff_0000 : 32'h0000_ffff;

      for (int w = 1; w >= 0; w--) begin
        if (region[set][w].mask != 0 && region[set][w].ctx == ctx && region[set][w].vtag == va[40:4]) begin
          way = w;
        end
      end
      entry = '0;
      entry.ctx = ctx;
      entry.vtag = va[40:4];
      entry.pa_base = pa - 36'(va[3:0]);
      entry.mask = 16'(1) << va[3:0];
      entry.perm = perm;
      if (way < 0) begin
        way = free_or_victim(region[set][0].mask != 0, region[set][1].mask != 0, region_replace[set]);
        region_replace[set] = (way == 0);
        region[set][way] = entry;
      end else if (region[set][way].perm == perm && region[set][way].pa_base + 36'(va[3:0]) == pa) begin
        region[set][way].mask[va[3:0]] = 1'b1;
      end else begin
        region[set][way] = entry;
      end

      // Promotion of a full region
      entry = region[set][way];
      if (entry.mask != 16'hffff || entry.pa_base[4:0] != {va[4], 4'b0000}) return;
      for (int w = 1; w >= 0; w--) begin
        if (page[page_set][w].mask != 0 && page[page_set][w].ctx == ctx && page[page_set][w].vtag == va[40:5]) begin
          page_way = w;
        end
      end
      if (page_way < 0) begin
        page_way = free_or_victim(page[page_set][0].mask != 0, page[page_set][1].mask != 0, page_replace[page_set]);
        page_replace[page_set] = (page_way == 0);
        entry_2m = '0;
        entry_2m.ctx = ctx;
        entry_2m.vtag = va[40:5];
        entry_2m.pa_base = entry.pa_base[35:5];
        entry_2m.perm = entry.perm;
        entry_2m.mask = half;
        page[page_set][page_way] = entry_2m;
        region[set][way] = '0;
      end else if (page[page_set][page_way].pa_base == entry.pa_base[35:5] && page[page_set][page_way].perm == entry.perm) begin
        page[page_set][page_way].mask |= half;
        region[set][way] = '0;
      end
    endfunction

    function void fill_2m(logic [15:0] ctx, logic [40:0] va, logic [35:0] pa, logic [3:0] perm);
      int            set = int'(hash_set2m(ctx, va[40:5]));
      int            way = -1;
      page2m_entry_t entry_2m;

      for (int w = 1; w >= 0; w--) begin
        if (page[set][w].mask != 0 && page[set][w].ctx == ctx && page[set][w].vtag == va[40:5]) begin
          way = w;
        end
      end
      entry_2m = '0;
      entry_2m.ctx = ctx;
      entry_2m.vtag = va[40:5];
      entry_2m.pa_base = pa[35:5];
      entry_2m.perm = perm;
      entry_2m.mask = 32'hffff_ffff;
      if (way < 0) begin
        way = free_or_victim(page[set][0].mask != 0, page[set][1].mask != 0, page_replace[set]);
        page_replace[set] = (way == 0);
      end
      page[set][way] = entry_2m;
    endfunction

    // Scope 0 range, 1 context, 2 everything
    function logic removes(int scope, logic [15:0] ctx, logic [40:0] va, logic [20:0] pages,
                           logic [15:0] entry_ctx, logic [40:0] number);
      logic [40:0] offset = number - va;
      if (scope == 2) return 1'b1;
      if (entry_ctx != ctx) return 1'b0;
      return scope == 1 || offset < 41'(pages);
    endfunction

    function void invalidate(int scope, logic [15:0] ctx, logic [40:0] va, logic [20:0] pages);
      for (int s = 0; s < REGION_SETS; s++) begin
        for (int w = 0; w < 2; w++) begin
          for (int k = 0; k < 16; k++) begin
            if (removes(scope, ctx, va, pages, region[s][w].ctx, {region[s][w].vtag, 4'(k)})) begin
              region[s][w].mask[k] = 1'b0;
            end
          end
          if (region[s][w].mask == 0) region[s][w] = '0;
        end
      end
      for (int s = 0; s < PAGE2M_SETS; s++) begin
        for (int w = 0; w < 2; w++) begin
          for (int c = 0; c < 32; c++) begin
            if (removes(scope, ctx, va, pages, page[s][w].ctx, {page[s][w].vtag, 5'(c)})) begin
              page[s][w].mask[c] = 1'b0;
            end
          end
          if (page[s][w].mask == 0) page[s][w] = '0;
        end
      end
    endfunction

    function result_t lookup(logic [15:0] ctx, logic [40:0] va);
      int            set = int'(hash_set64(ctx, va[40:4]));
      int            page_set = int'(hash_set2m(ctx, va[40:5]));
      region_entry_t entry;
      page2m_entry_t entry_2m;
      for (int w = 0; w < 2; w++) begin
        entry = region[set][w];
        if (entry.mask[va[3:0]] && entry.ctx == ctx && entry.vtag == va[40:4]) begin
          return '{hit: 1'b1, pa: entry.pa_base + 36'(va[3:0]), perm: entry.perm};
        end
      end
      for (int w = 0; w < 2; w++) begin
        entry_2m = page[page_set][w];
        if (entry_2m.mask[va[4:0]] && entry_2m.ctx == ctx && entry_2m.vtag == va[40:5]) begin
          return '{hit: 1'b1, pa: {entry_2m.pa_base, va[4:0]}, perm: entry_2m.perm};
        end
      end
      return '{hit: 1'b0, pa: '0, perm: '0};
    endfunction

  endclass

  bank_model model = new();

  // Traffic bookkeeping, where a stable lookup reads sets that no operation changes
  typedef struct {
    logic [15:0] ctx;
    logic [40:0] va;
    logic        stable;
  } lookup_t;

  typedef struct {
    logic [2:0]  kind;
    logic [15:0] ctx;
    logic [40:0] va;
    logic [35:0] pa;
    logic [3:0]  perm;
    logic [20:0] pages;
  } operation_t;

  lookup_t    lookup_queue [4][$];
  operation_t op_queue [$];
  int         queue_credits [4];
  int         op_credits;
  logic       slot_busy [4][16];
  logic       slot_stable [4][16];
  result_t    slot_expect [4][16];
  int         slot_sent [4][16];
  int         unstable_lookups;
  int         lookups_sent;
  int         results_seen;
  int         hits_seen;
  int         credits_owed;
  int         result_credits;
  int         invalidations_sent;
  int         invalidations_done;
  int         min_latency;
  int         result_run;
  int         longest_run;
  int         reset_age = 0;
  int         since_release;
  int         clear_cycles;
  int         op_sent_cycle;
  int         op_turnaround;
  logic       init_seen = 1'b0;
  logic       hold_credits = 1'b0;
  logic       in_reset = 1'b1;
  logic       flood = 1'b0;
  logic [40:0] flood_va [4];
  logic [15:0] flood_ctx;

  function automatic void clear_traffic();
    for (int p = 0; p < 4; p++) begin
      lookup_queue[p].delete();
      queue_credits[p] = BANK_QUEUE_DEPTH;
      for (int s = 0; s < 16; s++) begin
        slot_busy[p][s] = 1'b0;
      end
    end
    op_queue.delete();
    unstable_lookups = 0;
    op_credits = OP_FIFO_DEPTH;
    credits_owed = 0;
    result_credits = RESULT_BUF_DEPTH;
    invalidations_sent = 0;
    invalidations_done = 0;
    model.clear();
  endfunction

  function automatic int free_slot(int port);
    for (int s = 0; s < 16; s++) begin
      if (!slot_busy[port][s]) return s;
    end
    return -1;
  endfunction

  // Monitor and drivers, one block so that every edge sees one order
  int         slot;
  lookup_t    request;
  operation_t operation;

  always @(posedge clk) begin
    lk_valid <= '0;
    op_valid <= 1'b0;
    res_credit <= 1'b0;
    reset_age = rst_n ? 0 : reset_age + 1;
    since_release = rst_n ? since_release + 1 : 0;

    if (in_reset) begin
      // The bank registers its reset, so outputs settle two edges in
      if (reset_age > 2 && (res_valid || lk_pop != 0 || op_pop || inv_fin || init_done)) begin
        fail("bank output active in reset");
      end
    end else begin
      // Results
      if (!res_valid && (res_port != 0 || res_slot != 0 || res_hit || res_pa != 0 || res_perm != 0)) begin
        fail("result fields not zero without res_valid");
      end
      if (res_valid) begin
        if (!slot_busy[res_port][res_slot]) begin
          fail($sformatf("result for idle slot %0d of port %0d", res_slot, res_port));
        end else if ({res_hit, res_pa, res_perm} != slot_expect[res_port][res_slot]) begin
          fail($sformatf("port %0d slot %0d: got hit %0b pa %h perm %h, expected %p", res_port, res_slot,
                         res_hit, res_pa, res_perm, slot_expect[res_port][res_slot]));
        end
        if (!res_hit && (res_pa != 0 || res_perm != 0)) begin
          fail("miss with a non-zero address");
        end
        if (cycle - slot_sent[res_port][res_slot] < min_latency) begin
          min_latency = cycle - slot_sent[res_port][res_slot];
        end
        slot_busy[res_port][res_slot] = 1'b0;
        unstable_lookups -= int'(!slot_stable[res_port][res_slot]);
        results_seen++;
        hits_seen += int'(res_hit);
        credits_owed++;
        result_credits--;
        if (result_credits < 0) begin
          fail("result without a credit");
        end
        result_run++;
        if (result_run > longest_run) longest_run = result_run;
      end else begin
        result_run = 0;
      end
      if (!hold_credits && credits_owed > 0) begin
        res_credit <= 1'b1;
        credits_owed--;
        result_credits++;
      end

      // Credits and completions
      for (int p = 0; p < 4; p++) begin
        if (lk_pop[p]) queue_credits[p]++;
        if (queue_credits[p] > BANK_QUEUE_DEPTH) fail("lk_pop without a lookup");
      end
      if (op_pop) op_credits++;
      if (op_credits > OP_FIFO_DEPTH) fail("op_pop without an operation");
      if (inv_fin) begin
        invalidations_done++;
        op_turnaround = cycle - op_sent_cycle;
      end
      if (invalidations_done > invalidations_sent) fail("inv_fin without an invalidation");
      if (init_done && !init_seen) begin
        init_seen = 1'b1;
        clear_cycles = since_release;
      end
      if (init_seen && !init_done) fail("init_done fell");

      // Lookups
      for (int p = 0; p < 4; p++) begin
        slot = free_slot(p);
        if (flood && lookup_queue[p].size() == 0) begin
          lookup_queue[p].push_back('{flood_ctx, flood_va[p] + 41'($urandom_range(0, 15)), 1'b1});
        end
        if (lookup_queue[p].size() > 0 && queue_credits[p] > 0 && slot >= 0) begin
          request = lookup_queue[p].pop_front();
          slot_busy[p][slot] = 1'b1;
          slot_stable[p][slot] = request.stable;
          slot_expect[p][slot] = model.lookup(request.ctx, request.va);
          slot_sent[p][slot] = cycle;
          queue_credits[p]--;
          lookups_sent++;
          lk_valid[p] <= 1'b1;
          lk_slot[4*p +: 4] <= 4'(slot);
          lk_ctx[16*p +: 16] <= request.ctx;
          lk_va[41*p +: 41] <= request.va;
          lk_set64[8*p +: 8] <= hash_set64(request.ctx, request.va[40:4]);
          lk_set2m[6*p +: 6] <= hash_set2m(request.ctx, request.va[40:5]);
        end
      end

      // Operations, applied to the model as they are sent, after every
      // lookup whose result they could change
      if (op_queue.size() > 0 && op_credits > 0 && unstable_lookups == 0) begin
        operation = op_queue.pop_front();
        op_credits--;
        op_sent_cycle = cycle;
        op_valid <= 1'b1;
        op_kind <= operation.kind;
        op_ctx <= operation.ctx;
        op_va <= operation.va;
        op_pa <= operation.pa;
        op_perm <= operation.perm;
        op_pages <= operation.pages;
        case (operation.kind)
          OP_FILL_64K: model.fill_64k(operation.ctx, operation.va, operation.pa, operation.perm);
          OP_FILL_2M: model.fill_2m(operation.ctx, operation.va, operation.pa, operation.perm);
          OP_INV_LOCAL, OP_INV_RANGE: model.invalidate(0, operation.ctx, operation.va, operation.pages);
          OP_INV_CONTEXT: model.invalidate(1, operation.ctx, operation.va, operation.pages);
          default: model.invalidate(2, operation.ctx, operation.va, operation.pages);
        endcase
        if (operation.kind >= OP_INV_LOCAL) invalidations_sent++;
      end
    end
  end

  // Stimulus tasks
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic fill_64k(logic [15:0] ctx, logic [40:0] va, logic [35:0] pa, logic [3:0] perm);
    op_queue.push_back('{OP_FILL_64K, ctx, va, pa, perm, 21'd0});
  endtask

  task automatic fill_2m(logic [15:0] ctx, logic [40:0] va, logic [35:0] pa, logic [3:0] perm);
    op_queue.push_back('{OP_FILL_2M, ctx, va, pa, perm, 21'd0});
  endtask

  // The kind follows the range as the sequencer would choose it
  task automatic invalidate_range(logic [15:0] ctx, logic [40:0] va, logic [20:0] pages);
    logic local_range = 22'(va[4:0]) + 22'(pages) <= 22'd32;
    op_queue.push_back('{local_range ? OP_INV_LOCAL : OP_INV_RANGE, ctx, va, 36'd0, 4'd0, pages});
  endtask

  task automatic invalidate_context(logic [15:0] ctx);
    op_queue.push_back('{OP_INV_CONTEXT, ctx, 41'd0, 36'd0, 4'd0, 21'd0});
  endtask

  // An empty invalidation finishes only after every earlier operation
  task automatic barrier();
    op_queue.push_back('{OP_INV_LOCAL, 16'd0, 41'd0, 36'd0, 4'd0, 21'd0});
    wait (op_queue.size() == 0);
    wait (invalidations_done == invalidations_sent);
    @(posedge clk);
  endtask

  task automatic lookup(int port, logic [15:0] ctx, logic [40:0] va);
    lookup_queue[port].push_back('{ctx, va, 1'b0});
    unstable_lookups++;
  endtask

  task automatic drain();
    bit busy;
    do begin
      @(posedge clk);
      busy = 0;
      for (int p = 0; p < 4; p++) begin
        busy |= lookup_queue[p].size() != 0;
        for (int s = 0; s < 16; s++) busy |= slot_busy[p][s];
      end
    end while (busy);
  endtask

  // A hand-written expectation checks the model, and the lookup checks the bank
  task automatic expect_translation(logic [15:0] ctx, logic [40:0] va, logic hit, logic [35:0] pa, logic [3:0] perm);
    result_t expected = '{hit: hit, pa: hit ? pa : 36'd0, perm: hit ? perm : 4'd0};
    if (model.lookup(ctx, va) != expected) begin
      fail($sformatf("model disagrees at ctx %h va %h: %p", ctx, va, model.lookup(ctx, va)));
    end
    lookup($urandom_range(0, 3), ctx, va);
  endtask

  task automatic apply_reset();
    in_reset = 1'b1;
    flood = 1'b0;
    rst_n <= 1'b0;
    wait_cycles(16);
    init_seen = 1'b0;
    clear_traffic();
    rst_n <= 1'b1;
    @(posedge clk);
    in_reset = 1'b0;
  endtask

  task automatic wait_init();
    wait (init_seen);
    // One edge for the bank's reset register and one for the monitor
    if (clear_cycles - 2 != 320) fail($sformatf("clear took %0d cycles", clear_cycles - 2));
  endtask

  // Addresses: VA[56:16] as 41 bits, with VA[47:30] zero so that the set is
  // chosen by the context and VA[29], VA[20]
  function automatic logic [40:0] page_va(logic [8:0] high, logic [8:0] page2m, logic [4:0] chunk);
    return {high, 18'd0, page2m, chunk};
  endfunction

  // Directed cases
  localparam logic [15:0] CTX_A = 16'h8001;
  localparam logic [15:0] CTX_B = 16'h0048;
  localparam logic [15:0] CTX_C = 16'h0250;
  localparam logic [15:0] CTX_D = 16'h0070;

  task automatic test_clear_and_latency();
    for (int i = 0; i < 64; i++) begin
      lookup(i % 4, 16'($urandom()), 41'({$urandom(), $urandom()}));
    end
    drain();
    if (hits_seen != 0) fail("hit after the clear");
    min_latency = 1000;
    for (int i = 0; i < 64; i++) begin
      lookup(0, CTX_A, page_va(9'd1, 9'd2, 5'(i)));
    end
    drain();
    $display("lookup latency %0d cycles, longest result run %0d", min_latency - 2, longest_run);
    if (min_latency != 5) fail($sformatf("lookup latency %0d", min_latency - 2));
    if (longest_run < 64) fail($sformatf("one port streamed only %0d results in a row", longest_run));
  endtask

  task automatic test_fills();
    logic [40:0] region;
    logic [35:0] pa;

    // Extend, then replace on other permissions and on a broken run
    region = page_va(9'd3, 9'd5, 5'd0);
    fill_64k(CTX_A, region + 3, 36'h1_2345_6703, 4'h5);
    fill_64k(CTX_A, region + 4, 36'h1_2345_6704, 4'h5);
    barrier();
    expect_translation(CTX_A, region + 3, 1, 36'h1_2345_6703, 4'h5);
    expect_translation(CTX_A, region + 4, 1, 36'h1_2345_6704, 4'h5);
    expect_translation(CTX_A, region + 5, 0, 0, 0);
    expect_translation(CTX_B, region + 3, 0, 0, 0);
    fill_64k(CTX_A, region + 4, 36'h1_2345_6704, 4'h6);
    barrier();
    expect_translation(CTX_A, region + 3, 0, 0, 0);
    expect_translation(CTX_A, region + 4, 1, 36'h1_2345_6704, 4'h6);
    fill_64k(CTX_A, region + 5, 36'h1_2345_6709, 4'h6);
    barrier();
    expect_translation(CTX_A, region + 4, 0, 0, 0);
    expect_translation(CTX_A, region + 5, 1, 36'h1_2345_6709, 4'h6);
    drain();

    // Promotion of an aligned upper half, seen after page 0 is replaced
    region = page_va(9'd4, 9'd7, 5'd16);
    pa = 36'h2_0000_0010;
    for (int k = 15; k >= 0; k--) fill_64k(CTX_A, region + 41'(k), pa + 36'(k), 4'h3);
    fill_64k(CTX_A, region, 36'h9_9999_9990, 4'h2);
    barrier();
    expect_translation(CTX_A, region + 7, 1, pa + 7, 4'h3);
    expect_translation(CTX_A, region, 1, 36'h9_9999_9990, 4'h2);
    expect_translation(CTX_A, region - 16, 0, 0, 0);

    // The lower half joins the same 2 MB entry
    for (int k = 0; k < 16; k++) fill_64k(CTX_A, region - 16 + 41'(k), pa - 16 + 36'(k), 4'h3);
    barrier();
    expect_translation(CTX_A, region - 9, 1, pa - 9, 4'h3);

    // A misaligned full region stays a region
    region = page_va(9'd5, 9'd7, 5'd0);
    for (int k = 0; k < 16; k++) fill_64k(CTX_A, region + 41'(k), 36'h3_0000_0001 + 36'(k), 4'h3);
    fill_64k(CTX_A, region, 36'h7_0000_0000, 4'h3);
    barrier();
    expect_translation(CTX_A, region + 7, 0, 0, 0);

    // A 2 MB entry of another address blocks promotion, and a region wins over it
    region = page_va(9'd6, 9'd8, 5'd0);
    fill_2m(CTX_A, region, 36'h4_0000_0000, 4'h1);
    for (int k = 0; k < 16; k++) fill_64k(CTX_A, region + 41'(k), 36'h5_0000_0000 + 36'(k), 4'h3);
    barrier();
    expect_translation(CTX_A, region + 6, 1, 36'h5_0000_0006, 4'h3);
    expect_translation(CTX_A, region + 20, 1, 36'h4_0000_0014, 4'h1);
    fill_64k(CTX_A, region, 36'h6_0000_0000, 4'h2);
    barrier();
    expect_translation(CTX_A, region + 6, 1, 36'h4_0000_0006, 4'h1);
    expect_translation(CTX_A, region, 1, 36'h6_0000_0000, 4'h2);

    // 2 MB fill ignores the low PA bits and replaces on another PA
    fill_2m(CTX_C, page_va(9'd7, 9'd1, 5'd9), 36'h8_0000_003f, 4'h7);
    barrier();
    expect_translation(CTX_C, page_va(9'd7, 9'd1, 5'd17), 1, 36'h8_0000_0031, 4'h7);
    fill_2m(CTX_C, page_va(9'd7, 9'd1, 5'd0), 36'h8_0000_0040, 4'h7);
    barrier();
    expect_translation(CTX_C, page_va(9'd7, 9'd1, 5'd17), 1, 36'h8_0000_0051, 4'h7);

    // Replacement in one region set and in one 2 MB set
    for (int i = 0; i < 4; i++) fill_64k(CTX_B, page_va(9'(i), 9'd3, 5'd1), 36'(i * 16 + 1), 4'h1);
    for (int i = 0; i < 3; i++) fill_2m(CTX_B, page_va(9'(i), 9'd6, 5'd0), 36'(i * 32 + 64), 4'h1);
    barrier();
    expect_translation(CTX_B, page_va(9'd0, 9'd3, 5'd1), 0, 0, 0);
    expect_translation(CTX_B, page_va(9'd1, 9'd3, 5'd1), 0, 0, 0);
    expect_translation(CTX_B, page_va(9'd2, 9'd3, 5'd1), 1, 36'd33, 4'h1);
    expect_translation(CTX_B, page_va(9'd3, 9'd3, 5'd1), 1, 36'd49, 4'h1);
    expect_translation(CTX_B, page_va(9'd0, 9'd6, 5'd3), 0, 0, 0);
    expect_translation(CTX_B, page_va(9'd2, 9'd6, 5'd3), 1, 36'd131, 4'h1);
    drain();

    // The third promotion evicts the first, whose mask is the same half
    for (int i = 0; i < 3; i++) begin
      for (int k = 0; k < 16; k++) fill_64k(CTX_B, page_va(9'(i), 9'd7, 5'(k)), 36'(i * 64 + 512 + k), 4'h1);
    end
    barrier();
    expect_translation(CTX_B, page_va(9'd0, 9'd7, 5'd3), 0, 0, 0);
    expect_translation(CTX_B, page_va(9'd1, 9'd7, 5'd3), 1, 36'd579, 4'h1);
    expect_translation(CTX_B, page_va(9'd2, 9'd7, 5'd3), 1, 36'd643, 4'h1);
    drain();
  endtask

  task automatic test_invalidations();
    logic [40:0] region = page_va(9'd8, 9'd9, 5'd0);

    // Split a region inside one half, and across both halves and a 2 MB entry
    for (int k = 0; k < 32; k++) fill_64k(CTX_B, region + 41'(k), 36'h0_1000_0001 + 36'(k), 4'h4);
    fill_2m(CTX_B, region + 64, 36'h0_2000_0000, 4'h4);
    barrier();
    invalidate_range(CTX_B, region + 5, 21'd5);
    invalidate_range(CTX_B, region + 15, 21'd2);
    invalidate_range(CTX_B, region + 64 + 14, 21'd4);
    barrier();
    expect_translation(CTX_B, region + 4, 1, 36'h0_1000_0005, 4'h4);
    expect_translation(CTX_B, region + 5, 0, 0, 0);
    expect_translation(CTX_B, region + 9, 0, 0, 0);
    expect_translation(CTX_B, region + 10, 1, 36'h0_1000_000b, 4'h4);
    expect_translation(CTX_B, region + 14, 1, 36'h0_1000_000f, 4'h4);
    expect_translation(CTX_B, region + 15, 0, 0, 0);
    expect_translation(CTX_B, region + 16, 0, 0, 0);
    expect_translation(CTX_B, region + 17, 1, 36'h0_1000_0012, 4'h4);
    expect_translation(CTX_B, region + 64 + 13, 1, 36'h0_2000_000d, 4'h4);
    expect_translation(CTX_B, region + 64 + 16, 0, 0, 0);
    expect_translation(CTX_B, region + 64 + 18, 1, 36'h0_2000_0012, 4'h4);
    drain();

    // A range across many sets leaves another context alone
    fill_64k(CTX_C, region + 7, 36'h55, 4'h1);
    invalidate_range(CTX_B, region, 21'd100);
    barrier();
    expect_translation(CTX_B, region + 4, 0, 0, 0);
    expect_translation(CTX_B, region + 64 + 20, 0, 0, 0);
    expect_translation(CTX_C, region + 7, 1, 36'h55, 4'h1);

    // A range that wraps at the top of the address space
    fill_64k(CTX_B, '1, 36'h77, 4'h2);
    fill_64k(CTX_B, '1 - 41'd5, 36'h72, 4'h2);
    fill_64k(CTX_B, 41'd2, 36'h82, 4'h2);
    fill_64k(CTX_B, 41'd3, 36'h83, 4'h2);
    invalidate_range(CTX_B, '1 - 41'd2, 21'd6);
    barrier();
    expect_translation(CTX_B, '1, 0, 0, 0);
    expect_translation(CTX_B, '1 - 41'd5, 1, 36'h72, 4'h2);
    expect_translation(CTX_B, 41'd2, 0, 0, 0);
    expect_translation(CTX_B, 41'd3, 1, 36'h83, 4'h2);
    drain();

    // A set whose way 0 is freed stays occupied by way 1, and a walk right
    // behind a fill sees the set that the fill has just occupied
    fill_64k(CTX_D, page_va(9'd2, 9'd12, 5'd0), 36'h200, 4'h1);
    fill_64k(CTX_D, page_va(9'd3, 9'd12, 5'd0), 36'h300, 4'h1);
    invalidate_range(CTX_D, page_va(9'd2, 9'd12, 5'd0), 21'd1);
    fill_64k(CTX_D, page_va(9'd4, 9'd13, 5'd16), 36'h400, 4'h1);
    invalidate_context(CTX_D);
    barrier();
    expect_translation(CTX_D, page_va(9'd3, 9'd12, 5'd0), 0, 0, 0);
    expect_translation(CTX_D, page_va(9'd4, 9'd13, 5'd16), 0, 0, 0);

    // Context, then everything
    fill_2m(CTX_B, page_va(9'd9, 9'd2, 5'd0), 36'h100, 4'h1);
    invalidate_context(CTX_B);
    barrier();
    expect_translation(CTX_B, 41'd3, 0, 0, 0);
    expect_translation(CTX_B, page_va(9'd9, 9'd2, 5'd4), 0, 0, 0);
    expect_translation(CTX_C, region + 7, 1, 36'h55, 4'h1);
    expect_translation(CTX_A, page_va(9'd4, 9'd7, 5'd20), 1, 36'h2_0000_0014, 4'h3);
    op_queue.push_back('{OP_INV_ALL, 16'd0, 41'd0, 36'd0, 4'd0, 21'd0});
    barrier();
    expect_translation(CTX_C, region + 7, 0, 0, 0);
    expect_translation(CTX_A, page_va(9'd4, 9'd7, 5'd20), 0, 0, 0);
    drain();
  endtask

  // Lookups to context A run all the time and are always checked, while the
  // engine changes only sets of contexts B and C.
  task automatic setup_flood();
    for (int i = 0; i < 8; i++) fill_64k(CTX_A, page_va(9'd1, 9'd2, 5'd0) + 41'(i), 36'h40 + 36'(i), 4'h9);
    fill_2m(CTX_A, page_va(9'd1, 9'h101, 5'd0), 36'h3000, 4'ha);
    barrier();
    flood_ctx = CTX_A;
    flood_va[0] = page_va(9'd1, 9'd2, 5'd0);
    flood_va[1] = page_va(9'd1, 9'h101, 5'd0);
    flood_va[2] = page_va(9'd1, 9'h101, 5'd16);
    flood_va[3] = page_va(9'd2, 9'd2, 5'd0);
  endtask

  task automatic test_random(int rounds);
    logic [15:0] ctx;
    logic [40:0] va;
    int          choice;

    for (int round = 0; round < rounds; round++) begin
      flood = round[0];
      for (int n = 0; n < 12; n++) begin
        ctx = $urandom_range(0, 1) != 0 ? CTX_B : CTX_C;
        va = page_va(9'($urandom_range(0, 2)), 9'($urandom_range(0, 3) * 137), 5'($urandom()));
        choice = $urandom_range(0, 99);
        if (choice < 45) begin
          fill_64k(ctx, va, {4'($urandom_range(0, 1)), va[31:0]} ^ ($urandom_range(0, 7) == 0 ? 36'h10 : 36'h0),
                   $urandom_range(0, 5) == 0 ? 4'h1 : 4'h2);
        end else if (choice < 55) begin
          for (int k = 0; k < 16; k++) begin
            fill_64k(ctx, {va[40:4], 4'(k)}, {4'd1, va[31:4], 4'(k)} + ($urandom_range(0, 3) == 0 ? 36'h1 : 36'h0), 4'h2);
          end
        end else if (choice < 70) begin
          fill_2m(ctx, va, {4'($urandom_range(0, 1)), va[31:0]}, 4'h2);
        end else if (choice < 90) begin
          invalidate_range(ctx, va, $urandom_range(0, 3) == 0 ? 21'($urandom_range(0, 3000)) : 21'($urandom_range(0, 40)));
        end else if (choice < 97) begin
          invalidate_context(ctx);
        end else begin
          invalidate_range(ctx, va, '1);
        end
      end
      barrier();
      for (int n = 0; n < 24; n++) begin
        lookup(n % 4, $urandom_range(0, 1) != 0 ? CTX_B : CTX_C,
               page_va(9'($urandom_range(0, 2)), 9'($urandom_range(0, 3) * 137), 5'($urandom())));
      end
    end
    flood = 1'b0;
    drain();
  endtask

  // The engine gets the macros 16 cycles after it asks for them under a flood
  task automatic test_engine_wait();
    int idle_time;

    barrier();
    idle_time = op_turnaround;
    flood_ctx = CTX_A;
    flood = 1'b1;
    for (int i = 0; i < 2; i++) begin
      wait_cycles(40);
      barrier();
      $display("engine wait under lookups %0d cycles", op_turnaround - idle_time);
      if (op_turnaround - idle_time != 16) fail($sformatf("engine waited %0d cycles more under lookups", op_turnaround - idle_time));
    end
    flood = 1'b0;
    drain();
  endtask

  // With result credits held the bank stops after RESULT_BUF_DEPTH results
  task automatic test_credits();
    int seen;
    hold_credits = 1'b1;
    seen = results_seen;
    for (int i = 0; i < 20; i++) lookup(i % 4, CTX_A, page_va(9'd1, 9'd2, 5'(i)));
    wait_cycles(60);
    if (results_seen - seen != RESULT_BUF_DEPTH) fail($sformatf("%0d results without credits returned", results_seen - seen));
    hold_credits = 1'b0;
    drain();
    if (results_seen - seen != 20) fail("results lost after credits came back");
  endtask

  // Watchdog
  initial begin
    wait_cycles(200000);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    min_latency = 1000;
    clear_traffic();

    apply_reset();
    wait_init();
    test_clear_and_latency();
    test_fills();
    test_invalidations();
    setup_flood();
    test_engine_wait();
    test_credits();
    test_random(16);

    // Reset in mid-traffic removes every translation
    for (int k = 0; k < 16; k++) fill_64k(CTX_B, page_va(9'd1, 9'd1, 5'(k)), 36'h1000 + 36'(k), 4'h2);
    for (int i = 0; i < 40; i++) lookup(i % 4, CTX_A, page_va(9'd1, 9'd2, 5'(i)));
    wait_cycles(12);
    apply_reset();
    wait_init();
    for (int k = 0; k < 16; k++) expect_translation(CTX_B, page_va(9'd1, 9'd1, 5'(k)), 0, 0, 0);
    expect_translation(CTX_A, page_va(9'd1, 9'd2, 5'd3), 0, 0, 0);
    drain();

    $display("lookups %0d, results %0d, hits %0d, cycles %0d", lookups_sent, results_seen, hits_seen, cycle);
    if (errors == 0 && hits_seen > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
