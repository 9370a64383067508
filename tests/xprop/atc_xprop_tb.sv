// Four-state run from an unknown start, in which no control output may be unknown after the resets
module atc_xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "atc_harness.svh"

  localparam int MIN_CHECKED_CYCLES = 1500;

  // Control outputs of the block, and of each bank ahead of its clamps
  wire [18:0] core_controls = {req_ready, rsp_valid, rsp_hit, miss_valid, fill_ready, inv_ready, inv_done, pwr_off_req};
  wire [1:0] apb_controls = {apb_pready, apb_pslverr};
  wire [8:0] bank_controls [8];

  assign bank_controls[0] = {dut.u_bank0.lk_pop, dut.u_bank0.res_valid, dut.u_bank0.res_hit, dut.u_bank0.op_pop,
                             dut.u_bank0.inv_fin, dut.u_bank0.init_done};
  assign bank_controls[1] = {dut.u_bank1.lk_pop, dut.u_bank1.res_valid, dut.u_bank1.res_hit, dut.u_bank1.op_pop,
                             dut.u_bank1.inv_fin, dut.u_bank1.init_done};
  assign bank_controls[2] = {dut.u_bank2.lk_pop, dut.u_bank2.res_valid, dut.u_bank2.res_hit, dut.u_bank2.op_pop,
                             dut.u_bank2.inv_fin, dut.u_bank2.init_done};
  assign bank_controls[3] = {dut.u_bank3.lk_pop, dut.u_bank3.res_valid, dut.u_bank3.res_hit, dut.u_bank3.op_pop,
                             dut.u_bank3.inv_fin, dut.u_bank3.init_done};
  assign bank_controls[4] = {dut.u_bank4.lk_pop, dut.u_bank4.res_valid, dut.u_bank4.res_hit, dut.u_bank4.op_pop,
                             dut.u_bank4.inv_fin, dut.u_bank4.init_done};
  assign bank_controls[5] = {dut.u_bank5.lk_pop, dut.u_bank5.res_valid, dut.u_bank5.res_hit, dut.u_bank5.op_pop,
                             dut.u_bank5.inv_fin, dut.u_bank5.init_done};
  assign bank_controls[6] = {dut.u_bank6.lk_pop, dut.u_bank6.res_valid, dut.u_bank6.res_hit, dut.u_bank6.op_pop,
                             dut.u_bank6.inv_fin, dut.u_bank6.init_done};
  assign bank_controls[7] = {dut.u_bank7.lk_pop, dut.u_bank7.res_valid, dut.u_bank7.res_hit, dut.u_bank7.op_pop,
                             dut.u_bank7.inv_fin, dut.u_bank7.init_done};

  bit core_checked = 0;
  bit apb_checked = 0;
  bit banks_checked = 0;
  int core_cycles = 0;
  int apb_cycles = 0;
  int bank_cycles = 0;

  always @(negedge clk) begin
    if (core_checked) begin
      core_cycles++;
      if ($isunknown(core_controls)) begin
        fail($sformatf("core control outputs %b (ready, valid, hit, miss, fill, inv, done, pwr_off_req)", core_controls));
      end
    end
    if (banks_checked) begin
      bank_cycles++;
      for (int bank = 0; bank < 8; bank++) begin
        if ($isunknown(bank_controls[bank])) begin
          fail($sformatf("u_bank%0d control outputs %b", bank, bank_controls[bank]));
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_checked) begin
      apb_cycles++;
      if ($isunknown(apb_controls)) begin
        fail($sformatf("apb_pready and apb_pslverr are %b", apb_controls));
      end
    end
  end

  // Lookups on all four ports at once
  task automatic lookups_on_every_port(input bit [15:0] ctx, input bit [56:0] va, input bit expect_hit,
                                       input bit [51:0] expect_pa, input bit [3:0] expect_perm);
    fork
      expect_lookup(0, ctx, va, expect_hit, expect_pa, expect_perm);
      expect_lookup(1, ctx, va | 57'h0_0123, expect_hit, expect_pa | 52'h0_0123, expect_perm);
      expect_lookup(2, ctx, va | 57'h0_4560, expect_hit, expect_pa | 52'h0_4560, expect_perm);
      expect_lookup(3, ctx, va | 57'h0_7890, expect_hit, expect_pa | 52'h0_7890, expect_perm);
    join
  endtask

  bit [15:0] ctx = 16'h3a51;
  bit [56:0] giga_va = 57'h0_1234_4000_0000;
  bit [35:0] giga_pa = 36'h7_6540_0000;
  bit [56:0] region_va;
  bit [56:0] page_va;
  bit [35:0] page_pa = 36'h0_abcd_ef00;
  bit [31:0] data;

  initial begin
    // The block must start unknown, or the run proves nothing
    #0.1;
    if (!$isunknown({rsp_valid, miss_valid, inv_done, pwr_off_req})) begin
      fail("the control outputs are known before the first edge: the run does not start from unknown");
    end

    reset_block();
    core_checked = 1;
    apb_checked = 1;

    // Registers
    apb_read(ADDR_ID, 1'b0, data);
    if (data !== ID_VALUE) begin
      fail($sformatf("ID reads %h", data));
    end
    apb_read(ADDR_UNMAPPED, 1'b1, data);
    apb_write(ADDR_CTRL, 32'h1);

    // The top answers while the banks clear
    lookups_on_every_port(ctx, giga_va, 1'b0, '0, '0);
    fill(SIZE_1G, ctx, giga_va, giga_pa, 4'h5);
    fence();
    lookups_on_every_port(ctx, giga_va, 1'b1, {giga_pa[35:14], giga_va[29:0]}, 4'h5);

    // Banks on
    wait_state(STATE_ON, 5000.0);
    banks_checked = 1;
    region_va = aim_bank(ctx ^ 16'h0100, 57'h0_0777_0003_0000, 2);
    page_va = aim_bank(ctx ^ 16'h0100, 57'h0_0555_0080_0000, 6);
    fill(SIZE_64K, ctx ^ 16'h0100, region_va, 36'h1_2345_6789, 4'h3);
    fill(SIZE_2M, ctx ^ 16'h0100, page_va, page_pa, 4'h9);
    fence();
    lookups_on_every_port(ctx ^ 16'h0100, region_va, 1'b1, {36'h1_2345_6789, 16'h0000}, 4'h3);
    lookups_on_every_port(ctx ^ 16'h0100, page_va, 1'b1, {page_pa[35:5], page_va[20:0]}, 4'h9);
    invalidate(2'd1, ctx ^ 16'h0100, '0, '0);
    lookups_on_every_port(ctx ^ 16'h0100, region_va, 1'b0, '0, '0);

    while (core_cycles < MIN_CHECKED_CYCLES) begin
      @(negedge clk);
    end
    if (errors == 0 && misses == 0) begin
      fail("no miss reached the miss port");
    end
    if (errors != 0) begin
      $error("XPROP FAIL: %0d errors", errors);
    end else begin
      $display("XPROP PASS: %0d core, %0d APB and %0d bank cycles checked", core_cycles, apb_cycles, bank_cycles);
    end
    $finish;
  end

endmodule
