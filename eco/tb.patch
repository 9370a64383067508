diff --git a/tb/atc_tb.sv b/tb/atc_tb.sv
index 5df8b68..3e79670 100644
--- a/tb/atc_tb.sv
+++ b/tb/atc_tb.sv
@@ -36,6 +36,7 @@ module atc_tb;
   localparam int MISS_READY = 0;
   localparam int MISS_STALL = 1;
   localparam int MISS_RANDOM = 2;
+  localparam int MISS_COUNTED = 3;
 
   localparam bit [15:0] FENCE_CTX = 16'hfe5c;
 
@@ -284,6 +285,7 @@ module atc_tb;
   int inv_per_mille = 0;
   int miss_mode = MISS_READY;
   int miss_stall_left = 0;
+  int miss_credit = 0;
   bit bank_fills_paused = 0;
   int aimed_bank [4] = '{0, 1, 2, 3};
   int fill_banks [4] = '{4, 5, 6, 7};
@@ -543,6 +545,12 @@ module atc_tb;
     case (miss_mode)
       MISS_READY: miss_ready = 1'b1;
       MISS_STALL: miss_ready = 1'b0;
+      MISS_COUNTED: begin
+        miss_ready = miss_credit > 0;
+        if (miss_ready && miss_valid) begin
+          miss_credit--;
+        end
+      end
       default: begin
         if (miss_stall_left > 0) begin
           miss_stall_left--;
@@ -890,6 +898,215 @@ module atc_tb;
     end
   endtask
 
