// Lane netlist with more SLVT cells than the share allows
module rtmr_lane (a, y);
  input a;
  output y;
  wire n1, n2;
  INVx2_ASAP7_75t_SL u_first (.A(a), .Y(n1));
  INVx2_ASAP7_75t_SL u_second (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L u_third (.A(n2), .Y(y));
  FILLERxp5_ASAP7_75t_R u_fill ();
endmodule
