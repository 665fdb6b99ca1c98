// Flat timing self-test, top

module upr_top (clk_core, data_in, data_out);
  input clk_core;
  input data_in;
  output data_out;

  wire clknet;
  wire launch_d;
  wire launch_q_n;
  wire link;
  wire result;

  BUFx4_ASAP7_75t_R clkbuf (.A(clk_core), .Y(clknet));
  BUFx2_ASAP7_75t_R input_buf (.A(data_in), .Y(launch_d));
  DFFHQNx1_ASAP7_75t_R launch_q (.CLK(clknet), .D(launch_d), .QN(launch_q_n));
  upr_slice u_slice0 (.clk_core(clknet), .din(launch_q_n), .dout(link));
  upr_slice u_slice1 (.clk_core(clknet), .din(link), .dout(result));
  BUFx2_ASAP7_75t_R output_buf (.A(result), .Y(data_out));
endmodule
