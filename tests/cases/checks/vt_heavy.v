// Lane netlist with two SLVT cells in five

module dmp_lane (a, b, y);
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;

 TAPCELL_ASAP7_75t_L tap_1 ();
 INVx1_ASAP7_75t_L u1 (.A(a), .Y(n1));
 NAND2x1_ASAP7_75t_SL u2 (.A(n1), .B(b), .Y(n2));
 INVx1_ASAP7_75t_L u3 (.A(n2), .Y(n3));
 NOR2x1_ASAP7_75t_SL u4 (.A(n3), .B(a), .Y(n4));
 BUFx2_ASAP7_75t_L u5 (.A(n4), .Y(y));
endmodule
