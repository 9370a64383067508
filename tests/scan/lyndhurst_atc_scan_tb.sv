// Scan shift through every chain of the top's netlist with its eight partitions
module lyndhurst_atc_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "chains.svh"

  localparam int PATTERN_BITS = 64;
  localparam real PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 16;

  // Both clocks shift at 10 ns from their own ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  lyndhurst_atc dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(clk),
    .presetn(presetn),
    .req0_valid(1'b0),
    .req0_tag('0),
    .req0_ctx('0),
    .req0_va('0),
    .req0_ready(),
    .req1_valid(1'b0),
    .req1_tag('0),
    .req1_ctx('0),
    .req1_va('0),
    .req1_ready(),
    .req2_valid(1'b0),
    .req2_tag('0),
    .req2_ctx('0),
    .req2_va('0),
    .req2_ready(),
    .req3_valid(1'b0),
    .req3_tag('0),
    .req3_ctx('0),
    .req3_va('0),
    .req3_ready(),
    .rsp0_valid(),
    .rsp0_tag(),
    .rsp0_hit(),
    .rsp0_pa(),
    .rsp0_perm(),
    .rsp1_valid(),
    .rsp1_tag(),
    .rsp1_hit(),
    .rsp1_pa(),
    .rsp1_perm(),
    .rsp2_valid(),
    .rsp2_tag(),
    .rsp2_hit(),
    .rsp2_pa(),
    .rsp2_perm(),
    .rsp3_valid(),
    .rsp3_tag(),
    .rsp3_hit(),
    .rsp3_pa(),
    .rsp3_perm(),
    .miss_valid(),
    .miss_ctx(),
    .miss_va(),
    .miss_ready(1'b0),
    .fill_valid(1'b0),
    .fill_ctx('0),
    .fill_va('0),
    .fill_pa('0),
    .fill_perm('0),
    .fill_size('0),
    .fill_ready(),
    .inv_valid(1'b0),
    .inv_ctx('0),
    .inv_va('0),
    .inv_pages('0),
    .inv_scope('0),
    .inv_ready(),
    .inv_done(),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .pwr_off_req(),
    .pwr_good(1'b1),
    .test_mode(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  `include "scan_shift.svh"

  // The scan output stages clear with the core reset, so it is released first
  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(negedge clk);
    scan_en = 1'b1;
    shift_and_compare();
    $finish;
  end

endmodule
