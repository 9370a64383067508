// Scan shift through every chain of the bank partition's netlist
module atc_bank_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "chains.svh"

  localparam int PATTERN_BITS = 64;
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  atc_bank dut (
    .clk(clk),
    .rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lk_valid('0),
    .lk_slot('0),
    .lk_ctx('0),
    .lk_va('0),
    .lk_set64('0),
    .lk_set2m('0),
    .lk_pop(),
    .res_valid(),
    .res_port(),
    .res_slot(),
    .res_hit(),
    .res_pa(),
    .res_perm(),
    .res_credit(1'b0),
    .op_valid(1'b0),
    .op_kind('0),
    .op_ctx('0),
    .op_va('0),
    .op_pa('0),
    .op_perm('0),
    .op_pages('0),
    .op_pop(),
    .inv_fin(),
    .init_done()
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  `include "scan_shift.svh"

  initial begin
    shift_and_compare();
    $finish;
  end

endmodule
