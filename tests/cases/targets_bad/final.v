// Final netlist for the target check's bad case: three of five cells are SLVT
module smse (clk_core,
    in,
    out);
 input clk_core;
 input in;
 output out;

 wire n1;
 wire n2;
 wire n3;
 wire n4;

 SDFHx1_ASAP7_75t_R \u_flop.q_reg  (.CLK(clk_core),
    .D(in),
    .SE(n4),
    .SI(n4),
    .QN(n1));
 INVx1_ASAP7_75t_SL u_inv_0 (.A(n1),
    .Y(n2));
 NAND2x1_ASAP7_75t_SL u_nand (.A(n2),
    .B(in),
    .Y(n3));
 INVx1_ASAP7_75t_SL u_inv_1 (.A(n3),
    .Y(out));
 TIELOx1_ASAP7_75t_R u_tie (.L(n4));
 TAPCELL_ASAP7_75t_R TAP_0 ();
 FILLER_ASAP7_75t_SL FILLER_0 ();
 FILLER_ASAP7_75t_SL FILLER_1 ();
 fakeram_256x64 u_macro ();
endmodule
