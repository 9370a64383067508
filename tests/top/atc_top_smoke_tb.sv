`timescale 1ns / 1ps

// Smoke test of the top with its banks
module atc_top_smoke_tb;
  import atc_pkg::*;

  // Clocks and reset
  real  period_ns = 0.941;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  int   cycle = 0;
  int   checks = 0;
  int   errors = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    forever #5.0 pclk = ~pclk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Device under test
  logic             req_valid [NUM_PORTS];
  logic [TAG_W-1:0] req_tag [NUM_PORTS];
  logic [CTX_W-1:0] req_ctx [NUM_PORTS];
  logic [VA_W-1:0]  req_va [NUM_PORTS];
  logic             req_ready [NUM_PORTS];
  logic             rsp_valid [NUM_PORTS];
  logic [TAG_W-1:0] rsp_tag [NUM_PORTS];
  logic             rsp_hit [NUM_PORTS];
  logic [PA_W-1:0]  rsp_pa [NUM_PORTS];
  logic [3:0]       rsp_perm [NUM_PORTS];
  logic             miss_valid;
  logic [15:0]      miss_ctx;
  logic [40:0]      miss_va;
  logic             miss_ready = 1'b1;
  logic             fill_valid = 1'b0;
  logic [15:0]      fill_ctx = '0;
  logic [40:0]      fill_va = '0;
  logic [35:0]      fill_pa = '0;
  logic [3:0]       fill_perm = '0;
  logic [1:0]       fill_size = '0;
  logic             fill_ready;
  logic             inv_valid = 1'b0;
  logic [15:0]      inv_ctx = '0;
  logic [40:0]      inv_va = '0;
  logic [20:0]      inv_pages = '0;
  logic [1:0]       inv_scope = '0;
  logic             inv_ready;
  logic             inv_done;
  logic             apb_psel = 1'b0;
  logic             apb_penable = 1'b0;
  logic             apb_pwrite = 1'b0;
  logic [11:0]      apb_paddr = '0;
  logic [31:0]      apb_pwdata = '0;
  logic [31:0]      apb_prdata;
  logic             apb_pready;
  logic             apb_pslverr;
  logic             pwr_off_req;
  logic             pwr_good = 1'b1;
  logic [35:0]      scan_out;

  initial begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      req_valid[p] = 1'b0;
      req_tag[p] = '0;
      req_ctx[p] = '0;
      req_va[p] = '0;
    end
  end

  lyndhurst_atc dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .req0_valid(req_valid[0]),
    .req0_tag(req_tag[0]),
    .req0_ctx(req_ctx[0]),
    .req0_va(req_va[0]),
    .req0_ready(req_ready[0]),
    .req1_valid(req_valid[1]),
    .req1_tag(req_tag[1]),
    .req1_ctx(req_ctx[1]),
    .req1_va(req_va[1]),
    .req1_ready(req_ready[1]),
    .req2_valid(req_valid[2]),
    .req2_tag(req_tag[2]),
    .req2_ctx(req_ctx[2]),
    .req2_va(req_va[2]),
    .req2_ready(req_ready[2]),
    .req3_valid(req_valid[3]),
    .req3_tag(req_tag[3]),
    .req3_ctx(req_ctx[3]),
    .req3_va(req_va[3]),
    .req3_ready(req_ready[3]),
    .rsp0_valid(rsp_valid[0]),
    .rsp0_tag(rsp_tag[0]),
    .rsp0_hit(rsp_hit[0]),
    .rsp0_pa(rsp_pa[0]),
    .rsp0_perm(rsp_perm[0]),
    .rsp1_valid(rsp_valid[1]),
    .rsp1_tag(rsp_tag[1]),
    .rsp1_hit(rsp_hit[1]),
    .rsp1_pa(rsp_pa[1]),
    .rsp1_perm(rsp_perm[1]),
    .rsp2_valid(rsp_valid[2]),
    .rsp2_tag(rsp_tag[2]),
    .rsp2_hit(rsp_hit[2]),
    .rsp2_pa(rsp_pa[2]),
    .rsp2_perm(rsp_perm[2]),
    .rsp3_valid(rsp_valid[3]),
    .rsp3_tag(rsp_tag[3]),
    .rsp3_hit(rsp_hit[3]),
    .rsp3_pa(rsp_pa[3]),
    .rsp3_perm(rsp_perm[3]),
    .miss_valid(miss_valid),
    .miss_ctx(miss_ctx),
    .miss_va(miss_va),
    .miss_ready(miss_ready),
    .fill_valid(fill_valid),
    .fill_ctx(fill_ctx),
    .fill_va(fill_va),
    .fill_pa(fill_pa),
    .fill_perm(fill_perm),
    .fill_size(fill_size),
    .fill_ready(fill_ready),
    .inv_valid(inv_valid),
    .inv_ctx(inv_ctx),
    .inv_va(inv_va),
    .inv_pages(inv_pages),
    .inv_scope(inv_scope),
    .inv_ready(inv_ready),
    .inv_done(inv_done),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .pwr_off_req(pwr_off_req),
    .pwr_good(pwr_good),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Checks
  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // Regulator model. pwr_good follows pwr_off_req after 100 ns, and a fault
  // holds it low.
  bit rail_fault = 1'b0;

  initial begin
    forever begin
      @(posedge clk);
      if (rail_fault) begin
        pwr_good = 1'b0;
      end else if (pwr_off_req && pwr_good) begin
        #100.0 pwr_good = 1'b0;
      end else if (!pwr_off_req && !pwr_good) begin
        #100.0 pwr_good = 1'b1;
      end
    end
  end

  // Response monitor, by port and tag
  bit         pending [NUM_PORTS][256];
  bit         answered [NUM_PORTS][256];
  int         sent_at [NUM_PORTS][256];
  int         latency [NUM_PORTS][256];
  bit         got_hit [NUM_PORTS][256];
  logic [51:0] got_pa [NUM_PORTS][256];
  logic [3:0] got_perm [NUM_PORTS][256];

  always @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (rst_n && rsp_valid[p]) begin
        check(pending[p][rsp_tag[p]], $sformatf("port %0d: response for tag %0d without a lookup", p, rsp_tag[p]));
        pending[p][rsp_tag[p]] = 1'b0;
        answered[p][rsp_tag[p]] = 1'b1;
        latency[p][rsp_tag[p]] = cycle - sent_at[p][rsp_tag[p]];
        got_hit[p][rsp_tag[p]] = rsp_hit[p];
        got_pa[p][rsp_tag[p]] = rsp_pa[p];
        got_perm[p][rsp_tag[p]] = rsp_perm[p];
      end
    end
  end

  // Miss monitor
  logic [56:0] misses [$];

  always @(posedge clk) begin
    if (rst_n && miss_valid && miss_ready) begin
      misses.push_back({miss_ctx, miss_va});
    end
  end

  // inv_done counter
  int inv_done_count = 0;

  always @(posedge clk) begin
    if (rst_n && inv_done) begin
      inv_done_count <= inv_done_count + 1;
    end
  end

  // Addresses aimed at a bank: with ctx[2:0] zero, VA[23:21] is the bank
  function automatic logic [56:0] address(input logic [26:0] high, input int bank, input int page, input logic [15:0] offset);
    return {high, 3'b000, 3'b000, 3'(bank), 1'b0, 4'(page), offset};
  endfunction

  // Lookups
  task automatic lookup(input int p, input logic [7:0] tag, input logic [15:0] ctx, input logic [56:0] va);
    @(negedge clk);
    req_tag[p] = tag;
    req_ctx[p] = ctx;
    req_va[p] = va;
    req_valid[p] = 1'b1;
    forever begin
      @(posedge clk);
      if (req_ready[p]) begin
        break;
      end
    end
    pending[p][tag] = 1'b1;
    answered[p][tag] = 1'b0;
    sent_at[p][tag] = cycle;
    #0.1;
    req_valid[p] = 1'b0;
  endtask

  task automatic wait_response(input int p, input logic [7:0] tag);
    int waited = 0;
    while (!answered[p][tag] && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    check(answered[p][tag], $sformatf("port %0d tag %0d: no response", p, tag));
  endtask

  task automatic expect_lookup(input int p, input logic [7:0] tag, input logic [15:0] ctx, input logic [56:0] va,
                               input bit hit, input logic [51:0] pa, input logic [3:0] perm, input int exact_latency);
    lookup(p, tag, ctx, va);
    wait_response(p, tag);
    check(got_hit[p][tag] == hit, $sformatf("port %0d tag %0d: hit %0d, expected %0d", p, tag, got_hit[p][tag], hit));
    check(got_pa[p][tag] == (hit ? pa : '0), $sformatf("port %0d tag %0d: pa %h, expected %h", p, tag, got_pa[p][tag], pa));
    check(got_perm[p][tag] == (hit ? perm : '0), $sformatf("port %0d tag %0d: perm %h", p, tag, got_perm[p][tag]));
    if (exact_latency != 0) begin
      check(latency[p][tag] == exact_latency, $sformatf("port %0d tag %0d: latency %0d, expected %0d", p, tag, latency[p][tag], exact_latency));
    end
  endtask

  task automatic expect_miss_port(input logic [15:0] ctx, input logic [56:0] va);
    int found = -1;
    repeat (50) @(posedge clk);
    foreach (misses[i]) begin
      if (misses[i] == {ctx, va[56:16]}) begin
        found = i;
      end
    end
    check(found >= 0, $sformatf("miss of %h/%h not on the miss port", ctx, va));
    if (found >= 0) begin
      misses.delete(found);
    end
  endtask

  // Fills and invalidations
  task automatic fill(input logic [15:0] ctx, input logic [56:0] va, input logic [51:0] pa, input logic [3:0] perm, input logic [1:0] size);
    @(negedge clk);
    fill_ctx = ctx;
    fill_va = va[56:16];
    fill_pa = pa[51:16];
    fill_perm = perm;
    fill_size = size;
    fill_valid = 1'b1;
    forever begin
      @(posedge clk);
      if (fill_ready) begin
        break;
      end
    end
    #0.1;
    fill_valid = 1'b0;
  endtask

  task automatic invalidate(input logic [15:0] ctx, input logic [56:0] va, input logic [20:0] pages, input logic [1:0] scope);
    int expected;
    int waited = 0;
    @(negedge clk);
    expected = inv_done_count + 1;
    inv_ctx = ctx;
    inv_va = va[56:16];
    inv_pages = pages;
    inv_scope = scope;
    inv_valid = 1'b1;
    forever begin
      @(posedge clk);
      if (inv_ready) begin
        break;
      end
    end
    #0.1;
    inv_valid = 1'b0;
    while (inv_done_count < expected && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    check(inv_done_count == expected, "inv_done missing");
  endtask

  // APB
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr);
    @(posedge pclk);
    #0.1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    #0.1;
    apb_penable = 1'b1;
    @(posedge pclk);
    check(apb_pready, "apb_pready low in the access phase");
    rdata = apb_prdata;
    slverr = apb_pslverr;
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic wait_state(input logic [2:0] state);
    logic [31:0] status;
    bit          slverr;
    int          polls = 0;
    do begin
      apb_access(1'b0, 12'h008, '0, status, slverr);
      polls++;
    end while (status[2:0] != state && polls < 2000);
    check(status[2:0] == state, $sformatf("STATE %0d, expected %0d", status[2:0], state));
  endtask

  // Watchdog
  initial begin
    #200000.0;
    $error("watchdog");
    $finish;
  end

  localparam logic [15:0] CTX = 16'h5a18;
  localparam logic [26:0] HIGH = 27'h0123456;
  localparam logic [26:0] GIGA_HIGH = 27'h2f0f0f0;
  localparam logic [21:0] GIGA_PA = 22'h2a5a5;

  logic [31:0] data;
  bit          slverr;
  logic [56:0] va;
  logic [51:0] pa;

  initial begin
    // Reset, ready outputs low from the first edge on. From a random start
    // state the synchroniser may already hold the reset, so the ready
    // registers see no clearing edge until that first clock edge.
    #0.2;
    rst_n = 1'b0;
    presetn = 1'b0;
    @(posedge clk);
    repeat (20) begin
      @(posedge clk);
      check(!req_ready[0] && !fill_ready && !inv_ready, "ready high in reset");
    end
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);
    for (int p = 0; p < NUM_PORTS; p++) begin
      check(!$isunknown({req_ready[p], rsp_valid[p], rsp_tag[p], rsp_hit[p], rsp_pa[p], rsp_perm[p]}), $sformatf("port %0d: unknown output after reset", p));
    end
    check(!$isunknown({miss_valid, miss_ctx, miss_va, fill_ready, inv_ready, inv_done, pwr_off_req}), "unknown output after reset");
    check(!$isunknown({apb_prdata, apb_pready, apb_pslverr}), "unknown APB output after reset");

    // Registers
    apb_access(1'b0, 12'h000, '0, data, slverr);
    check(data == 32'h4154_4331 && !slverr, $sformatf("ID %h", data));
    apb_access(1'b0, 12'h00c, '0, data, slverr);
    check(data == '0 && slverr, "unmapped address without pslverr");

    // Lookup answered by the top during power-up
    expect_lookup(0, 8'd1, CTX, address(HIGH, 0, 0, 16'h1234), 1'b0, '0, '0, 0);
    expect_miss_port(CTX, address(HIGH, 0, 0, 16'h1234));
    wait_state(3'd3);

    // 1 GB page
    fill(CTX, {GIGA_HIGH, 30'h0}, {GIGA_PA, 30'h0}, 4'h7, SIZE_1G);
    repeat (256) @(posedge clk);
    expect_lookup(1, 8'd2, CTX, {GIGA_HIGH, 30'h1234_5678}, 1'b1, {GIGA_PA, 30'h1234_5678}, 4'h7, 0);

    // 64 KB pages in banks 0 to 3 and a 2 MB page in bank 4
    for (int b = 0; b < 4; b++) begin
      fill(CTX, address(HIGH, b, 3, '0), {16'h0, 4'(b), 16'h0bc0, 16'h0}, 4'(b + 1), SIZE_64K);
    end
    fill(CTX, address(HIGH, 4, 0, '0), 52'h0_0042_0020_0000, 4'h9, SIZE_2M);
    repeat (300) @(posedge clk);
    check(hash_bank(CTX, address(HIGH, 2, 3, '0) >> 21) == 3'd2, "bank aim");

    // Four hits to four banks in one cycle, each 8 edges after its transfer
    fork
      expect_lookup(0, 8'd10, CTX, address(HIGH, 0, 3, 16'h0010), 1'b1, {16'h0, 4'd0, 16'h0bc0, 16'h0010}, 4'd1, 8);
      expect_lookup(1, 8'd11, CTX, address(HIGH, 1, 3, 16'h0020), 1'b1, {16'h0, 4'd1, 16'h0bc0, 16'h0020}, 4'd2, 8);
      expect_lookup(2, 8'd12, CTX, address(HIGH, 2, 3, 16'h0030), 1'b1, {16'h0, 4'd2, 16'h0bc0, 16'h0030}, 4'd3, 8);
      expect_lookup(3, 8'd13, CTX, address(HIGH, 3, 3, 16'h0040), 1'b1, {16'h0, 4'd3, 16'h0bc0, 16'h0040}, 4'd4, 8);
    join
    check(sent_at[0][10] == sent_at[3][13], "the four lookups did not leave together");

    // One port streams into one bank, then four ports into four banks while
    // fills arrive for the other four, one transfer a cycle on each port
    for (int i = 0; i < 48; i++) begin
      lookup(0, 8'(40 + i), CTX, address(HIGH, 0, 3, 16'(i)));
    end
    check(sent_at[0][87] - sent_at[0][40] == 47, $sformatf("one bank took %0d cycles for 48 lookups", sent_at[0][87] - sent_at[0][40] + 1));
    fork
      for (int p = 0; p < NUM_PORTS; p++) begin
        automatic int port = p;
        fork
          for (int i = 0; i < 48; i++) begin
            lookup(port, 8'(100 + i), CTX, address(HIGH, port, 3, 16'(i)));
          end
        join_none
      end
      for (int i = 0; i < 48; i++) begin
        fill(CTX, address(HIGH + 27'd1, 4 + i % 4, i / 4 % 16, '0), 52'h0_0009_0000_0000 + 52'(i << 16), 4'h5, SIZE_64K);
      end
    join
    wait fork;
    for (int p = 0; p < NUM_PORTS; p++) begin
      check(sent_at[p][147] - sent_at[p][100] == 47, $sformatf("port %0d took %0d cycles for 48 lookups", p, sent_at[p][147] - sent_at[p][100] + 1));
      for (int i = 0; i < 48; i++) begin
        wait_response(p, 8'(100 + i));
        check(got_hit[p][100 + i] && got_pa[p][100 + i] == {16'h0, 4'(p), 16'h0bc0, 16'(i)}, $sformatf("port %0d tag %0d: stream result", p, 100 + i));
      end
    end
    for (int i = 0; i < 48; i++) begin
      wait_response(0, 8'(40 + i));
      check(got_hit[0][40 + i] && got_pa[0][40 + i] == {16'h0, 4'd0, 16'h0bc0, 16'(i)}, $sformatf("port 0 tag %0d: stream result", 40 + i));
    end

    // Misses held back by the miss port fill the slots, and responses go on
    @(negedge clk);
    miss_ready = 1'b0;
    fork
      for (int i = 0; i < 20; i++) begin
        lookup(1, 8'(160 + i), CTX, address(HIGH, 6, 14, 16'(i << 4)));
      end
      begin
        repeat (100) @(posedge clk);
        for (int i = 0; i < 16; i++) begin
          check(answered[1][160 + i] && !got_hit[1][160 + i], $sformatf("tag %0d not answered while the miss port stalls", 160 + i));
        end
        check(!answered[1][176] && !req_ready[1], "a seventeenth lookup taken while every slot waits for the miss port");
        @(negedge clk);
        miss_ready = 1'b1;
      end
    join
    for (int i = 0; i < 20; i++) begin
      wait_response(1, 8'(160 + i));
      expect_miss_port(CTX, address(HIGH, 6, 14, 16'(i << 4)));
    end
    check(misses.size() == 0, "misses sent twice");

    // 2 MB page, other chunk
    expect_lookup(2, 8'd14, CTX, address(HIGH, 4, 9, 16'h0abc), 1'b1, 52'h0_0042_0029_0abc, 4'h9, 8);

    // The region wins over the 1 GB page it lies in
    va = {GIGA_HIGH, 30'h0} | 57'(5 << 21) | 57'(2 << 16);
    fill(CTX, va, 52'h0_0077_0002_0000, 4'h3, SIZE_64K);
    repeat (300) @(posedge clk);
    expect_lookup(3, 8'd15, CTX, va | 57'h55, 1'b1, 52'h0_0077_0002_0055, 4'h3, 0);

    // Miss, sent on the miss port
    expect_lookup(0, 8'd16, CTX, address(HIGH, 6, 1, 16'h0777), 1'b0, '0, '0, 8);
    expect_miss_port(CTX, address(HIGH, 6, 1, 16'h0777));

    // Invalidations of one 64 KB page and of the whole 1 GB page
    invalidate(CTX, address(HIGH, 1, 3, '0), 21'd1, SCOPE_RANGE);
    expect_lookup(1, 8'd17, CTX, address(HIGH, 1, 3, 16'h0020), 1'b0, '0, '0, 0);
    expect_lookup(2, 8'd18, CTX, address(HIGH, 2, 3, 16'h0030), 1'b1, {16'h0, 4'd2, 16'h0bc0, 16'h0030}, 4'd3, 0);
    invalidate(CTX, {GIGA_HIGH, 30'h0}, 21'd16384, SCOPE_RANGE);
    expect_lookup(3, 8'd19, CTX, {GIGA_HIGH, 30'h0100_0000}, 1'b0, '0, '0, 0);
    expect_lookup(3, 8'd20, CTX, va, 1'b0, '0, '0, 0);
    repeat (60) @(posedge clk);
    misses.delete();

    // Power-down, after which the top answers alone
    fill(CTX, {GIGA_HIGH, 30'h0}, {GIGA_PA, 30'h0}, 4'h6, SIZE_1G);
    apb_access(1'b1, 12'h004, 32'h0, data, slverr);
    wait_state(3'd0);
    check(pwr_off_req, "pwr_off_req low while off");
    expect_lookup(0, 8'd21, CTX, address(HIGH, 2, 3, 16'h0030), 1'b0, '0, '0, 0);
    expect_lookup(0, 8'd22, CTX, {GIGA_HIGH, 30'h0000_0042}, 1'b1, {GIGA_PA, 30'h0000_0042}, 4'h6, 0);
    fill(CTX, address(HIGH, 5, 5, '0), 52'h0_0001_0005_0000, 4'h1, SIZE_64K);
    invalidate(16'h0001, '0, '0, SCOPE_CONTEXT);

    // Power-up, after which the banks are empty
    apb_access(1'b1, 12'h004, 32'h1, data, slverr);
    wait_state(3'd3);
    expect_lookup(1, 8'd23, CTX, address(HIGH, 2, 3, 16'h0030), 1'b0, '0, '0, 8);
    expect_lookup(1, 8'd24, CTX, address(HIGH, 5, 5, 16'h0000), 1'b0, '0, '0, 8);
    expect_lookup(1, 8'd25, CTX, {GIGA_HIGH, 30'h0000_0042}, 1'b1, {GIGA_PA, 30'h0000_0042}, 4'h6, 0);

    // Rail loss in mid-traffic, with every lookup answered once
    fill(CTX, address(HIGH, 7, 0, '0), 52'h0_0003_0007_0000, 4'h2, SIZE_64K);
    repeat (300) @(posedge clk);
    fork
      for (int p = 0; p < NUM_PORTS; p++) begin
        automatic int port = p;
        fork
          for (int i = 0; i < 24; i++) begin
            lookup(port, 8'(100 + i), CTX, address(HIGH, 7, 0, 16'(i)));
          end
        join_none
      end
      begin
        repeat (10) @(posedge clk);
        rail_fault = 1'b1;
        repeat (60) @(posedge clk);
        rail_fault = 1'b0;
      end
    join
    wait fork;
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int i = 0; i < 24; i++) begin
        wait_response(p, 8'(100 + i));
        if (got_hit[p][100 + i]) begin
          check(got_pa[p][100 + i] == 52'h0_0003_0007_0000 + 52'(i), $sformatf("port %0d tag %0d: pa %h", p, 100 + i, got_pa[p][100 + i]));
        end
      end
    end
    apb_access(1'b0, 12'h008, '0, data, slverr);
    check(data[8], "RAIL_ERR not set");
    wait_state(3'd3);
    expect_lookup(2, 8'd26, CTX, address(HIGH, 7, 0, 16'h0), 1'b0, '0, '0, 8);
    apb_access(1'b1, 12'h004, 32'h3, data, slverr);
    repeat (2) apb_access(1'b0, 12'h008, '0, data, slverr);
    check(!data[8], "RAIL_ERR not cleared");
    apb_access(1'b1, 12'h004, 32'h1, data, slverr);

    // Core reset in mid-traffic drops every lookup without a response
    fork
      for (int i = 0; i < 12; i++) begin
        lookup(3, 8'(200 + i), CTX, address(HIGH, 2, 3, 16'(i)));
      end
      begin
        repeat (6) @(posedge clk);
        #0.2;
        rst_n = 1'b0;
      end
    join_any
    repeat (16) begin
      @(posedge clk);
      check(!req_ready[3] && !fill_ready && !inv_ready && !rsp_valid[3] && !inv_done, "ready or response in reset");
    end
    disable fork;
    req_valid[3] = 1'b0;
    for (int t = 200; t < 212; t++) begin
      pending[3][t] = 1'b0;
    end
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    wait_state(3'd3);
    expect_lookup(3, 8'd27, CTX, {GIGA_HIGH, 30'h0000_0042}, 1'b0, '0, '0, 8);
    expect_lookup(3, 8'd28, CTX, address(HIGH, 3, 3, 16'h0040), 1'b0, '0, '0, 8);
    repeat (20) @(posedge clk);
    misses.delete();

    // Nothing left in flight
    repeat (100) @(posedge clk);
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int t = 0; t < 256; t++) begin
        check(!pending[p][t], $sformatf("port %0d tag %0d still pending", p, t));
      end
    end

    $display("smoke: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $error("smoke test failed");
    end
    $finish;
  end

endmodule
