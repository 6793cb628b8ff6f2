module vt_share_bad (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire ab;
  wire abc;
  wire abc_n;
  wire q;

  AND2x2_ASAP7_75t_SL u_and (.A(a), .B(b), .Y(ab));
  OR2x2_ASAP7_75t_SL u_or (.A(ab), .B(c), .Y(abc));
  INVx1_ASAP7_75t_SL u_invert (.A(abc), .Y(abc_n));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(abc_n), .QN(q));
  BUFx2_ASAP7_75t_R u_buffer (.A(q), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
