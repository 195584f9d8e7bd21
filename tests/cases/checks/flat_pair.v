// Two copies of a small block, for the flat timing check

module flat_block (clk, d, q);
 input clk;
 input d;
 output q;

 wire n1;
 wire n2;

 DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk), .D(d), .QN(n1));
 INVx1_ASAP7_75t_L u1 (.A(n1), .Y(n2));
 DFFHQNx1_ASAP7_75t_L r2 (.CLK(clk), .D(n2), .QN(q));
endmodule

module flat_pair (clk, d, q);
 input clk;
 input d;
 output q;

 wire link;

 flat_block u_first (.clk(clk), .d(d), .q(link));
 flat_block u_second (.clk(clk), .d(link), .q(q));
endmodule
