// ------------------------------------------------------------------
// toy.v  Netlist of a small block for the views check
// ------------------------------------------------------------------

module toy (clk_rf,
    rst_n,
    test_mode,
    din,
    dout);
 input clk_rf;
 input rst_n;
 input test_mode;
 input [1:0] din;
 output dout;

 wire q;

 DFFHQNx1_ASAP7_75t_L q_reg (.CLK(clk_rf),
    .D(din[0]),
    .QN(q));
 INVx1_ASAP7_75t_L u_out (.A(q),
    .Y(dout));
 TAPCELL_ASAP7_75t_L TAP_0 ();
endmodule
