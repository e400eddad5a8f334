// top of the flat timing check's bad case: two copies of the partition in a chain

module case_top (core_clk, data_in, data_out);
  input core_clk;
  input data_in;
  output data_out;

  wire clk_top;
  wire in_q;
  wire top_q;
  wire link0;
  wire link1;

  BUFx4_ASAP7_75t_R clk_root (.A(core_clk), .Y(clk_top));
  BUFx2_ASAP7_75t_R in_buf (.A(data_in), .Y(in_q));
  DFFHQNx1_ASAP7_75t_R launch_reg (.CLK(clk_top), .D(in_q), .QN(top_q));

  case_part u_channel0 (.core_clk(clk_top), .link_in(top_q), .link_out(link0));
  case_part u_channel1 (.core_clk(clk_top), .link_in(link0), .link_out(link1));

  DFFHQNx1_ASAP7_75t_R capture_reg (.CLK(clk_top), .D(link1), .QN(data_out));
endmodule
