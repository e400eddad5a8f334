// top of the shift-mode bad case: one copy of the partition

module case_shift_top (core_clk, ch0_clk, ch0_req_valid);
  input core_clk;
  input ch0_clk;
  output ch0_req_valid;

  wire request;

  case_shift_part u_channel0 (.core_clk(core_clk), .ch_clk(ch0_clk), .ch_req_valid(request));
  BUFx2_ASAP7_75t_R out_buf (.A(request), .Y(ch0_req_valid));
endmodule
