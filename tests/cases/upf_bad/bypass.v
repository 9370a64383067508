// Small top of the power intent check with u_bank1/res_valid also sent out unclamped
module lyndhurst_atc (clk,
    power_d,
    test_mode,
    lk_valid,
    result,
    early_valid);
 input clk;
 input power_d;
 input test_mode;
 input [1:0] lk_valid;
 output [5:0] result;
 output early_valid;

 wire b0_valid;
 wire b0_pa0;
 wire b0_pa1;
 wire b1_valid;
 wire b1_pa0;
 wire b1_pa0_buffered;
 wire b1_pa1;
 wire reg0_n;
 wire reg1_n;
 wire reg1;
 wire test_n;
 wire open0;
 wire open0_buffered;
 wire open1;

 atc_bank u_bank0 (.clk(clk),
    .lk_valid({lk_valid[1],
    lk_valid[0]}),
    .res_pa({b0_pa1,
    b0_pa0}),
    .res_valid(b0_valid));
 atc_bank u_bank1 (.clk(clk),
    .lk_valid(lk_valid),
    .res_pa({b1_pa1,
    b1_pa0}),
    .res_valid(b1_valid));
 SDFHx1_ASAP7_75t_R \u_pwr_ctrl.clamp_reg[0]$_SDFF_PP0_  (.CLK(clk),
    .QN(reg0_n),
    .D(power_d),
    .SE(test_mode),
    .SI(power_d));
 SDFHx1_ASAP7_75t_R \u_pwr_ctrl.clamp_reg[1]$_SDFF_PP0_  (.CLK(clk),
    .QN(reg1_n),
    .D(power_d),
    .SE(test_mode),
    .SI(reg0_n));
 INVx1_ASAP7_75t_R test_inverter (.A(test_mode),
    .Y(test_n));
 NAND2x1_ASAP7_75t_R open0_gate (.A(reg0_n),
    .B(test_n),
    .Y(open0));
 BUFx2_ASAP7_75t_R open0_buffer (.A(open0),
    .Y(open0_buffered));
 INVx1_ASAP7_75t_R reg1_inverter (.A(reg1_n),
    .Y(reg1));
 OR2x2_ASAP7_75t_R open1_gate (.A(reg1),
    .B(test_mode),
    .Y(open1));
 AND2x2_ASAP7_75t_R \u_clamp0.g_bit[0].u_and  (.A(b0_valid),
    .B(open0_buffered),
    .Y(result[0]));
 AND2x2_ASAP7_75t_R \u_clamp0.g_bit[1].u_and  (.A(b0_pa0),
    .B(open0_buffered),
    .Y(result[1]));
 AND2x2_ASAP7_75t_R \u_clamp0.g_bit[2].u_and  (.A(b0_pa1),
    .B(open0),
    .Y(result[2]));
 AND2x2_ASAP7_75t_R \u_clamp1.g_bit[0].u_and  (.A(b1_valid),
    .B(open1),
    .Y(result[3]));
 BUFx2_ASAP7_75t_R b1_pa0_buffer (.A(b1_pa0),
    .Y(b1_pa0_buffered));
 AND2x2_ASAP7_75t_R \u_clamp1.g_bit[1].u_and  (.A(b1_pa0_buffered),
    .B(open1),
    .Y(result[4]));
 AND2x2_ASAP7_75t_R \u_clamp1.g_bit[2].u_and  (.A(b1_pa1),
    .B(open1),
    .Y(result[5]));
 assign early_valid = b1_valid;
endmodule