+  // ---------------------------------------------------------------------------
+  // STATUS.FILL_ERR and STATUS.INV_ERR, followed from the ports
+
+  // Each bit is expected clear, set, not known, or either. A bit that may go either way must stay as the first
+  // judged read finds it.
+  localparam int ERR_FILL = 0;
+  localparam int ERR_INV = 1;
+  localparam int ERR_UNKNOWN = 0;
+  localparam int ERR_CLEAR = 1;
+  localparam int ERR_SET = 2;
+  localparam int ERR_EITHER = 3;
+  localparam int CTRL_CYCLES = 4;
+  localparam real STATUS_LAG_NS = 5.0 * PCLK_PERIOD_NS;
+  localparam real NEVER_NS = 1.0e15;
+
+  int err_expect [2] = '{default: ERR_UNKNOWN};
+  int err_before_clr [2] = '{default: ERR_UNKNOWN};
+  real err_settle_ns [2] = '{default: 0.0};
+  real err_either_ns [2] = '{default: -1.0};
+  real err_resolved_ns [2] = '{default: -1.0};
+  bit err_resolved_value [2] = '{default: 0};
+  int err_changes [2] = '{default: 0};
+  longint reserved_transfers [2] = '{default: 0};
+  real reserved_last_ns [2] = '{default: 0.0};
+  longint err_judged [2][2] = '{default: '{default: 0}};
+  longint err_either_seen [2][2] = '{default: '{default: 0}};
+
+  // CTRL.ERR_CLR: 0 clear, 1 set, 2 not known (random start or scan)
+  int ctrl_clr = 2;
+  real ctrl_clr_set_ns = -1.0e15;
+  real ctrl_written_ns = 0.0;
+  int window_trials = 0;
+  real ctrl_clr_open_ns = NEVER_NS;
+  bit ctrl_clr_reset = 0;
+  real status_read_ns = 0.0;
+  int status_read_changes [2] = '{default: 0};
+
+  function automatic void err_change(int index, int expected, real settle_ns);
+    err_expect[index] = expected;
+    err_settle_ns[index] = settle_ns;
+    err_changes[index]++;
+  endfunction
+
+  // A fill of size 3 or an invalidation of scope 3 transferred at this edge
+  function automatic void err_reserved(int index);
+    real now;
+    now = $realtime;
+    reserved_transfers[index]++;
+    reserved_last_ns[index] = now;
+
+    // While ERR_CLR is set, its own clear also covers a set in its first cycles
+    if (ctrl_clr == 2) begin
+      err_change(index, ERR_UNKNOWN, 0.0);
+    end else if (ctrl_clr == 0 && err_expect[index] != ERR_SET) begin
+      if (now >= ctrl_clr_open_ns) begin
+        err_change(index, ERR_SET, now + STATUS_LAG_NS);
+      end else begin
+        err_change(index, ERR_EITHER, now + STATUS_LAG_NS);
+        err_either_ns[index] = now;
+      end
+    end
+  endfunction
+
+  // A CTRL write completed at this pclk edge
+  function automatic void err_ctrl_write(bit err_clr);
+    ctrl_written_ns = $realtime;
+    if (err_clr && ctrl_clr != 1) begin
+      ctrl_clr = 1;
+      ctrl_clr_set_ns = $realtime;
+      for (int i = 0; i < 2; i++) begin
+        err_before_clr[i] = err_expect[i];
+        err_change(i, ERR_CLEAR, $realtime + (CTRL_CYCLES + 1) * period_ns + STATUS_LAG_NS);
+      end
+    end else if (!err_clr && ctrl_clr != 0) begin
+      ctrl_clr = 0;
+      ctrl_clr_open_ns = $realtime + CTRL_CYCLES * period_ns;
+    end
+  endfunction
+
+  // presetn clears ERR_CLR. A set written just before may not have reached the core.
+  function automatic void err_apb_reset();
+    if (ctrl_clr == 0) begin
+      return;
+    end
+    if (ctrl_clr == 1 && $realtime < ctrl_clr_set_ns + CTRL_CYCLES * period_ns) begin
+      for (int i = 0; i < 2; i++) begin
+        if (err_before_clr[i] == ERR_UNKNOWN) begin
+          err_change(i, ERR_UNKNOWN, 0.0);
+        end else if (err_before_clr[i] != ERR_CLEAR) begin
+          err_change(i, ERR_EITHER, NEVER_NS);
+          err_either_ns[i] = -1.0;
+        end
+      end
+    end
+    ctrl_clr = 0;
+    ctrl_clr_reset = 1;
+    ctrl_clr_open_ns = NEVER_NS;
+  endfunction
+
+  function automatic void err_apb_release();
+    if (!ctrl_clr_reset) begin
+      return;
+    end
+    ctrl_clr_reset = 0;
+    ctrl_clr_open_ns = $realtime + CTRL_CYCLES * period_ns;
+    for (int i = 0; i < 2; i++) begin
+      if (err_settle_ns[i] >= NEVER_NS) begin
+        err_change(i, err_expect[i], $realtime + (CTRL_CYCLES + 1) * period_ns + STATUS_LAG_NS);
+      end
+    end
+  endfunction
+
+  function automatic void err_core_reset();
+    for (int i = 0; i < 2; i++) begin
+      err_change(i, ERR_CLEAR, $realtime + period_ns + STATUS_LAG_NS);
+    end
+  endfunction
+
+  // Scan shifts through CTRL and the error bits
+  function automatic void err_scan();
+    ctrl_clr = 2;
+    for (int i = 0; i < 2; i++) begin
+      err_before_clr[i] = ERR_UNKNOWN;
+      err_change(i, ERR_UNKNOWN, 0.0);
+    end
+  endfunction
+
+  // A STATUS read that began after the last change had time to show
+  function automatic void err_judge(bit [1:0] value);
+    string name [2] = '{"FILL_ERR", "INV_ERR"};
+    for (int i = 0; i < 2; i++) begin
+      if (status_read_changes[i] != err_changes[i] || status_read_ns < err_settle_ns[i]) begin
+        continue;
+      end
+      case (err_expect[i])
+        ERR_CLEAR, ERR_SET: begin
+          err_judged[i][value[i]]++;
+          if (value[i] != (err_expect[i] == ERR_SET)) begin
+            scoreboard.error($sformatf("STATUS.%s reads %b at %0.1f ns, expected %b", name[i], value[i], status_read_ns,
+                                       err_expect[i] == ERR_SET));
+          end
+        end
+        ERR_EITHER: begin
+          err_either_seen[i][value[i]]++;
+          err_expect[i] = value[i] ? ERR_SET : ERR_CLEAR;
+
+          // both codes at one edge end alike
+          if (err_either_ns[i] >= 0.0 && err_resolved_ns[1 - i] == err_either_ns[i] &&
+              err_resolved_value[1 - i] != value[i]) begin
+            scoreboard.error($sformatf("reserved codes at %0.1f ns: STATUS.%s is %b and STATUS.%s is %b", err_either_ns[i],
+                                       name[i], value[i], name[1 - i], err_resolved_value[1 - i]));
+          end
+          err_resolved_ns[i] = err_either_ns[i];
+          err_resolved_value[i] = value[i];
+        end
+        default: ;
+      endcase
+    end
+  endfunction
+
+  function automatic void err_summary();
+    $display("- STATUS error bits: reserved fills %0d, invalidations %0d; reads judged clear %0d/%0d, set %0d/%0d",
+             reserved_transfers[ERR_FILL], reserved_transfers[ERR_INV], err_judged[ERR_FILL][0], err_judged[ERR_INV][0],
+             err_judged[ERR_FILL][1], err_judged[ERR_INV][1]);
+    $display("- STATUS error bits in a window: clear %0d/%0d, set %0d/%0d", err_either_seen[ERR_FILL][0],
+             err_either_seen[ERR_INV][0], err_either_seen[ERR_FILL][1], err_either_seen[ERR_INV][1]);
+  endfunction
+
+  always @(posedge clk) begin
+    if (rst_n === 1'b1 && fill_valid && fill_ready === 1'b1 && fill_size == 2'd3) begin
+      err_reserved(ERR_FILL);
+    end
+    if (rst_n === 1'b1 && inv_valid && inv_ready === 1'b1 && inv_scope == 2'd3) begin
+      err_reserved(ERR_INV);
+    end
+  end
+
+  always @(posedge apb_psel) begin
+    status_read_ns = $realtime;
+    status_read_changes = err_changes;
+  end
+
+  always @(posedge pclk) begin
+    if (presetn === 1'b1 && apb_psel && apb_penable && apb_pready === 1'b1) begin
+      if (apb_pwrite && apb_paddr == ADDR_CTRL) begin
+        err_ctrl_write(apb_pwdata[1]);
+      end
+      if (!apb_pwrite && apb_paddr == ADDR_STATUS && !$isunknown(apb_prdata[11:10])) begin
+        err_judge(apb_prdata[11:10]);
+      end
+    end
+  end
+
+  always @(negedge rst_n) begin
+    err_core_reset();
+  end
+
+  always @(negedge presetn) begin
+    err_apb_reset();
+  end
+
+  always @(posedge presetn) begin
+    err_apb_release();
+  end
+
+  always @(posedge test_mode) begin
+    err_scan();
+  end
+
   // ---------------------------------------------------------------------------
   // Power states seen through STATUS
 
@@ -1140,6 +1357,138 @@ module atc_tb;
     wait_quiet();
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Reserved codes and the error bits
+
+  function automatic op_t reserved_fill();
+    op_t op;
+    op = '{kind: OP_FILL, default: 0};
+    op.ctx = test_ctx();
+    op.va = 41'(rand64());
+    op.pa = 36'(rand64());
+    op.perm = 4'(rand32());
+    op.size = 2'd3;
+    return op;
+  endfunction
+
+  function automatic void queue_reserved(bit with_fill, bit with_inv);
+    if (with_fill) begin
+      op_queue.push_back(reserved_fill());
+    end
+    if (with_inv) begin
+      op_queue.push_back(scope_inv(test_ctx(), 2'd3));
+    end
+  endfunction
+
+  // Offers the codes and waits for their transfers. Without strict order both go at one edge.
+  task automatic send_reserved(input bit with_fill, input bit with_inv);
+    longint fills;
+    longint invs;
+    fills = reserved_transfers[ERR_FILL] + longint'(with_fill);
+    invs = reserved_transfers[ERR_INV] + longint'(with_inv);
+    queue_reserved(with_fill, with_inv);
+    while (reserved_transfers[ERR_FILL] < fills || reserved_transfers[ERR_INV] < invs) begin
+      @(posedge clk);
+    end
+  endtask
+
+  // Waits until a STATUS read begins within a pclk cycle after the lag has passed since the given time
+  task automatic wait_status_lag(input real since_ns);
+    if (since_ns + STATUS_LAG_NS - 1.0 > $realtime) begin
+      #(since_ns + STATUS_LAG_NS - 1.0 - $realtime);
+    end
+  endtask
+
+  task automatic expect_error_bits(input real since_ns, input bit [1:0] value, input string step);
+    bit [31:0] status;
+    wait_status_lag(since_ns);
+    read_status(status);
+    if (status[11:10] != value) begin
+      scoreboard.error($sformatf("%s: STATUS %08h, expected INV_ERR %b and FILL_ERR %b", step, status, value[1], value[0]));
+    end
+  endtask
+
+  function automatic real last_reserved_ns();
+    return reserved_last_ns[ERR_FILL] > reserved_last_ns[ERR_INV] ? reserved_last_ns[ERR_FILL] : reserved_last_ns[ERR_INV];
+  endfunction
+
+  // One code, or both at one edge, offered around the write that sets or clears ERR_CLR. Outside the four cycles
+  // after the write the outcome is fixed, and inside them the bits stay as they are first read. 1 GB fills offered
+  // ahead keep an invalidation waiting in the block for up to 17 cycles each.
+  task automatic err_window_trial(input bit clearing, input real offset_ns, input bit with_fill, input bit with_inv,
+                                  input int giga_ahead = 0);
+    real start_ns;
+    real write_delay_ns;
+    real sent_ns;
+    bit [31:0] first;
+    bit [31:0] second;
+    bit [1:0] kinds;
+    bit [1:0] expected;
+    bit fixed;
+    wait_quiet();
+    apb_write(ADDR_CTRL, 32'h3);
+    if (!clearing) begin
+      apb_write(ADDR_CTRL, 32'h1);
+    end
+    wait_cycles(2 * CTRL_CYCLES);
+
+    // the write completes at the third pclk edge after its delay
+    write_delay_ns = offset_ns < 0.0 ? PCLK_PERIOD_NS * $ceil(-offset_ns / PCLK_PERIOD_NS) : 0.0;
+    @(posedge pclk);
+    #1;
+    start_ns = $realtime;
+    fork
+      begin
+        #(write_delay_ns);
+        apb_write(ADDR_CTRL, clearing ? 32'h1 : 32'h3);
+      end
+      begin
+        #(start_ns + write_delay_ns + 3.0 * PCLK_PERIOD_NS - 1.0 + offset_ns - 2.0 * period_ns - $realtime);
+        @(posedge clk);
+        for (int i = 0; i < giga_ahead; i++) begin
+          fill(2'd2, test_ctx(), 57'(rand64()), 36'(rand64()), 4'(rand32()));
+        end
+        send_reserved(with_fill, with_inv);
+      end
+    join
+    sent_ns = last_reserved_ns();
+    kinds = {with_inv, with_fill};
+    if (with_fill && with_inv && reserved_last_ns[ERR_FILL] != reserved_last_ns[ERR_INV]) begin
+      scoreboard.error("the reserved fill and invalidation were meant to meet at one edge");
+    end
+
+    // clear up to the clearing write and from four cycles after the setting write; set from four after clearing
+    fixed = 1;
+    expected = 2'b00;
+    if (clearing && sent_ns >= ctrl_written_ns + CTRL_CYCLES * period_ns) begin
+      expected = kinds;
+    end else if (clearing && sent_ns > ctrl_written_ns) begin
+      fixed = 0;
+      window_trials++;
+    end
+    wait_status_lag(sent_ns > ctrl_written_ns + (CTRL_CYCLES + 1) * period_ns ? sent_ns :
+                    ctrl_written_ns + (CTRL_CYCLES + 1) * period_ns);
+    read_status(first);
+    if (fixed && first[11:10] != expected) begin
+      scoreboard.error($sformatf("STATUS %08h after codes %b at %0.1f ns, ERR_CLR written %b at %0.1f ns: expected %b", first,
+                                 kinds, sent_ns, clearing ? 1'b0 : 1'b1, ctrl_written_ns, expected));
+    end
+    if (!fixed && first[11:10] != 2'b00 && first[11:10] != kinds) begin
+      scoreboard.error($sformatf("STATUS %08h after codes %b at one edge in the window of an ERR_CLR write", first, kinds));
+    end
+    #(3.0 * PCLK_PERIOD_NS);
+    read_status(second);
+    if (second[11:10] != first[11:10]) begin
+      scoreboard.error($sformatf("STATUS error bits %b then %b after codes near an ERR_CLR write", first[11:10],
+                                 second[11:10]));
+    end
+
+    // a set lost to ERR_CLR stays lost
+    if (!clearing) begin
+      apb_write(ADDR_CTRL, 32'h1);
+      expect_error_bits(ctrl_written_ns + (CTRL_CYCLES + 1) * period_ns, 2'b00, "ERR_CLR cleared after lost codes");
+    end
+  endtask
 
   // ---------------------------------------------------------------------------
   // Hash of the bench against the package
@@ -1363,6 +1712,7 @@ module atc_tb;
     wait_quiet();
     invalidate(scope_inv(ctx2, 2'd2));
     fence();
+    expect_error_bits($realtime, 2'b00, "1 GB fills");
 
     // phase 1
     fill_region(ctx, va[0], pa[0] + 36'd3, perm_a, 3, 4);
@@ -1428,6 +1778,12 @@ module atc_tb;
     expect_miss(ctx, page_va(va[18], 3));
     wait_quiet();
 
+    // the fills of size 3 set FILL_ERR alone; ERR_CLR set for one write clears it
+    expect_register(ADDR_STATUS, 32'h0000_0c00, 32'h0000_0400);
+    apb_write(ADDR_CTRL, 32'h3);
+    apb_write(ADDR_CTRL, 32'h1);
+    expect_error_bits($realtime, 2'b00, "ERR_CLR pulse");
+
     // phase 2
     fill(2'd0, ctx, page_va(va[1], 5), other[1], perm_a);
     fill(2'd0, ctx, page_va(va[2], 6), pa[2] + 36'd7, perm_b);
@@ -1608,6 +1964,157 @@ module atc_tb;
       end
     end
     wait_quiet();
+    expect_error_bits($realtime, 2'b00, "fills of sizes 0 to 2");
+    replacement_sweep();
+    giga_every_port();
+  endtask
+
+  // Replacement bits of every set of every bank. In each set, A and B take the empty ways and A extends, which
+  // leaves the bit alone, so C replaces A. D then replaces B. A refill of a 2 MB page plays the part of the
+  // extension.
+  task automatic replacement_sweep();
+    bit [15:0] ctx [4];
+    bit [56:0] base;
+    bit [56:0] region_va [8][256];
+    bit [35:0] region_page0 [8][256][4];
+    bit [56:0] page_va_of [8][64];
+    bit [35:0] page_phys [8][64][4];
+    bit [3:0] perm;
+    int order [4];
+    invalidate(scope_inv(16'(rand32()), 2'd2));
+    fence();
+    ctx[0] = test_ctx();
+    for (int i = 1; i < 4; i++) begin
+      ctx[i] = ctx[0] ^ 16'(i << 12);
+    end
+    while (ctx[0][15:14] == FENCE_CTX[15:14] && ctx[0][11:0] == FENCE_CTX[11:0]) begin
+      ctx[0] = test_ctx();
+      for (int i = 1; i < 4; i++) begin
+        ctx[i] = ctx[0] ^ 16'(i << 12);
+      end
+    end
+    perm = 4'h9;
+    base = 57'(rand64());
+    for (int b = 0; b < 8; b++) begin
+      for (int s = 0; s < 256; s++) begin
+        region_va[b][s] = aim_set({base[56:48] ^ 9'(s), 48'(rand64())}, ctx[0], b, s % 64, s / 64);
+        region_va[b][s][19:16] = 4'(random_below(15));
+        for (int e = 0; e < 4; e++) begin
+          region_page0[b][s][e] = 36'(rand64());
+        end
+      end
+      for (int t = 0; t < 64; t++) begin
+        page_va_of[b][t] = aim_set({~base[56:48] ^ 9'(t), 48'(rand64())}, ctx[0], b, t, 0);
+        for (int e = 0; e < 4; e++) begin
+          page_phys[b][t][e] = 36'(rand64());
+        end
+      end
+    end
+
+    // A and B, A extends, then C
+    order = '{0, 1, 0, 2};
+    for (int s = 0; s < 256; s++) begin
+      for (int step = 0; step < 4; step++) begin
+        for (int b = 0; b < 8; b++) begin
+          int e;
+          int k;
+          e = order[step];
+          k = step == 2 ? 1 : 0;
+          fill(2'd0, ctx[e], page_va(region_va[b][s], k), 36'(region_page0[b][s][e] + 36'(region_va[b][s][19:16]) + 36'(k)),
+               perm);
+        end
+      end
+    end
+    for (int t = 0; t < 64; t++) begin
+      for (int step = 0; step < 4; step++) begin
+        for (int b = 0; b < 8; b++) begin
+          fill(2'd1, ctx[order[step]], page_va_of[b][t], page_phys[b][t][order[step]], perm);
+        end
+      end
+    end
+    fence();
+
+    // C took A's way
+    for (int s = 0; s < 256; s++) begin
+      for (int b = 0; b < 8; b++) begin
+        expect_miss(ctx[0], page_va(region_va[b][s], 1));
+        expect_hit(ctx[1], region_va[b][s], region_pa(region_page0[b][s][1], region_va[b][s]), perm);
+        expect_hit(ctx[2], region_va[b][s], region_pa(region_page0[b][s][2], region_va[b][s]), perm);
+      end
+    end
+    for (int t = 0; t < 64; t++) begin
+      for (int b = 0; b < 8; b++) begin
+        expect_miss(ctx[0], page_va_of[b][t]);
+        expect_hit(ctx[1], page_va_of[b][t], page2m_pa(page_phys[b][t][1], page_va_of[b][t]), perm);
+        expect_hit(ctx[2], page_va_of[b][t], page2m_pa(page_phys[b][t][2], page_va_of[b][t]), perm);
+      end
+    end
+    wait_quiet();
+
+    // D takes B's way
+    for (int s = 0; s < 256; s++) begin
+      for (int b = 0; b < 8; b++) begin
+        fill(2'd0, ctx[3], region_va[b][s], 36'(region_page0[b][s][3] + 36'(region_va[b][s][19:16])), perm);
+      end
+    end
+    for (int t = 0; t < 64; t++) begin
+      for (int b = 0; b < 8; b++) begin
+        fill(2'd1, ctx[3], page_va_of[b][t], page_phys[b][t][3], perm);
+      end
+    end
+    fence();
+    for (int s = 0; s < 256; s++) begin
+      for (int b = 0; b < 8; b++) begin
+        expect_miss(ctx[1], region_va[b][s]);
+        expect_hit(ctx[2], region_va[b][s], region_pa(region_page0[b][s][2], region_va[b][s]), perm);
+        expect_hit(ctx[3], region_va[b][s], region_pa(region_page0[b][s][3], region_va[b][s]), perm);
+      end
+    end
+    for (int t = 0; t < 64; t++) begin
+      for (int b = 0; b < 8; b++) begin
+        expect_miss(ctx[1], page_va_of[b][t]);
+        expect_hit(ctx[2], page_va_of[b][t], page2m_pa(page_phys[b][t][2], page_va_of[b][t]), perm);
+        expect_hit(ctx[3], page_va_of[b][t], page2m_pa(page_phys[b][t][3], page_va_of[b][t]), perm);
+      end
+    end
+    wait_quiet();
+  endtask
+
+  // Every 1 GB entry hits on every port, and a lookup one context or VA bit away misses there
+  task automatic giga_every_port();
+    bit [15:0] ctx;
+    bit [56:0] va [16];
+    bit [35:0] phys [16];
+    bit [3:0] perm [16];
+    invalidate(scope_inv(16'(rand32()), 2'd2));
+    fence();
+    ctx = test_ctx();
+    for (int i = 0; i < 16; i++) begin
+      va[i] = 57'(rand64());
+      va[i][56:49] = 8'(i * 29 + 3);
+      phys[i] = 36'(rand64());
+      perm[i] = 4'(rand32());
+      fill(2'd2, ctx, va[i], phys[i], perm[i]);
+    end
+    fence();
+    for (int p = 0; p < 4; p++) begin
+      for (int i = 0; i < 16; i++) begin
+        expect_port = p;
+        expect_hit(ctx, va[i], giga_pa(phys[i], va[i]), perm[i]);
+        for (int j = 30; j < 57; j++) begin
+          bit [56:0] near;
+          near = va[i];
+          near[j] = !near[j];
+          expect_port = p;
+          expect_miss(ctx, near);
+        end
+        for (int j = 0; j < 16; j++) begin
+          expect_port = p;
+          expect_miss(ctx ^ 16'(1 << j), va[i]);
+        end
+      end
+      wait_quiet();
+    end
   endtask
 
   function automatic bit [56:0] in_giga(bit [56:0] va, int page);
@@ -1746,6 +2253,32 @@ module atc_tb;
     expect_miss(ctx, page_va(va[2], 3));
     expect_miss(ctx, giga_va[1]);
     wait_quiet();
+    expect_error_bits($realtime, 2'b00, "scopes 0 to 2");
+
+    // scope 3 between two ranges: everything goes, the pulses keep their order, and INV_ERR is set
+    fill_region(ctx, va[0], pa[0], 4'h1, 0, 3);
+    fill_region(ctx2, va[3], pa[3], 4'h6, 0, 1);
+    fill(2'd1, ctx2, va[1], pa[1], 4'h3);
+    fill(2'd2, ctx, giga_va[1], giga_phys[2], 4'hc);
+    fence();
+    expect_hit(ctx, page_va(va[0], 2), region_pa(pa[0], page_va(va[0], 2)), 4'h1);
+    expect_hit(ctx2, page_va(va[3], 1), region_pa(pa[3], page_va(va[3], 1)), 4'h6);
+    expect_hit(ctx2, page_va(va[1], 7), page2m_pa(pa[1], page_va(va[1], 7)), 4'h3);
+    expect_hit(ctx, giga_va[1], giga_pa(giga_phys[2], giga_va[1]), 4'hc);
+    wait_quiet();
+    invalidate(range_inv(ctx, page_va(va[0], 1), 1));
+    invalidate(scope_inv(ctx ^ 16'h0101, 2'd3));
+    invalidate(range_inv(ctx2, va[1], 0));
+    look_queue[0].push_back(plain_lookup(ctx, page_va(va[0], 3)));
+    look_queue[1].push_back(plain_lookup(ctx2, page_va(va[1], 4)));
+    wait_quiet();
+    expect_miss(ctx, page_va(va[0], 0));
+    expect_miss(ctx, page_va(va[0], 2));
+    expect_miss(ctx2, page_va(va[3], 1));
+    expect_miss(ctx2, page_va(va[1], 7));
+    expect_miss(ctx, giga_va[1]);
+    wait_quiet();
+    expect_error_bits(reserved_last_ns[ERR_INV], 2'b10, "an invalidation of scope 3");
 
     // phase 4: ranges at the edges of 1 GB pages, the last one wrapping at the top of the space
     edge_start = '{14'h3ff0, 14'h3fff, 14'h0000, 14'h0001, 14'h3ff0, 14'h3fff};
@@ -1997,6 +2530,88 @@ module atc_tb;
     expect_miss(ctx, giga_va[1]);
     wait_quiet();
     power_up();
+    range_start_sweep();
+  endtask
+
+  // An entry aimed at a bank, in the pages of VA[high-1:low] above base, any one of them set
+  function automatic bit aim_below(bit [56:0] base, int low, int high, bit [15:0] ctx, int bank, output bit [56:0] va);
+    bit [56:0] between;
+    between = (57'(1) << high) - (57'(1) << low);
+    for (int attempt = 0; attempt < 32; attempt++) begin
+      va = base | (57'(rand64()) & between);
+      va[19:16] = 4'(rand32());
+      if (high >= 24) begin
+        va = aim_bank(va, ctx, bank);
+      end
+      if (int'(hash_bank(ctx, va)) == bank && ((va ^ base) & ~between & ~57'hf_ffff) == '0 && (va & between) != '0) begin
+        return 1;
+      end
+    end
+    return 0;
+  endfunction
+
+  // Entries just below a range, in every bank and way: the range starts at a page with VA bit n set and the
+  // entries have bit n clear, the same bits above, and any bits below. None of them may be removed.
+  task automatic range_start_sweep();
+    bit [15:0] ctx;
+    bit [56:0] first;
+    bit [56:0] region_va [8][2];
+    bit [56:0] page_va_of [8][2];
+    bit [35:0] region_phys [8][2];
+    bit [35:0] page_phys [8][2];
+    bit [3:0] perm;
+    bit region_used [8];
+    bit page_used [8];
+    int flip;
+    invalidate(scope_inv(16'(rand32()), 2'd2));
+    fence();
+    for (int n = 21; n < 57; n++) begin
+      for (int order = 0; order < 2; order++) begin
+        ctx = test_ctx();
+        first = 57'(rand64()) & ~((57'(2) << n) - 57'(1));
+        first[n] = 1'b1;
+        perm = 4'(rand32());
+        flip = n == 56 ? 55 : 56;
+        for (int b = 0; b < 8; b++) begin
+          region_used[b] = aim_below(first & ~(57'(1) << n), 20, n, ctx, b, region_va[b][0]);
+          page_used[b] = n > 21 && aim_below(first & ~(57'(1) << n), 21, n, ctx, b, page_va_of[b][0]);
+          region_va[b][1] = region_va[b][0];
+          region_va[b][1][flip] = !region_va[b][1][flip];
+          page_va_of[b][1] = page_va_of[b][0];
+          page_va_of[b][1][flip] = !page_va_of[b][1][flip];
+          for (int e = 0; e < 2; e++) begin
+            region_phys[b][e] = 36'(rand64());
+            page_phys[b][e] = 36'(rand64());
+          end
+          for (int e = 0; e < 2; e++) begin
+            if (region_used[b]) begin
+              fill(2'd0, ctx, region_va[b][e ^ order], region_phys[b][e ^ order], perm);
+            end
+            if (page_used[b]) begin
+              fill(2'd1, ctx, page_va_of[b][e ^ order], page_phys[b][e ^ order], perm);
+            end
+          end
+        end
+        invalidate(range_inv(ctx, first, 33));
+        wait_quiet();
+        for (int b = 0; b < 8; b++) begin
+          for (int e = 0; e < 2; e++) begin
+            if (region_used[b]) begin
+              expect_hit(ctx, region_va[b][e], {region_phys[b][e], 16'h0000}, perm);
+            end
+            if (page_used[b]) begin
+              bit [56:0] look;
+              look = page_va_of[b][e];
+              look[20:16] = region_va[b][e][20:16] ^ 5'h01;
+              expect_hit(ctx, look, page2m_pa(page_phys[b][e], look), perm);
+            end
+          end
+        end
+        wait_quiet();
+        invalidate(scope_inv(ctx, 2'd1));
+      end
+    end
+    fence();
   endtask
 
   // Power-down and power-up over APB, lookups in every phase
@@ -2103,6 +2718,8 @@ module atc_tb;
   endtask
 
   task automatic run_rail_loss();
+    bit [15:0] ctx;
+    bit [56:0] busy_va [3];
     start_block();
     make_universe();
     strict_order = 0;
@@ -2122,7 +2739,7 @@ module atc_tb;
     // ERR_CLR holds the flag clear
     apb_write(ADDR_CTRL, 32'h3);
     #50;
-    expect_register(ADDR_STATUS, 32'h0000_0300, 32'h0);
+    expect_register(ADDR_STATUS, 32'h0000_0f00, 32'h0);
     apb_write(ADDR_CTRL, 32'h1);
     #50;
     expect_register(ADDR_STATUS, 32'h0000_0300, 32'h0);
@@ -2137,6 +2754,35 @@ module atc_tb;
     wait_banks_on(1'b1);
     bank_fills_paused = 0;
     wait_cycles(600);
+
+    // losses while every place of every port holds a hit queued behind fills in three banks
+    for (int round = 0; round < 4; round++) begin
+      stop_traffic();
+      wait_quiet();
+      miss_mode = MISS_READY;
+      ctx = test_ctx();
+      for (int b = 0; b < 3; b++) begin
+        busy_va[b] = aim_bank(57'(rand64()), ctx, 3 + b);
+        fill(2'd1, ctx, busy_va[b], 36'(rand64()), 4'h7);
+      end
+      fence();
+      for (int p = 0; p < 4; p++) begin
+        fill_banks[p] = 3 + p % 2;
+        for (int i = 0; i < 64; i++) begin
+          look_queue[p].push_back(plain_lookup(ctx, {busy_va[i % 3][56:21], 21'(rand32())}));
+        end
+      end
+      fill_mode = FILL_AIMED;
+      fill_percent = 100;
+      wait_cycles(50 + 5 * round);
+      $display("- lookups held at the loss: %0d %0d %0d %0d", scoreboard.port_pending(0), scoreboard.port_pending(1),
+               scoreboard.port_pending(2), scoreboard.port_pending(3));
+      rail_loss_event();
+      stop_traffic();
+      wait_banks_on(1'b1);
+      bank_fills_paused = 0;
+    end
+    wait_quiet();
   endtask
 
   // rst_n and presetn alone, together, in mid-traffic and across APB transfers
@@ -2146,6 +2792,7 @@ module atc_tb;
     bit slverr;
     bit done;
     longint release_edge;
+    longint reserved_count;
 
     // random start state, then both resets together
     wait_cycles(20);
@@ -2163,8 +2810,13 @@ module atc_tb;
     inv_per_mille = 8;
     wait_cycles(500);
 
+    // reserved codes in the traffic set both error bits
+    send_reserved(1'b1, 1'b1);
+    expect_error_bits(last_reserved_ns(), 2'b11, "reserved codes in traffic");
+
     // rst_n alone, and a transfer on every port offered in the first cycle after it
     #(0.1 * random_below(9));
+    reserved_count = reserved_transfers[ERR_FILL] + reserved_transfers[ERR_INV];
     assert_core_reset();
     #(CORE_RESET_CYCLES * period_ns);
     for (int p = 0; p < 4; p++) begin
@@ -2183,10 +2835,23 @@ module atc_tb;
     if (last_fill_edge <= release_edge || last_inv_edge <= release_edge) begin
       scoreboard.error("no fill or invalidation taken in the first cycles after rst_n");
     end
+    wait_status_lag($realtime);
+    read_status(data);
+    if (reserved_transfers[ERR_FILL] + reserved_transfers[ERR_INV] == reserved_count && data[11:10] != 2'b00) begin
+      scoreboard.error($sformatf("STATUS %08h: error bits kept through rst_n", data));
+    end
     wait_banks_on();
     bank_fills_paused = 0;
     wait_cycles(300);
 
+    // presetn alone in mid-traffic keeps the error bits
+    send_reserved(1'b1, 1'b1);
+    expect_error_bits(last_reserved_ns(), 2'b11, "reserved codes before presetn");
+    #(0.7 * random_below(9));
+    apb_reset_pulse();
+    expect_register(ADDR_STATUS, 32'h0000_0c00, 32'h0000_0c00);
+    wait_cycles(50);
+
     // presetn alone, in each cycle of a CTRL write and the cycle after it
     for (int phase = 0; phase < 4; phase++) begin
       fork
@@ -2209,6 +2874,10 @@ module atc_tb;
     expect_register(ADDR_ID, 32'hffff_ffff, ID_VALUE);
     expect_register(ADDR_STATUS, 32'h0000_0307, 32'h3);
 
+    // ERR_CLR cleared by presetn lets reserved codes set the bits again
+    send_reserved(1'b1, 1'b1);
+    expect_error_bits(last_reserved_ns(), 2'b11, "reserved codes after presetn cleared ERR_CLR");
+
     // presetn with the banks off powers them up
     power_down();
     apb_reset_pulse();
@@ -2235,8 +2904,15 @@ module atc_tb;
     wait_cycles(300);
 
     // both together in mid-traffic
+    send_reserved(1'b1, 1'b1);
     #(0.1 * random_below(9));
+    reserved_count = reserved_transfers[ERR_FILL] + reserved_transfers[ERR_INV];
     both_resets_pulse();
+    wait_status_lag($realtime);
+    read_status(data);
+    if (reserved_transfers[ERR_FILL] + reserved_transfers[ERR_INV] == reserved_count && data[11:10] != 2'b00) begin
+      scoreboard.error($sformatf("STATUS %08h: error bits kept through both resets", data));
+    end
     wait_banks_on();
     bank_fills_paused = 0;
     wait_cycles(500);
@@ -2269,6 +2945,7 @@ module atc_tb;
         scoreboard.error($sformatf("port %0d is ready with 16 misses held", p));
       end
     end
+
     scoreboard.latency_limit = 0;
     miss_mode = MISS_READY;
     wait_cycles(300);
@@ -2284,6 +2961,45 @@ module atc_tb;
     fill_percent = 60;
     inv_per_mille = 5;
     wait_cycles(2000);
+
+    // every place held by a miss again
+    stop_traffic();
+    miss_mode = MISS_READY;
+    wait_quiet();
+    miss_mode = MISS_STALL;
+    scoreboard.latency_limit = 8;
+    look_mode = LOOK_MISSES;
+    look_percent = 100;
+    wait_cycles(300);
+
+    // one miss at a time: each frees one place, which one lookup of its port takes
+    miss_mode = MISS_COUNTED;
+    for (int i = 0; i < 96; i++) begin
+      longint earlier [4];
+      longint gained;
+      int waited;
+      earlier = look_transfers;
+      miss_credit = 1;
+      waited = 0;
+      while (miss_credit > 0 && waited < 100) begin
+        @(posedge clk);
+        waited++;
+      end
+      if (miss_credit > 0) begin
+        scoreboard.error("no miss offered while 64 misses are held");
+        miss_credit = 0;
+      end
+      wait_cycles(16);
+      gained = 0;
+      for (int p = 0; p < 4; p++) begin
+        gained += look_transfers[p] - earlier[p];
+      end
+      if (gained != 1) begin
+        scoreboard.error($sformatf("%0d lookups taken after one held miss left, not 1", gained));
+      end
+    end
+    scoreboard.latency_limit = 0;
+    miss_mode = MISS_READY;
   endtask
 
   // One port streams into one bank
@@ -2375,10 +3091,12 @@ module atc_tb;
   task automatic run_apb_test();
     bit [31:0] data;
     bit [11:0] unmapped [5];
+    bit [15:0] ctx;
+    bit [56:0] va;
     start_block();
     expect_register(ADDR_ID, 32'hffff_ffff, ID_VALUE);
     expect_register(ADDR_CTRL, 32'h3, 32'h1);
-    expect_register(ADDR_STATUS, 32'h0000_0317, 32'h0000_0013);
+    expect_register(ADDR_STATUS, 32'h0000_0f17, 32'h0000_0013);
     apb_write(ADDR_CTRL, 32'h3);
     expect_register(ADDR_CTRL, 32'h3, 32'h3);
     apb_write(ADDR_CTRL, 32'h1);
@@ -2386,7 +3104,7 @@ module atc_tb;
     apb_write(ADDR_ID, 32'h0);
     expect_register(ADDR_ID, 32'hffff_ffff, ID_VALUE);
     apb_write(ADDR_STATUS, 32'hffff_ffff);
-    expect_register(ADDR_STATUS, 32'h0000_0307, 32'h0000_0003);
+    expect_register(ADDR_STATUS, 32'h0000_0f07, 32'h0000_0003);
     unmapped = '{12'h00c, 12'h010, 12'h100, 12'h800, 12'hffc};
     foreach (unmapped[i]) begin
       apb_read(unmapped[i], data, 1'b1);
@@ -2397,6 +3115,62 @@ module atc_tb;
     end
     expect_register(ADDR_CTRL, 32'h3, 32'h1);
 
+    // error bits: codes 0 to 2 leave them clear
+    ctx = test_ctx();
+    va = 57'(rand64());
+    fill(2'd0, ctx, va, 36'(rand64()), 4'h1);
+    fill(2'd1, ctx, va, 36'(rand64()), 4'h2);
+    fill(2'd2, ctx, va, 36'(rand64()), 4'h3);
+    invalidate(range_inv(ctx, va, 4));
+    invalidate(scope_inv(ctx, 2'd1));
+    invalidate(scope_inv(ctx, 2'd2));
+    wait_quiet();
+    expect_error_bits($realtime, 2'b00, "codes 0 to 2");
+
+    // each reserved code sets its own bit, seen by a read five pclk cycles after the transfer
+    send_reserved(1'b1, 1'b0);
+    expect_error_bits(reserved_last_ns[ERR_FILL], 2'b01, "a fill of size 3");
+    send_reserved(1'b0, 1'b1);
+    expect_error_bits(reserved_last_ns[ERR_INV], 2'b11, "an invalidation of scope 3");
+    fill(2'd0, ctx, va, 36'(rand64()), 4'h1);
+    invalidate(scope_inv(ctx, 2'd2));
+    wait_quiet();
+    expect_error_bits($realtime, 2'b11, "sticky error bits");
+
+    // ERR_CLR clears both and holds them clear; codes sent meanwhile are lost
+    apb_write(ADDR_CTRL, 32'h3);
+    expect_error_bits(ctrl_written_ns + (CTRL_CYCLES + 1) * period_ns, 2'b00, "ERR_CLR set");
+    expect_register(ADDR_STATUS, 32'h0000_0f00, 32'h0);
+    strict_order = 0;
+    send_reserved(1'b1, 1'b1);
+    expect_error_bits(last_reserved_ns(), 2'b00, "codes while ERR_CLR is set");
+    apb_write(ADDR_CTRL, 32'h1);
+    expect_error_bits(ctrl_written_ns + (CTRL_CYCLES + 1) * period_ns, 2'b00, "ERR_CLR cleared");
+
+    // both codes at one edge set both bits
+    wait_quiet();
+    send_reserved(1'b1, 1'b1);
+    if (reserved_last_ns[ERR_FILL] != reserved_last_ns[ERR_INV]) begin
+      scoreboard.error("the reserved fill and invalidation were meant to meet at one edge");
+    end
+    expect_error_bits(last_reserved_ns(), 2'b11, "both codes at one edge");
+
+    // codes from three cycles before to seven after the writes that clear and set ERR_CLR
+    for (int step = 0; step < 21; step++) begin
+      err_window_trial(1'b1, (step - 6) * 0.5 * period_ns + 0.1 * (step % 3), step % 3 != 1, step % 3 != 0);
+      err_window_trial(1'b0, (step - 6) * 0.5 * period_ns + 0.1 * (step % 3), step % 3 != 0, step % 3 != 2);
+    end
+    // an invalidation taken while ERR_CLR is set and still waiting behind 1 GB fills when the clear lands
+    for (int step = 0; step < 8; step++) begin
+      err_window_trial(1'b1, -(36 - 4 * step) * period_ns, 1'b0, 1'b1, 3);
+    end
+    $display("- %0d of the trials placed codes within four cycles after the write that clears ERR_CLR", window_trials);
+    if (window_trials < 4) begin
+      scoreboard.error($sformatf("only %0d trials placed codes in the ERR_CLR window", window_trials));
+    end
+    wait_quiet();
+    strict_order = 1;
+
     // lookups still work
     make_universe();
     strict_order = 0;
@@ -2449,6 +3223,29 @@ module atc_tb;
     wait_cycles(500);
   endtask
 
+  // STATUS read in traffic, with ERR_CLR set over a stretch of reads and an invalidation of scope 3 now and then
+  task automatic watch_status(input int cycles);
+    bit [31:0] status;
+    longint stop;
+    int turn;
+    stop = cycle + longint'(cycles);
+    turn = 0;
+    while (cycle < stop) begin
+      wait_cycles(30 + 17 * (turn % 7));
+      case (turn % 12)
+        2: apb_write(ADDR_CTRL, 32'h3);
+        5: apb_write(ADDR_CTRL, 32'h1);
+        8: queue_reserved(1'b0, 1'b1);
+        default: ;
+      endcase
+      read_status(status);
+      turn++;
+    end
+    if (ctrl_clr != 0) begin
+      apb_write(ADDR_CTRL, 32'h1);
+    end
+  endtask
+
   task automatic run_random(input bit with_power);
     start_block();
     make_universe();
@@ -2459,13 +3256,13 @@ module atc_tb;
     fill_mode = FILL_RANDOM;
     fill_percent = 60;
     inv_per_mille = 10;
-    wait_cycles(2500);
+    watch_status(2500);
     if (with_power) begin
       power_down();
       wait_cycles(200);
       power_up();
     end
-    wait_cycles(2500);
+    watch_status(2500);
   endtask
 
   // ---------------------------------------------------------------------------
@@ -2531,6 +3328,7 @@ module atc_tb;
     scoreboard.latency_limit = 0;
     wait_quiet();
     scoreboard.final_check();
+    err_summary();
     scoreboard.summary();
     if (scoreboard.errors == 0) begin
       $display("BENCH PASS");
