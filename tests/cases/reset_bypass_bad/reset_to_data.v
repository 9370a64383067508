// Fault: the raw reset reaches a register's D pin through an AND gate, past the synchroniser.
module lyndhurst_atc (clk,
    rst_n,
    test_mode,
    d,
    q);
 input clk;
 input rst_n;
 input test_mode;
 input d;
 output q;

 wire rst_buffered;
 wire test_n;
 wire one;
 wire stage1_n;
 wire stage1;
 wire stage2_n;
 wire stage2;
 wire stage2_copy0;
 wire stage2_copy1;
 wire core_rst_n;
 wire data_next;
 wire q_n;
 wire early_next;
 wire early_n;

 BUFx2_ASAP7_75t_R input1 (.A(rst_n),
    .Y(rst_buffered));
 INVx1_ASAP7_75t_R _101_ (.A(test_mode),
    .Y(test_n));
 TIEHIx1_ASAP7_75t_R _102_ (.H(one));
 DFFASRHQNx1_ASAP7_75t_R \u_reset_sync.stage1$_DFF_PN0_  (.CLK(clk),
    .D(one),
    .QN(stage1_n),
    .RESETN(rst_buffered),
    .SETN(one));
 INVx1_ASAP7_75t_R _103_ (.A(stage1_n),
    .Y(stage1));
 DFFASRHQNx1_ASAP7_75t_R \u_reset_sync.stage2$_DFF_PN0_  (.CLK(clk),
    .D(stage1),
    .QN(stage2_n),
    .RESETN(rst_buffered),
    .SETN(one));
 INVx1_ASAP7_75t_R _104_ (.A(stage2_n),
    .Y(stage2));
 BUFx2_ASAP7_75t_R rebuffer1 (.A(stage2),
    .Y(stage2_copy0));
 BUFx2_ASAP7_75t_R rebuffer2 (.A(stage2),
    .Y(stage2_copy1));
 OA222x2_ASAP7_75t_R _105_ (.A1(test_n),
    .A2(rst_buffered),
    .B1(test_mode),
    .B2(stage2_copy0),
    .C1(rst_buffered),
    .C2(stage2_copy1),
    .Y(core_rst_n));
 AND2x2_ASAP7_75t_R _106_ (.A(d),
    .B(core_rst_n),
    .Y(data_next));
 DFFHQNx1_ASAP7_75t_R \data_reg$_DFF_P_  (.CLK(clk),
    .D(data_next),
    .QN(q_n));
 INVx1_ASAP7_75t_R _107_ (.A(q_n),
    .Y(q));
 AND2x2_ASAP7_75t_R _108_ (.A(d),
    .B(rst_buffered),
    .Y(early_next));
 DFFHQNx1_ASAP7_75t_R \early_reg$_DFF_P_  (.CLK(clk),
    .D(early_next),
    .QN(early_n));
endmodule
