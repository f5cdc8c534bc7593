// Top netlist within the share on its own
module rtmr_top (a, y);
  input a;
  output y;
  wire n1;
  BUFx2_ASAP7_75t_L u_edge (.A(a), .Y(n1));
  rtmr_lane u_lane0 (.a(n1), .y(y));
endmodule
