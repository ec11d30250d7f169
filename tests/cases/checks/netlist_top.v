module pequin_ece (clk,
    ing_tvalid,
    ing_tready);
 input clk;
 input ing_tvalid;
 output ing_tready;

 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire net6;
 wire \word_valid[0] ;
 wire \word_valid[1] ;
 wire \word_valid[2] ;
 wire \word_valid[3] ;
 wire \word_hold[0] ;
 wire \word_hold[1] ;
 wire \word_hold[2] ;
 wire \word_hold[3] ;

 DFFHQNx1_ASAP7_75t_R ing_tvalid_reg (.CLK(clk),
    .D(ing_tvalid),
    .QN(net1));
 INVx1_ASAP7_75t_L _0001_ (.A(net1),
    .Y(net2));
 BUFx2_ASAP7_75t_R place10 (.A(net2),
    .Y(\word_valid[0] ));
 BUFx2_ASAP7_75t_R place11 (.A(net2),
    .Y(\word_valid[1] ));
 AND2x2_ASAP7_75t_L _0002_ (.A(net2),
    .B(clk),
    .Y(\word_valid[2] ));
 AND2x2_ASAP7_75t_L _0003_ (.A(net2),
    .B(ing_tvalid),
    .Y(\word_valid[3] ));
 NOR2x1_ASAP7_75t_L _0004_ (.A(\word_hold[0] ),
    .B(\word_hold[1] ),
    .Y(net3));
 DFFHQNx1_ASAP7_75t_R ing_tready_reg (.CLK(clk),
    .D(net3),
    .QN(ing_tready));
 gf_engine \g_engine[0].u_engine  (.clk(clk),
    .word_valid(\word_valid[0] ),
    .word_hold(\word_hold[0] ));
 gf_engine \g_engine[1].u_engine  (.clk(clk),
    .word_valid(\word_valid[1] ),
    .word_hold(\word_hold[1] ));
 gf_engine \g_engine[2].u_engine  (.clk(clk),
    .word_valid(\word_valid[2] ),
    .word_hold(\word_hold[2] ));
 gf_engine \g_engine[3].u_engine  (.clk(clk),
    .word_valid(\word_valid[3] ),
    .word_hold(\word_hold[3] ));
endmodule
