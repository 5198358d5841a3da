module slvt_over_limit (a, b, y);
 input a;
 input b;
 output y;
 wire n1;
 wire n2;
 NAND2xp33_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_R g3 (.A(n2), .Y(y));
endmodule
