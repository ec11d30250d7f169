module gf_engine (clk,
    word_valid,
    word_hold);
 input clk;
 input word_valid;
 output word_hold;

 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire net6;
 wire net7;
 wire net8;
 wire net9;

 BUFx2_ASAP7_75t_R hold1 (.A(word_valid),
    .Y(net1));
 BUFx2_ASAP7_75t_R hold2 (.A(net1),
    .Y(net2));
 BUFx2_ASAP7_75t_R hold3 (.A(net2),
    .Y(net3));
 DFFHQNx1_ASAP7_75t_R \input_valid_reg  (.CLK(clk),
    .D(net3),
    .QN(net4));
 INVx1_ASAP7_75t_L _101_ (.A(net4),
    .Y(net5));
 NAND2x1_ASAP7_75t_L _102_ (.A(net5),
    .B(net4),
    .Y(net6));
 NOR2x1_ASAP7_75t_L _103_ (.A(net6),
    .B(net5),
    .Y(net7));
 DFFHQNx1_ASAP7_75t_R \stage_reg  (.CLK(clk),
    .D(net7),
    .QN(net8));
 INVx1_ASAP7_75t_L _104_ (.A(net8),
    .Y(net9));
 DFFHQNx1_ASAP7_75t_R \hold_reg  (.CLK(clk),
    .D(net9),
    .QN(word_hold));
endmodule
