// Four-state run of the top's netlist with its partitions through power-down, power-up and a rail
// loss. While the regulator has the rail off, every bank output and every bank flop and macro word
// is unknown. No unknown may pass a clamp or reach a top output, and lookups must be right afterward.
module atc_power_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "atc_harness.svh"
  `include "bank_power.svh"

  localparam int OFF_CYCLES = 600;
  localparam real POWER_TIMEOUT_NS = 6000.0;

  // Every output but the scan outputs. In operation a scan output shows the last flop of its chain,
  // a data flop without reset, so scan outputs and their clamps are judged only while closed.
  wire [329:0] core_outputs = {req_ready, rsp_valid, rsp_tag[0], rsp_tag[1], rsp_tag[2], rsp_tag[3], rsp_hit,
                               rsp_pa[0], rsp_pa[1], rsp_pa[2], rsp_pa[3], rsp_perm[0], rsp_perm[1], rsp_perm[2],
                               rsp_perm[3], miss_valid, miss_ctx, miss_va, fill_ready, inv_ready, inv_done,
                               pwr_off_req};
  wire [33:0] apb_outputs = {apb_prdata, apb_pready, apb_pslverr};

  bit checking = 0;
  int rail_off_count = 0;
  int off_cycles_seen = 0;
  int checked_cycles = 0;

  // The clamps close at the second edge of the core reset
  int edges = 0;

  always @(negedge clk) begin
    edges++;
    if (edges > 2) begin
      if ($isunknown(clamp_outputs)) begin
        fail("an unknown passes a clamp");
      end
      if ($isunknown(scan_clamp_opens) || (scan_clamp_outputs & ~scan_clamp_opens) !== '0) begin
        fail("an unknown passes a closed scan output clamp");
      end
    end
    if (checking) begin
      checked_cycles++;
      if ($isunknown(core_outputs)) begin
        fail($sformatf("unknown top output: %b", core_outputs));
      end
    end
    if (rail_ok === 1'b0) begin
      off_cycles_seen++;
      if (!$isunknown(dut.u_bank0.res_valid) || !$isunknown(dut.u_bank7.init_done)) begin
        fail("bank outputs are known while the rail is off");
      end
    end
  end

  always @(negedge pclk) begin
    if (checking && $isunknown(apb_outputs)) begin
      fail($sformatf("unknown APB output: %b", apb_outputs));
    end
  end

  // The regulator's rail. The outputs stay unknown until the state is lost.
  bit losing_state = 0;

  always @(negedge rail_ok) begin
    rail_off_count++;
    losing_state = 1;
    rail_off();
    losing_state = 0;
  end

  always @(posedge rail_ok) begin
    wait (!losing_state);
    rail_on();
  end

  // Translations, one 64 KB page in every bank, a 2 MB page in two banks and a 1 GB page. Each
  // generation of fills gets new physical addresses.
  localparam bit [15:0] CTX = 16'h51c3;
  localparam bit [56:0] GIGA_VA = 57'h0_0abc_8000_0000;

  bit [56:0] region_va [8];
  bit [56:0] page_va [2];

  function automatic bit [35:0] region_pa(int bank, int generation);
    return 36'h3_0000_0000 + 36'(generation) * 36'h0_1000_0000 + 36'(bank) * 36'h0_0100_0013;
  endfunction

  function automatic bit [35:0] page_pa(int index, int generation);
    return 36'h5_0000_0000 + 36'(generation) * 36'h0_2000_0000 + 36'(index) * 36'h0_0001_0420;
  endfunction

  function automatic bit [35:0] giga_pa(int generation);
    return 36'h6_0000_0000 + 36'(generation) * 36'h0_0400_4000;
  endfunction

  function automatic bit [3:0] perm(int index, int generation);
    return 4'(index + 3 * generation + 1);
  endfunction

  task automatic fill_generation(input int generation);
    for (int bank = 0; bank < 8; bank++) begin
      fill(SIZE_64K, CTX, region_va[bank], region_pa(bank, generation), perm(bank, generation));
    end
    for (int index = 0; index < 2; index++) begin
      fill(SIZE_2M, CTX, page_va[index], page_pa(index, generation), perm(index + 8, generation));
    end
    fill(SIZE_1G, CTX, GIGA_VA, giga_pa(generation), perm(10, generation));
    fence();
  endtask

  // Expected results from the entry formats: a 64 KB page gives {PA[51:16], VA[15:0]}, a 2 MB page
  // {PA[51:21], VA[20:0]} and a 1 GB page {PA[51:30], VA[29:0]}
  task automatic check_generation(input int generation, input bit banks_hold);
    bit [35:0] pa;
    for (int bank = 0; bank < 8; bank++) begin
      pa = region_pa(bank, generation);
      expect_lookup(bank % 4, CTX, region_va[bank] | 57'h0_5a5a, banks_hold, {pa, 16'h5a5a}, perm(bank, generation));
    end
    for (int index = 0; index < 2; index++) begin
      pa = page_pa(index, generation);
      expect_lookup(index + 1, CTX, page_va[index] | 57'h1_2345, banks_hold, {pa[35:5], 21'h01_2345},
                    perm(index + 8, generation));
    end
    pa = giga_pa(generation);
    expect_lookup(3, CTX, GIGA_VA | 57'h2345_6789, 1'b1, {pa[35:14], 30'h2345_6789}, perm(10, generation));
  endtask

  task automatic wait_rail(input bit level);
    real start = $realtime;
    while (rail_ok !== level && $realtime - start < POWER_TIMEOUT_NS) begin
      @(negedge clk);
    end
    if (rail_ok !== level) begin
      fail($sformatf("the regulator never takes the rail to %b", level));
    end
  endtask

  bit [31:0] status;
  bit hit;
  bit [51:0] pa;
  bit [3:0] permissions;

  initial begin
    for (int bank = 0; bank < 8; bank++) begin
      region_va[bank] = aim_bank(CTX, 57'h0_0120_0000_0000 + 57'(bank) * 57'h0_0001_0040_0000, bank);
    end
    page_va[0] = aim_bank(CTX, 57'h0_0340_0000_0000, 3);
    page_va[1] = aim_bank(CTX, 57'h0_0560_0000_0000, 5);

    reset_block();
    checking = 1;

    // Power-up after reset
    wait_state(STATE_ON, POWER_TIMEOUT_NS);
    fill_generation(0);
    check_generation(0, 1'b1);

    // Power-down: the banks drain, the clamps close, and the regulator takes the rail away
    apb_write(ADDR_CTRL, 32'h0);
    wait_state(STATE_OFF, POWER_TIMEOUT_NS);
    wait_rail(1'b0);

    // Off: the top answers from its 1 GB entries, fills for the banks are dropped, and an
    // invalidation is still acknowledged
    check_generation(0, 1'b0);
    fill(SIZE_64K, CTX, region_va[1], region_pa(1, 3), perm(1, 3));
    fence();
    repeat (OFF_CYCLES) @(negedge clk);

    // Power-up: the banks come back cleared
    apb_write(ADDR_CTRL, 32'h1);
    wait_state(STATE_ON, POWER_TIMEOUT_NS);
    check_generation(0, 1'b0);
    fill_generation(1);
    check_generation(1, 1'b1);

    // Rail loss in mid-traffic: each lookup gets one response, a miss or the right hit
    fork
      begin
        for (int round = 0; round < 40; round++) begin
          lookup(0, CTX, region_va[0], hit, pa, permissions);
          if (hit && (pa !== {region_pa(0, 1), 16'h0000} || permissions !== perm(0, 1))) begin
            fail($sformatf("lookup around the rail loss returns pa %h perm %h", pa, permissions));
          end
        end
      end
      begin
        repeat (30) @(negedge clk);
        rail_loss = 1'b1;
        wait_rail(1'b0);
        repeat (OFF_CYCLES) @(negedge clk);
        rail_loss = 1'b0;
      end
    join
    wait_state(STATE_ON, POWER_TIMEOUT_NS);
    apb_read(ADDR_STATUS, 1'b0, status);
    if (status[8] !== 1'b1) begin
      fail($sformatf("STATUS %h after the rail loss has no RAIL_ERR", status));
    end
    check_generation(1, 1'b0);
    fill_generation(2);
    check_generation(2, 1'b1);

    if (rail_off_count != 2 || off_cycles_seen < 2 * OFF_CYCLES) begin
      fail($sformatf("the rail was off %0d times for %0d cycles", rail_off_count, off_cycles_seen));
    end
    if (errors != 0) begin
      $error("POWER FAIL: %0d errors", errors);
    end else begin
      $display("POWER PASS: %0d cycles checked, rail off twice for %0d cycles", checked_cycles, off_cycles_seen);
    end
    $finish;
  end

endmodule
