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

 DFFHQNx1_ASAP7_75t_R \input_valid_reg  (.CLK(clk),
    .D(word_valid),
    .QN(net1));
 DFFHQNx1_ASAP7_75t_R \hold_reg  (.CLK(clk),
    .D(net9),
    .QN(word_hold));
 INVx1_ASAP7_75t_SL _101_ (.A(net1),
    .Y(net2));
 XOR2x1_ASAP7_75t_SL _102_ (.A(net2),
    .B(net1),
    .Y(net3));
 XNOR2x1_ASAP7_75t_SL _103_ (.A(net3),
    .B(net2),
    .Y(net4));
 NAND2x1_ASAP7_75t_SL _104_ (.A(net4),
    .B(net3),
    .Y(net5));
 NOR2x1_ASAP7_75t_SL _105_ (.A(net5),
    .B(net4),
    .Y(net6));
 AND2x2_ASAP7_75t_SL _106_ (.A(net6),
    .B(net5),
    .Y(net7));
 INVx1_ASAP7_75t_L _107_ (.A(net7),
    .Y(net8));
 BUFx2_ASAP7_75t_R place5 (.A(net8),
    .Y(net9));
endmodule
