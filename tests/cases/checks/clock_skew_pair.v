// Two copies of a small block with skewed clocks, for the clock skew check
//
// Written by hand after the flat timing pair. The clock of u_second passes
// three HB4xp67 delay cells in the top, so the mean clock arrival of that
// copy lies far behind those of u_first and the top's own register.

module clock_skew_block (clk, d, q);
 input clk;
 input d;
 output q;

 wire n1;
 wire n2;

 DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk), .D(d), .QN(n1));
 INVx1_ASAP7_75t_L u1 (.A(n1), .Y(n2));
 DFFHQNx1_ASAP7_75t_L r2 (.CLK(clk), .D(n2), .QN(q));
endmodule

module clock_skew_pair (clk, d, q);
 input clk;
 input d;
 output q;

 wire clk_delay1;
 wire clk_delay2;
 wire clk_late;
 wire link;
 wire last;

 HB4xp67_ASAP7_75t_L u_delay1 (.A(clk), .Y(clk_delay1));
 HB4xp67_ASAP7_75t_L u_delay2 (.A(clk_delay1), .Y(clk_delay2));
 HB4xp67_ASAP7_75t_L u_delay3 (.A(clk_delay2), .Y(clk_late));
 clock_skew_block u_first (.clk(clk), .d(d), .q(link));
 clock_skew_block u_second (.clk(clk_late), .d(link), .q(last));
 DFFHQNx1_ASAP7_75t_L r_out (.CLK(clk), .D(last), .QN(q));
endmodule
