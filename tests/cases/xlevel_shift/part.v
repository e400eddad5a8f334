// partition of the shift-mode bad case: the channel output leaves from an early register

module case_shift_part (core_clk, ch_clk, ch_req_valid);
  input core_clk;
  input ch_clk;
  output ch_req_valid;

  wire ch_clk_1;
  wire ch_clk_2;
  wire ch_clk_3;
  wire tree_q;
  wire tree_d;
  wire early_d;

  BUFx2_ASAP7_75t_R ch_buf_1 (.A(ch_clk), .Y(ch_clk_1));
  BUFx2_ASAP7_75t_R ch_buf_2 (.A(ch_clk_1), .Y(ch_clk_2));
  BUFx2_ASAP7_75t_R ch_buf_3 (.A(ch_clk_2), .Y(ch_clk_3));

  DFFHQNx1_ASAP7_75t_R tree_reg (.CLK(ch_clk_3), .D(tree_d), .QN(tree_q));
  INVx1_ASAP7_75t_R tree_inv (.A(tree_q), .Y(tree_d));

  DFFHQNx1_ASAP7_75t_R early_reg (.CLK(core_clk), .D(early_d), .QN(ch_req_valid));
  INVx1_ASAP7_75t_R early_inv (.A(ch_req_valid), .Y(early_d));
endmodule
