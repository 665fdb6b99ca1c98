// Flat timing self-test, slice

module upr_slice (clk_core, din, dout);
  input clk_core;
  input din;
  output dout;

  wire clknet;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire q_n;
  wire spare;

  BUFx4_ASAP7_75t_R clkbuf (.A(clk_core), .Y(clknet));
  HB4xp67_ASAP7_75t_R delay1 (.A(din), .Y(n1));
  HB4xp67_ASAP7_75t_R delay2 (.A(n1), .Y(n2));
  HB4xp67_ASAP7_75t_R delay3 (.A(n2), .Y(n3));
  HB4xp67_ASAP7_75t_R delay4 (.A(n3), .Y(n4));
  DFFHQNx1_ASAP7_75t_R \bank[0].capture_q  (.CLK(clknet), .D(n4), .QN(q_n));
  BUFx2_ASAP7_75t_R drive_out (.A(q_n), .Y(dout));
  INVx1_ASAP7_75t_R spare_inv (.A(din), .Y(spare));
endmodule
