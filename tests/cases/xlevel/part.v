// partition of the flat timing check's bad case: three registers, each one clock buffer later

module case_part (core_clk, link_in, link_out);
  input core_clk;
  input link_in;
  output link_out;

  wire clk_mid;
  wire clk_late;
  wire early_q;
  wire mid_d;
  wire mid_q;
  wire late_d;

  BUFx2_ASAP7_75t_R clk_buf_mid (.A(core_clk), .Y(clk_mid));
  BUFx2_ASAP7_75t_R clk_buf_late (.A(clk_mid), .Y(clk_late));

  DFFHQNx1_ASAP7_75t_R early_reg (.CLK(core_clk), .D(link_in), .QN(early_q));
  INVx1_ASAP7_75t_R mid_inv (.A(early_q), .Y(mid_d));
  DFFHQNx1_ASAP7_75t_R mid_reg (.CLK(clk_mid), .D(mid_d), .QN(mid_q));
  INVx1_ASAP7_75t_R late_inv (.A(mid_q), .Y(late_d));
  DFFHQNx1_ASAP7_75t_R late_reg (.CLK(clk_late), .D(late_d), .QN(link_out));
endmodule
