// Litija-PLM top-level testbench

`include "plm_defines.vh"

module plm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import plm_ref_pkg::*;
  import plm_tb_pkg::*;

  localparam real CH_PERIOD = 1.25;
  localparam int  QUEUE_LIMIT = 24;
  localparam int  STALL_LIMIT = 8000;
  // The target is one line every two cycles. The floor sits under the rate
  // that the design reaches, so that a slower design fails here.
  localparam real WORKLOAD_FLOOR = 0.45;

  // Inputs change this long after the clock edge, so that no simulator can let
  // a flop behind a clock gate see the new value at the same edge.
  localparam realtime DRIVE_SKEW = 0.1;

  typedef struct {
    bit [1:0]   op;
    bit [29:0]  addr;
    bit [255:0] data;
    bit [31:0]  mask;
    bit [7:0]   tag;
    bit         second;
    bit         settled;
    int         lock_max;
  } beat_t;

  // run settings
  string  test_name;
  int     seed;
  real    core_period;

  // clocks and resets
  logic   core_clk;
  logic   core_rst_n;
  logic   ch_clk [8];
  logic   ch_rst_n [8];

  // fabric ports
  logic         fab_wr_valid;
  wire          fab_wr_ready;
  logic [1:0]   fab_wr_op;
  logic [29:0]  fab_wr_addr;
  logic [255:0] fab_wr_data;
  logic [31:0]  fab_wr_mask;
  logic [7:0]   fab_wr_tag;
  wire          fab_rd_valid;
  logic         fab_rd_ready;
  wire  [255:0] fab_rd_data;
  wire  [7:0]   fab_rd_tag;
  wire          fab_rd_last;
  wire          fab_rd_error;
  wire          fab_error_irq;

  // controller ports
  wire          ch_req_valid [8];
  wire          ch_req_ready [8];
  wire          ch_req_write [8];
  wire  [2:0]   ch_req_tag [8];
  wire  [26:0]  ch_req_addr [8];
  wire  [255:0] ch_req_data [8];
  wire  [31:0]  ch_req_mask [8];
  wire          ch_req_last [8];
  wire          ch_rsp_valid [8];
  wire  [2:0]   ch_rsp_tag [8];
  wire  [255:0] ch_rsp_data [8];
  wire  [31:0]  ch_rsp_mask [8];
  wire          ch_rsp_last [8];

  wire  [`PLM_TOP_SCAN-1:0] scan_out;

  litija_plm dut (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .fab_wr_valid(fab_wr_valid),
      .fab_wr_ready(fab_wr_ready),
      .fab_wr_op(fab_wr_op),
      .fab_wr_addr(fab_wr_addr),
      .fab_wr_data(fab_wr_data),
      .fab_wr_mask(fab_wr_mask),
      .fab_wr_tag(fab_wr_tag),
      .fab_rd_valid(fab_rd_valid),
      .fab_rd_ready(fab_rd_ready),
      .fab_rd_data(fab_rd_data),
      .fab_rd_tag(fab_rd_tag),
      .fab_rd_last(fab_rd_last),
      .fab_rd_error(fab_rd_error),
      .fab_error_irq(fab_error_irq),
      .ch0_clk(ch_clk[0]),
      .ch0_rst_n(ch_rst_n[0]),
      .ch0_req_valid(ch_req_valid[0]),
      .ch0_req_ready(ch_req_ready[0]),
      .ch0_req_write(ch_req_write[0]),
      .ch0_req_tag(ch_req_tag[0]),
      .ch0_req_addr(ch_req_addr[0]),
      .ch0_req_data(ch_req_data[0]),
      .ch0_req_mask(ch_req_mask[0]),
      .ch0_req_last(ch_req_last[0]),
      .ch0_rsp_valid(ch_rsp_valid[0]),
      .ch0_rsp_tag(ch_rsp_tag[0]),
      .ch0_rsp_data(ch_rsp_data[0]),
      .ch0_rsp_mask(ch_rsp_mask[0]),
      .ch0_rsp_last(ch_rsp_last[0]),

      .ch1_clk(ch_clk[1]),
      .ch1_rst_n(ch_rst_n[1]),
      .ch1_req_valid(ch_req_valid[1]),
      .ch1_req_ready(ch_req_ready[1]),
      .ch1_req_write(ch_req_write[1]),
      .ch1_req_tag(ch_req_tag[1]),
      .ch1_req_addr(ch_req_addr[1]),
      .ch1_req_data(ch_req_data[1]),
      .ch1_req_mask(ch_req_mask[1]),
      .ch1_req_last(ch_req_last[1]),
      .ch1_rsp_valid(ch_rsp_valid[1]),
      .ch1_rsp_tag(ch_rsp_tag[1]),
      .ch1_rsp_data(ch_rsp_data[1]),
      .ch1_rsp_mask(ch_rsp_mask[1]),
      .ch1_rsp_last(ch_rsp_last[1]),

      .ch2_clk(ch_clk[2]),
      .ch2_rst_n(ch_rst_n[2]),
      .ch2_req_valid(ch_req_valid[2]),
      .ch2_req_ready(ch_req_ready[2]),
      .ch2_req_write(ch_req_write[2]),
      .ch2_req_tag(ch_req_tag[2]),
      .ch2_req_addr(ch_req_addr[2]),
      .ch2_req_data(ch_req_data[2]),
      .ch2_req_mask(ch_req_mask[2]),
      .ch2_req_last(ch_req_last[2]),
      .ch2_rsp_valid(ch_rsp_valid[2]),
      .ch2_rsp_tag(ch_rsp_tag[2]),
      .ch2_rsp_data(ch_rsp_data[2]),
      .ch2_rsp_mask(ch_rsp_mask[2]),
      .ch2_rsp_last(ch_rsp_last[2]),

      .ch3_clk(ch_clk[3]),
      .ch3_rst_n(ch_rst_n[3]),
      .ch3_req_valid(ch_req_valid[3]),
      .ch3_req_ready(ch_req_ready[3]),
      .ch3_req_write(ch_req_write[3]),
      .ch3_req_tag(ch_req_tag[3]),
      .ch3_req_addr(ch_req_addr[3]),
      .ch3_req_data(ch_req_data[3]),
      .ch3_req_mask(ch_req_mask[3]),
      .ch3_req_last(ch_req_last[3]),
      .ch3_rsp_valid(ch_rsp_valid[3]),
      .ch3_rsp_tag(ch_rsp_tag[3]),
      .ch3_rsp_data(ch_rsp_data[3]),
      .ch3_rsp_mask(ch_rsp_mask[3]),
      .ch3_rsp_last(ch_rsp_last[3]),

      .ch4_clk(ch_clk[4]),
      .ch4_rst_n(ch_rst_n[4]),
      .ch4_req_valid(ch_req_valid[4]),
      .ch4_req_ready(ch_req_ready[4]),
      .ch4_req_write(ch_req_write[4]),
      .ch4_req_tag(ch_req_tag[4]),
      .ch4_req_addr(ch_req_addr[4]),
      .ch4_req_data(ch_req_data[4]),
      .ch4_req_mask(ch_req_mask[4]),
      .ch4_req_last(ch_req_last[4]),
      .ch4_rsp_valid(ch_rsp_valid[4]),
      .ch4_rsp_tag(ch_rsp_tag[4]),
      .ch4_rsp_data(ch_rsp_data[4]),
      .ch4_rsp_mask(ch_rsp_mask[4]),
      .ch4_rsp_last(ch_rsp_last[4]),

      .ch5_clk(ch_clk[5]),
      .ch5_rst_n(ch_rst_n[5]),
      .ch5_req_valid(ch_req_valid[5]),
      .ch5_req_ready(ch_req_ready[5]),
      .ch5_req_write(ch_req_write[5]),
      .ch5_req_tag(ch_req_tag[5]),
      .ch5_req_addr(ch_req_addr[5]),
      .ch5_req_data(ch_req_data[5]),
      .ch5_req_mask(ch_req_mask[5]),
      .ch5_req_last(ch_req_last[5]),
      .ch5_rsp_valid(ch_rsp_valid[5]),
      .ch5_rsp_tag(ch_rsp_tag[5]),
      .ch5_rsp_data(ch_rsp_data[5]),
      .ch5_rsp_mask(ch_rsp_mask[5]),
      .ch5_rsp_last(ch_rsp_last[5]),

      .ch6_clk(ch_clk[6]),
      .ch6_rst_n(ch_rst_n[6]),
      .ch6_req_valid(ch_req_valid[6]),
      .ch6_req_ready(ch_req_ready[6]),
      .ch6_req_write(ch_req_write[6]),
      .ch6_req_tag(ch_req_tag[6]),
      .ch6_req_addr(ch_req_addr[6]),
      .ch6_req_data(ch_req_data[6]),
      .ch6_req_mask(ch_req_mask[6]),
      .ch6_req_last(ch_req_last[6]),
      .ch6_rsp_valid(ch_rsp_valid[6]),
      .ch6_rsp_tag(ch_rsp_tag[6]),
      .ch6_rsp_data(ch_rsp_data[6]),
      .ch6_rsp_mask(ch_rsp_mask[6]),
      .ch6_rsp_last(ch_rsp_last[6]),

      .ch7_clk(ch_clk[7]),
      .ch7_rst_n(ch_rst_n[7]),
      .ch7_req_valid(ch_req_valid[7]),
      .ch7_req_ready(ch_req_ready[7]),
      .ch7_req_write(ch_req_write[7]),
      .ch7_req_tag(ch_req_tag[7]),
      .ch7_req_addr(ch_req_addr[7]),
      .ch7_req_data(ch_req_data[7]),
      .ch7_req_mask(ch_req_mask[7]),
      .ch7_req_last(ch_req_last[7]),
      .ch7_rsp_valid(ch_rsp_valid[7]),
      .ch7_rsp_tag(ch_rsp_tag[7]),
      .ch7_rsp_data(ch_rsp_data[7]),
      .ch7_rsp_mask(ch_rsp_mask[7]),
      .ch7_rsp_last(ch_rsp_last[7]),
      .scan_en(1'b0),
      .scan_in({`PLM_TOP_SCAN{1'b0}}),
      .scan_out(scan_out)
  );

  for (genvar c = 0; c < 8; c++) begin : controller
    plm_ctrl_model u_model (
        .clk(ch_clk[c]),
        .rst_n(ch_rst_n[c]),
        .channel(3'(c)),
        .req_valid(ch_req_valid[c]),
        .req_ready(ch_req_ready[c]),
        .req_write(ch_req_write[c]),
        .req_tag(ch_req_tag[c]),
        .req_addr(ch_req_addr[c]),
        .req_data(ch_req_data[c]),
        .req_mask(ch_req_mask[c]),
        .req_last(ch_req_last[c]),
        .rsp_valid(ch_rsp_valid[c]),
        .rsp_tag(ch_rsp_tag[c]),
        .rsp_data(ch_rsp_data[c]),
        .rsp_mask(ch_rsp_mask[c]),
        .rsp_last(ch_rsp_last[c])
    );
  end

  // clocks
  initial begin
    core_clk = 0;
    core_period = 0.7407;
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2) core_clk = ~core_clk;
  end

  // Each channel clock gets its own phase against the core clock and the others.
  for (genvar c = 0; c < 8; c++) begin : channel_clock
    initial begin
      int phase_seed;
      phase_seed = 1;
      void'($value$plusargs("seed=%d", phase_seed));
      ch_clk[c] = 0;
      #(((phase_seed * 389 + c * 157) % 1250) * 0.001);
      forever #(CH_PERIOD / 2) ch_clk[c] = ~ch_clk[c];
    end
  end

  // bench state
  plm_ref_model model;
  beat_t      beats [$];
  beat_t      on_port;
  beat_t      first_beat;
  bit         first_taken;
  bit         drop_requests;
  bit         stop_traffic;
  int         gap_pct;
  int         stall_limit;
  longint     cycle;
  longint     last_progress;
  int         core_low_edges;
  bit         outputs_defined;

  // read-response sink
  int         rd_ready_pct;
  bit         rd_hold;
  bit         in_response;
  bit [7:0]   response_tag;
  bit [255:0] response_low;
  bit         response_error;
  bit         rd_waiting;
  bit [7:0]   waiting_tag;
  bit [255:0] waiting_data;
  bit         waiting_last;
  bit         waiting_error;
  bit [63:0]  status_words [bit [7:0]];
  bit         awaited [bit [7:0]];
  bit [63:0]  last_status;
  bit         tag_busy [256];

  // figures
  int         lines_taken;
  longint     line_cycles [$];
  bit         measure;

  function automatic void fail(string message);
    bench_fail($sformatf("cycle %0d: %s", cycle, message));
  endfunction

  // fabric requests
  // Data lines are flagged as the writes taken before leave them, the parity
  // line as its controller holds it now.
  function automatic bit contributions_flagged(bit [29:0] addr);
    bit [26:0] s = addr[29:3];
    for (int j = 0; j < 8; j++)
      if (j != addr[2:0]) begin
        if (j == s[2:0] && dram[j].flagged(s) != 0)
          return 1;
        if (j != s[2:0] && model.flagged_bytes({s, j[2:0]}) != 0)
          return 1;
      end
    return 0;
  endfunction

  function automatic void flag_bytes(bit [29:0] addr, bytes_t bytes);
    dram[addr[2:0]].flag(addr[29:3], bytes);
    if (!is_parity_home(addr))
      model.flag(addr, bytes);
  endfunction

  function automatic void take_beat(beat_t b);
    line_t     data;
    bytes_t    mask;
    bit [29:0] addr;
    if (b.second) begin
      data = {b.data, first_beat.data};
      mask = {b.mask, first_beat.mask};
      addr = first_beat.addr;
      first_taken = 0;
      model.line_write(addr, data, mask, contributions_flagged(addr));
      lines_taken++;
      if (measure)
        line_cycles.push_back(cycle);
      return;
    end
    case (b.op)
      OP_WRITE: begin
        first_beat = b;
        first_taken = 1;
      end
      OP_REBUILD:
        model.rebuild_read(b.tag, b.addr, contributions_flagged(b.addr), cycle);
      OP_CONFIG:
        model.config_packet(b.tag, b.data, cycle, b.lock_max, b.settled);
      default:
        model.reserved_op();
    endcase
  endfunction

  // responses
  function automatic void end_response(bit [7:0] tag);
    model.expected.delete(tag);
    tag_busy[tag] = 0;
  endfunction

  function automatic void take_response();
    plm_expect e;
    string     problem;
    if (in_response) begin
      if (fab_rd_tag != response_tag)
        fail($sformatf("response tag %0d between the beats of tag %0d", fab_rd_tag, response_tag));
      if (!fab_rd_last)
        fail($sformatf("rebuild response tag %0d longer than two beats", response_tag));
      if (fab_rd_error != response_error)
        fail($sformatf("error flag differs between the beats of tag %0d", response_tag));
      e = model.expected[response_tag];
      problem = model.check_rebuilt(e, {fab_rd_data, response_low}, fab_rd_error, response_tag);
      if (problem != "")
        fail(problem);
      in_response = 0;
      end_response(response_tag);
      return;
    end

    if (!model.expected.exists(fab_rd_tag))
      fail($sformatf("response with tag %0d, which has no request", fab_rd_tag));
    e = model.expected[fab_rd_tag];
    if (e.status) begin
      if (!fab_rd_last)
        fail($sformatf("status response tag %0d without last", fab_rd_tag));
      problem = model.check_status(e, fab_rd_data, fab_rd_error, fab_rd_tag);
      if (problem != "")
        fail(problem);
      last_status = fab_rd_data[63:0];
      // an awaited word keeps its tag until the run has read it
      if (awaited.exists(fab_rd_tag)) begin
        status_words[fab_rd_tag] = fab_rd_data[63:0];
        model.expected.delete(fab_rd_tag);
      end else begin
        end_response(fab_rd_tag);
      end
      return;
    end
    if (fab_rd_last)
      fail($sformatf("rebuild response tag %0d of one beat", fab_rd_tag));
    in_response = 1;
    response_tag = fab_rd_tag;
    response_low = fab_rd_data;
    response_error = fab_rd_error;
  endfunction

  function automatic void check_outputs();
    // Four cycles are left for the reset synchronizer after core_rst_n falls.
    if (core_low_edges >= 5) begin
      if (fab_wr_ready !== 1'b0)
        fail("fab_wr_ready not low in core reset");
      if (fab_rd_valid !== 1'b0)
        fail("fab_rd_valid not low in core reset");
      if (fab_error_irq !== 1'b0)
        fail("fab_error_irq not low in core reset");
    end
    if (outputs_defined && $isunknown({fab_wr_ready, fab_rd_valid, fab_error_irq}))
      fail("fabric control output unknown");
  endfunction

  // fabric driver, monitor and read-response sink
  always @(posedge core_clk) begin
    bit taken;
    bit rd_taken;
    cycle++;
    core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
    if (core_low_edges >= 5)
      outputs_defined = 1;
    check_outputs();

    // write port
    taken = fab_wr_valid && fab_wr_ready === 1'b1 && core_rst_n;
    if (taken) begin
      take_beat(on_port);
      last_progress = cycle;
    end
    if (drop_requests) begin
      beats.delete();
      first_taken = 0;
      taken = 1;
      drop_requests = 0;
    end
    if (taken || !fab_wr_valid) begin
      if (beats.size() != 0 && $urandom_range(99) >= gap_pct) begin
        on_port = beats.pop_front();
        fab_wr_valid <= #DRIVE_SKEW 1;
        fab_wr_data <= #DRIVE_SKEW on_port.data;
        fab_wr_mask <= #DRIVE_SKEW on_port.mask;
        // the second beat's op, address and tag are ignored, so they carry noise
        fab_wr_op <= #DRIVE_SKEW on_port.second ? 2'($urandom) : on_port.op;
        fab_wr_addr <= #DRIVE_SKEW on_port.second ? 30'($urandom) : on_port.addr;
        fab_wr_tag <= #DRIVE_SKEW on_port.second ? 8'($urandom) : on_port.tag;
      end else begin
        fab_wr_valid <= #DRIVE_SKEW 0;
        fab_wr_op <= #DRIVE_SKEW 2'($urandom);
        fab_wr_addr <= #DRIVE_SKEW 30'($urandom);
        fab_wr_data <= #DRIVE_SKEW {8{$urandom}};
        fab_wr_mask <= #DRIVE_SKEW $urandom;
        fab_wr_tag <= #DRIVE_SKEW 8'($urandom);
      end
    end

    // read-response port
    rd_taken = fab_rd_valid === 1'b1 && fab_rd_ready && core_rst_n;
    if (!core_rst_n) begin
      in_response = 0;
      rd_waiting = 0;
    end else begin
      if (rd_waiting && (fab_rd_valid !== 1'b1 || fab_rd_tag != waiting_tag || fab_rd_data != waiting_data
                         || fab_rd_last != waiting_last || fab_rd_error != waiting_error))
        fail("response beat changed before it was taken");
      if (rd_taken) begin
        take_response();
        last_progress = cycle;
      end
      rd_waiting = fab_rd_valid === 1'b1 && !fab_rd_ready;
      waiting_tag = fab_rd_tag;
      waiting_data = fab_rd_data;
      waiting_last = fab_rd_last;
      waiting_error = fab_rd_error;
    end
    fab_rd_ready <= #DRIVE_SKEW !rd_hold && $urandom_range(99) < rd_ready_pct;

    if ((beats.size() != 0 || fab_wr_valid || model.expected.size() != 0) && cycle - last_progress > stall_limit)
      fail($sformatf("no progress for %0d cycles: op %0d to %0h waits on the port, %0d beats queued, %0d responses due",
                     stall_limit, on_port.op, on_port.addr, beats.size(), model.expected.size()));
  end

  // request helpers
  function automatic line_t random_line();
    line_t line;
    for (int word = 0; word < 16; word++)
      line[word*32 +: 32] = $urandom;
    return line;
  endfunction

  function automatic bytes_t random_mask(int full_pct);
    if ($urandom_range(99) < full_pct)
      return '1;
    return {$urandom, $urandom};
  endfunction

  // a parity home that is neither of two subchannels
  function automatic bit [2:0] other_home(bit [2:0] sub, bit [2:0] failed_sub);
    bit [2:0] home = sub + 1;
    if (home == failed_sub)
      home++;
    return home;
  endfunction

  // k-th data line of a stripe, k from 0 to 6
  function automatic bit [2:0] data_sub(bit [26:0] stripe, int k);
    return 3'(stripe[2:0] + 1 + k);
  endfunction

  function automatic bit [29:0] random_data_line(bit [26:0] stripe);
    return {stripe, data_sub(stripe, $urandom_range(6))};
  endfunction

  // Regions keep the runs' phases apart, and their tag bits differ.
  function automatic bit [26:0] region_base(int number);
    return {5'(seed * 11 + 3), 5'(number), 17'd0};
  endfunction

  function automatic void set_ready(int pct);
    for (int c = 0; c < 8; c++)
      ready_pct[c] = pct;
  endfunction

  task automatic wait_space();
    while (beats.size() >= QUEUE_LIMIT)
      @(posedge core_clk);
  endtask

  task automatic push_pair(beat_t first, beat_t second);
    wait_space();
    beats.push_back(first);
    beats.push_back(second);
  endtask

  function automatic void write_beats(bit [29:0] addr, line_t data, bytes_t mask,
                                      output beat_t first, output beat_t second);
    first = '{op: OP_WRITE, addr: addr, data: data[255:0], mask: mask[31:0], tag: 8'($urandom),
              second: 0, settled: 0, lock_max: 0};
    second = first;
    second.second = 1;
    second.data = data[511:256];
    second.mask = mask[63:32];
  endfunction

  task automatic write_line(bit [29:0] addr, line_t data, bytes_t mask);
    beat_t first;
    beat_t second;
    write_beats(addr, data, mask, first, second);
    push_pair(first, second);
  endtask

  task automatic alloc_tag(output bit [7:0] tag);
    bit [7:0] candidate;
    candidate = 8'($urandom);
    forever begin
      for (int i = 0; i < 256; i++) begin
        if (!tag_busy[candidate]) begin
          tag = candidate;
          tag_busy[tag] = 1;
          return;
        end
        candidate++;
      end
      @(posedge core_clk);
    end
  endtask

  task automatic push_one(bit [1:0] op, bit [29:0] addr, bit [255:0] data, bit [7:0] tag,
                          bit settled = 0, int lock_max = LOCK_COUNT);
    beat_t b;
    b = '{op: op, addr: addr, data: data, mask: $urandom, tag: tag, second: 0,
          settled: settled, lock_max: lock_max};
    wait_space();
    beats.push_back(b);
  endtask

  task automatic rebuild(bit [29:0] addr);
    bit [7:0] tag;
    alloc_tag(tag);
    push_one(OP_REBUILD, addr, {8{$urandom}}, tag);
  endtask

  task automatic send_config(bit [3:0] opcode, bit [255:0] fields = '0);
    push_one(OP_CONFIG, 30'($urandom), {fields[255:4], opcode}, 8'($urandom));
  endtask

  task automatic reserved_op();
    push_one(OP_RESERVED, 30'($urandom), {8{$urandom}}, 8'($urandom));
  endtask

  task automatic status_request(bit settled, int lock_max, output bit [7:0] tag);
    alloc_tag(tag);
    awaited[tag] = 1;
    push_one(OP_CONFIG, 30'($urandom), {252'($urandom), CFG_STATUS}, tag, settled, lock_max);
  endtask

  task automatic status_word(bit [7:0] tag, output bit [63:0] word);
    while (!status_words.exists(tag))
      @(posedge core_clk);
    word = status_words[tag];
    status_words.delete(tag);
    awaited.delete(tag);
    tag_busy[tag] = 0;
  endtask

  task automatic status_now(bit settled, int lock_max, output bit [63:0] word);
    bit [7:0] tag;
    status_request(settled, lock_max, tag);
    status_word(tag, word);
  endtask

  task automatic wait_port_idle();
    while (beats.size() != 0 || fab_wr_valid)
      @(posedge core_clk);
  endtask

  task automatic wait_responses();
    while (model.expected.size() != 0)
      @(posedge core_clk);
  endtask

  task automatic set_failed(bit valid, bit [2:0] sub);
    bit [63:0] word;
    send_config(CFG_SET_FAILED, {247'd0, valid, 1'b0, sub, 4'd0});
    status_now(0, LOCK_COUNT, word);
    for (int c = 0; c < 8; c++)
      barred[c] = valid && c == sub;
  endtask

  // The level follows the status word's counters and IRQ_ENABLE.
  task automatic check_irq(bit [63:0] word);
    bit expected_irq = word[4] && word[63:16] != 0;
    repeat (4) @(posedge core_clk);
    if (fab_error_irq !== expected_irq)
      fail($sformatf("fab_error_irq %b, expected %b from status %h", fab_error_irq, expected_irq, word));
  endtask

  function automatic int outstanding_reads();
    int total = 0;
    for (int c = 0; c < 8; c++)
      total += outstanding[c];
    return total;
  endfunction

  // end checks
  // Every data line must match the model, and every parity line the XOR of its
  // stripe except in bytes that its controller still flags.
  function automatic void check_memory(string where);
    bit     stripes [bit [26:0]];
    int     misses = 0;
    line_t  expected_parity;
    line_t  parity;
    bytes_t wrong;
    foreach (model.touched[s])
      stripes[s] = 1;
    for (int c = 0; c < 8; c++)
      foreach (dram[c].mem[s])
        stripes[s] = 1;

    foreach (stripes[s]) begin
      bit [2:0] home = s[2:0];
      for (int j = 0; j < 8; j++) begin
        bit [29:0] addr = {s, j[2:0]};
        line_t     stored = dram[j].read(s);
        if (j == home || model.stale.exists(addr))
          continue;
        if (!model.settle(addr, stored)) begin
          misses++;
          if (misses <= 8)
            $display("%s: line %0h (stripe %0h sub %0d) differs in bytes %h", where, addr, s, j,
                     differing_bytes(stored, model.line(addr)));
        end
        if (model.must_clear.exists(addr) && dram[j].flagged(s) != 0) begin
          misses++;
          $display("%s: line %0h still has flagged bytes %h after its write", where, addr, dram[j].flagged(s));
        end
      end
      if (model.unknown.exists(s))
        continue;
      expected_parity = model.parity(s);
      parity = dram[home].read(s);
      wrong = differing_bytes(parity, expected_parity) & ~dram[home].flagged(s);
      if (wrong != 0) begin
        misses++;
        if (misses <= 8)
          $display("%s: parity of stripe %0h (home %0d) differs in bytes %h, low flit %h expected %h", where, s,
                   home, wrong, parity[127:0], expected_parity[127:0]);
      end
    end
    model.must_clear.delete();
    if (misses != 0)
      fail($sformatf("%s: %0d lines differ from the model", where, misses));
    $display("%s: %0d stripes match the model", where, stripes.size());
  endfunction

  // Flush, wait until the lock table is empty, then read the settled status,
  // see that the block stays idle and compare the DRAMs with the model.
  task automatic quiesce(string where);
    bit [63:0] word;
    longint    seen [8];
    int        tries = 0;
    send_config(CFG_FLUSH);
    status_now(0, LOCK_COUNT, word);
    while (word[11:6] != 0 || word[12]) begin
      if (++tries > 40)
        fail($sformatf("%s: lock table or recompute queue not empty after a flush", where));
      repeat (200) @(posedge core_clk);
      status_now(0, LOCK_COUNT, word);
    end
    wait_responses();
    status_now(1, 0, word);
    for (int c = 0; c < 8; c++)
      seen[c] = requests[c];
    repeat (100) @(posedge core_clk);
    for (int c = 0; c < 8; c++)
      if (requests[c] != seen[c])
        fail($sformatf("%s: controller %0d got requests after the flush had finished", where, c));
    check_memory(where);
    model.checkpoint(word);
  endtask

  // resets
  function automatic void unsettle_lines();
    foreach (model.history[addr])
      if (dram[addr[2:0]].read(addr[29:3]) != model.line(addr))
        model.unsettle(addr);
  endfunction

  task automatic core_reset_assert();
    @(posedge core_clk);
    #(core_period * 0.3);
    if (fab_wr_valid && on_port.second)
      model.may_take(first_beat.addr, {on_port.data, first_beat.data}, {on_port.mask, first_beat.mask});
    core_rst_n = 0;
    drop_requests = 1;
    model.core_reset();
    unsettle_lines();
    foreach (tag_busy[t])
      tag_busy[t] = 0;
    status_words.delete();
    awaited.delete();
  endtask

  task automatic core_reset_release();
    @(posedge core_clk);
    #(core_period * 0.6);
    core_rst_n = 1;
  endtask

  task automatic channel_reset_assert(int channel);
    @(posedge ch_clk[channel]);
    #(CH_PERIOD * 0.3);
    ch_rst_n[channel] = 0;
    model.channel_reset(64);
  endtask

  task automatic channel_reset_release(int channel);
    @(posedge ch_clk[channel]);
    #(CH_PERIOD * 0.6);
    ch_rst_n[channel] = 1;
  endtask

  function automatic real report_rate(string figure);
    int    first = line_cycles.size() / 8;
    int    last = line_cycles.size() * 7 / 8;
    real   rate;
    if (last <= first || line_cycles[last] == line_cycles[first])
      fail($sformatf("too few lines to measure %s", figure));
    rate = real'(last - first) / real'(line_cycles[last] - line_cycles[first]);
    $display("FIGURE %s %0.3f", figure, rate);
    return rate;
  endfunction

  // runs

  // Streams full-line writes in address order, seven lines a stripe, past the
  // 512 lines of the cache. The rate is the specification's throughput target.
  task automatic run_workload();
    bit [26:0] base = region_base(1);
    set_ready(100);
    jitter_cycles = 4;
    gap_pct = 0;
    measure = 1;
    for (int i = 0; i < 520; i++)
      for (int k = 0; k < 7; k++)
        write_line({base + 27'(i), data_sub(base + 27'(i), k)}, random_line(), '1);
    wait_port_idle();
    measure = 0;
    if (report_rate("write_lines_per_cycle") < WORKLOAD_FLOOR)
      fail($sformatf("address-order writes below %0.2f lines a cycle", WORKLOAD_FLOOR));
  endtask

  // The status reads among the writes show how full the lock table runs, which
  // tells a rate bound by lock entries from one bound by hold-buffer entries.
  task automatic run_random();
    bit [26:0] base = region_base(2);
    bit [7:0]  tags [$];
    string     locks = "";
    set_ready(95);
    jitter_cycles = 16;
    gap_pct = 0;
    measure = 1;
    for (int i = 0; i < 200; i++) begin
      write_line(random_data_line(base + 27'($urandom_range(4095))), random_line(), random_mask(70));
      if (i % 25 == 24) begin
        bit [7:0] tag;
        status_request(0, LOCK_COUNT, tag);
        tags.push_back(tag);
      end
    end
    wait_port_idle();
    measure = 0;
    void'(report_rate("random_write_lines_per_cycle"));
    for (int i = 0; i < tags.size(); i++) begin
      bit [63:0] word;
      status_word(tags[i], word);
      locks = {locks, $sformatf(" %0d", word[11:6])};
    end
    $display("lock entries in use at the status reads:%s", locks);
  endtask

  task automatic run_collisions();
    bit [26:0] stripe = region_base(3) + 17;
    bit [29:0] one_line = random_data_line(stripe);
    set_ready(85);
    jitter_cycles = 24;
    gap_pct = 10;

    // one line, one stripe, one bank index
    repeat (10)
      write_line(one_line, random_line(), random_mask(20));
    repeat (14)
      write_line(random_data_line(stripe + 1), random_line(), random_mask(40));
    for (int i = 0; i < 14; i++)
      write_line(random_data_line(stripe + 2 + 27'(512 * (i % 3))), random_line(), random_mask(50));
    // many lines written twice, so that every lock entry meets a busy line
    for (int round = 0; round < 2; round++)
      for (int k = 0; k < 40; k++)
        write_line({stripe + 27'(8 + k), data_sub(stripe + 27'(8 + k), k % 7)}, random_line(), random_mask(30));
    for (int i = 0; i < 12; i++)
      case ($urandom_range(2))
        0: write_line(one_line, random_line(), random_mask(30));
        1: write_line(random_data_line(stripe + 1), random_line(), random_mask(30));
        default: write_line(random_data_line(stripe + 2 + 27'(512 * $urandom_range(2))), random_line(),
                            random_mask(30));
      endcase
    quiesce("collisions");

    // The lock covers a line, not its stripe. With 31 stripes locked by writes
    // whose DRAM writes are held, a write to another line of each stripe must
    // still go through, whichever lock entry the stripe holds.
    begin
      bit [2:0] open_sub = 6;
      longint   first_beats = requests[open_sub];
      longint   started = cycle;
      for (int c = 0; c < 8; c++)
        write_hold[c] = c != open_sub;
      for (int i = 0; i < 31; i++) begin
        bit [2:0]  sub = 3'(i % 7 < open_sub ? i % 7 : i % 7 + 1);
        bit [2:0]  home = sub + 1 == open_sub ? sub + 2 : sub + 1;
        bit [26:0] s = region_base(3) + 27'(8192 + 8 * i + home);
        write_line({s, sub}, random_line(), random_mask(50));
      end
      for (int i = 0; i < 31; i++) begin
        bit [2:0]  sub = 3'(i % 7 < open_sub ? i % 7 : i % 7 + 1);
        bit [2:0]  home = sub + 1 == open_sub ? sub + 2 : sub + 1;
        bit [26:0] s = region_base(3) + 27'(8192 + 8 * i + home);
        write_line({s, open_sub}, random_line(), random_mask(50));
      end
      // a read and two write beats for each line
      while (requests[open_sub] < first_beats + 93) begin
        if (cycle - started > 4000)
          fail($sformatf("%0d of 93 request beats at controller %0d while other lines of the stripes were held",
                         requests[open_sub] - first_beats, open_sub));
        @(posedge core_clk);
      end
      for (int c = 0; c < 8; c++)
        write_hold[c] = 0;
    end
    quiesce("lines of locked stripes");

    // rebuild racing an eviction of its stripe
    set_failed(1, 3);
    // victims 9 stripes apart, so that the races fall on every bank
    for (int n = 0; n < 8; n++) begin
      bit [26:0] victim = region_base(3) + 27'(4096 + n * 9);
      bit [26:0] other;
      if (victim[2:0] == 3)
        victim++;
      other = victim + 512;
      write_line({victim, victim[2:0] == 6 ? 3'd7 : 3'd6}, random_line(), '1);
      repeat ($urandom_range(20)) @(posedge core_clk);
      case (n % 3)
        0: begin
          write_line(random_data_line(other), random_line(), random_mask(50));
          rebuild({victim, 3'd3});
        end
        1: begin
          rebuild({victim, 3'd3});
          write_line(random_data_line(other), random_line(), random_mask(50));
        end
        default: begin
          write_line({victim, 3'd3}, random_line(), random_mask(50));
          write_line(random_data_line(other), random_line(), random_mask(50));
          rebuild({victim, 3'd3});
        end
      endcase
    end
    wait_responses();

    // Four victims of each bank leave in a burst and fill both eviction slots,
    // because their merges queue at one parity home (bank + 4). Their rebuilds
    // wait for the merges, and a freed slot still holds its old stripe and
    // partial, which the rebuild must not add a second time.
    for (int bank = 0; bank < 4; bank++)
      for (int i = 0; i < 4; i++) begin
        bit [26:0] s = region_base(3) + 27'(6144 + 4 + bank + 8 * i);
        bit [2:0]  sub = data_sub(s, i) == 3 ? data_sub(s, i + 3) : data_sub(s, i);
        write_line({s, sub}, random_line(), '1);
      end
    wait_port_idle();
    repeat (300) @(posedge core_clk);
    for (int bank = 0; bank < 4; bank++)
      for (int i = 0; i < 4; i++) begin
        bit [26:0] s = region_base(3) + 27'(6144 + 512 + 4 + bank + 8 * i);
        bit [2:0]  sub = data_sub(s, 3 - i) == 3 ? data_sub(s, 6 - i) : data_sub(s, 3 - i);
        write_line({s, sub}, random_line(), '1);
      end
    for (int bank = 0; bank < 4; bank++)
      for (int i = 0; i < 4; i++)
        rebuild({region_base(3) + 27'(6144 + 4 + bank + 8 * i), 3'd3});
    wait_responses();
  endtask

  // Flushes arrive among streaming writes, and two stripes take turns on one
  // bank line.
  task automatic run_flush();
    bit [26:0] base = region_base(4);
    bit [63:0] word;
    set_ready(80);
    jitter_cycles = 24;
    gap_pct = 5;
    for (int i = 0; i < 40; i++) begin
      for (int k = 0; k < 7; k += 2)
        write_line({base + 27'(i), data_sub(base + 27'(i), k)}, random_line(), random_mask(80));
      if (i == 13 || i == 26) begin
        send_config(CFG_FLUSH);
        status_now(0, LOCK_COUNT, word);
      end
    end
    for (int i = 0; i < 20; i++)
      write_line(random_data_line(base + 27'(600 + 512 * (i % 2))), random_line(), random_mask(50));

    // Four stripes of one parity home take turns on a bank line, each write to
    // a new line, so that several merges of one stripe meet at its home. Two
    // homes on two banks go side by side.
    for (int round = 0; round < 7; round++)
      for (int j = 0; j < 4; j++)
        for (int home = 0; home < 6; home += 5) begin
          bit [26:0] s = base + 27'(704 + home + 512 * j);
          write_line({s, data_sub(s, round)}, random_line(), '1);
        end
    send_config(CFG_FLUSH);
    for (int i = 0; i < 30; i++) begin
      write_line(random_data_line(base + 27'($urandom_range(1023))), random_line(), random_mask(60));
      if (i == 15)
        send_config(CFG_FLUSH);
    end
  endtask

  task automatic run_degraded();
    bit [26:0] base = region_base(5);
    bit [2:0]  failed_sub = 5;
    set_ready(90);
    jitter_cycles = 32;
    gap_pct = 15;
    repeat (30)
      write_line(random_data_line(base + 27'($urandom_range(63))), random_line(), random_mask(50));
    quiesce("before the failure");

    set_failed(1, failed_sub);
    degraded_bad_writes(base + 27'(1024), failed_sub);
    for (int i = 0; i < 30; i++) begin
      bit [26:0] s = base + 27'($urandom_range(127));
      case (i % 6)
        0: write_line(random_data_line(s), random_line(), random_mask(50));
        1: write_line({s, failed_sub}, random_line(), random_mask(50));
        2: rebuild({s, failed_sub});
        3: rebuild(random_data_line(s));
        4: begin
          // two rebuilds in flight on different banks
          bit [26:0] pair = {s[26:2], 2'b00};
          rebuild({pair, failed_sub});
          rebuild({pair + 27'(1 + $urandom_range(2)), failed_sub});
        end
        default: begin
          write_line(random_data_line(s), random_line(), random_mask(50));
          rebuild({s, failed_sub});
        end
      endcase
    end
    wait_responses();
  endtask

  task automatic run_config();
    bit [26:0] base = region_base(6);
    bit [63:0] word;
    set_ready(90);
    jitter_cycles = 16;
    gap_pct = 20;

    repeat (10)
      write_line(random_data_line(base + 27'($urandom_range(255))), random_line(), random_mask(50));
    status_now(0, LOCK_COUNT, word);
    repeat (3)
      reserved_op();
    send_config(4'd7);
    send_config(4'd15);
    send_config(CFG_NOP);
    for (int i = 0; i < 4; i++) begin
      bit [26:0] s = base + 27'($urandom_range(255));
      write_line({s, s[2:0]}, random_line(), '1);
    end
    repeat (10)
      write_line(random_data_line(base + 27'($urandom_range(255))), random_line(), random_mask(50));
    status_now(0, LOCK_COUNT, word);
    quiesce("errors counted");
    check_irq(last_status);

    // the enable masks the level, never the counters
    send_config(CFG_SET_IRQ, 256'd0);
    status_now(0, LOCK_COUNT, word);
    check_irq(word);
    reserved_op();
    repeat (5)
      write_line(random_data_line(base + 27'($urandom_range(255))), random_line(), random_mask(50));
    status_now(0, LOCK_COUNT, word);
    check_irq(word);
    send_config(CFG_SET_IRQ, 256'd1 << 16);
    status_now(0, LOCK_COUNT, word);
    check_irq(word);
    send_config(CFG_CLEAR_ERRORS);
    status_now(0, LOCK_COUNT, word);
    check_irq(word);

    // a status read right behind an error must count it, and a clear must not
    // drop an error taken right behind it
    gap_pct = 0;
    reserved_op();
    status_now(0, LOCK_COUNT, word);
    begin
      bit [26:0] s = base + 27'($urandom_range(255));
      write_line({s, s[2:0]}, random_line(), '1);
    end
    status_now(0, LOCK_COUNT, word);
    send_config(CFG_CLEAR_ERRORS);
    reserved_op();
    status_now(0, LOCK_COUNT, word);
    gap_pct = 20;

    // counters stop at 255
    for (int i = 0; i < 300; i++) begin
      if (i % 2)
        reserved_op();
      else
        send_config(4'(6 + $urandom_range(9)));
      if (i % 16 == 0)
        write_line(random_data_line(base + 27'($urandom_range(255))), random_line(), random_mask(50));
    end
    status_now(0, LOCK_COUNT, word);
    check_irq(word);

    // packets among traffic
    for (int i = 0; i < 50; i++) begin
      int choice = $urandom_range(99);
      if (choice < 60)
        write_line(random_data_line(base + 27'($urandom_range(255))), random_line(), random_mask(50));
      else if (choice < 70)
        send_config(CFG_CLEAR_ERRORS);
      else if (choice < 80)
        reserved_op();
      else if (choice < 85)
        send_config(CFG_SET_IRQ, 256'($urandom_range(1)) << 16);
      else if (choice < 90)
        send_config(CFG_NOP);
      else begin
        bit [7:0] tag;
        alloc_tag(tag);
        push_one(OP_CONFIG, 30'($urandom), {252'($urandom), CFG_STATUS}, tag);
      end
    end
    wait_responses();
    send_config(CFG_SET_IRQ, 256'd1 << 16);
  endtask

  // The read-response port and the controllers hold ready low for long stretches.
  task automatic run_backpressure();
    bit [26:0] base = region_base(7);
    bit [2:0]  failed_sub = 0;
    set_ready(90);
    jitter_cycles = 16;
    gap_pct = 10;
    repeat (20)
      write_line(random_data_line(base + 27'($urandom_range(127))), random_line(), random_mask(50));
    quiesce("before the failure");
    set_failed(1, failed_sub);

    // writes to the failed line, enough to take every data entry of its partition
    for (int i = 0; i < 8; i++)
      write_line({base + 27'(200 + 8 * i + (failed_sub == 7 ? 1 : 7)), failed_sub}, random_line(), random_mask(50));

    rd_ready_pct = 30;
    for (int phase = 0; phase < 2; phase++) begin
      int first_held = $urandom_range(7);
      int second_held = $urandom_range(7);
      ready_hold[first_held] = 1;
      ready_hold[second_held] = phase % 2;
      rd_hold = phase % 2 == 0;
      fork
        begin
          repeat (200) @(posedge core_clk);
          ready_hold[first_held] = 0;
          ready_hold[second_held] = 0;
          rd_hold = 0;
        end
      join_none
      for (int i = 0; i < 24; i++) begin
        bit [26:0] s = base + 27'($urandom_range(127));
        int choice = $urandom_range(99);
        if (choice < 60)
          write_line(random_data_line(s), random_line(), random_mask(50));
        else if (choice < 95)
          rebuild({s, failed_sub});
        else begin
          bit [7:0] tag;
          alloc_tag(tag);
          push_one(OP_CONFIG, 30'($urandom), {252'($urandom), CFG_STATUS}, tag);
        end
      end
      wait_port_idle();
      while (ready_hold[first_held] || rd_hold)
        @(posedge core_clk);
    end
    rd_ready_pct = 100;
    wait_responses();
  endtask

  // Old lines with a failed subchannel, six at once on every other
  // subchannel. The bad bytes are left out of the write and the delta.
  task automatic degraded_bad_writes(bit [26:0] base, bit [2:0] failed_sub);
    for (int n = 0; n < 6; n++)
      for (int k = 1; k < 8; k++) begin
        bit [2:0]  sub = failed_sub + 3'(k);
        bit [26:0] s = base + 27'(64 * n + 8 * k) + 27'(other_home(sub, failed_sub));
        flag_bytes({s, sub}, (64'd1 << $urandom_range(63)) | (64'd1 << $urandom_range(63)));
        write_line({s, sub}, random_line(), '1);
      end
  endtask

  function automatic int error_count(bit [63:0] word, int kind);
    return word[16 + 8*kind +: 8];
  endfunction

  function automatic string queue_text(bit [63:0] word);
    string text = word[12] ? "not empty" : "empty";
    return text;
  endfunction

  task automatic wait_unlocked(string where, int limit, output bit [63:0] word);
    longint started = cycle;
    status_now(0, LOCK_COUNT, word);
    while (word[11:6] != 0 || word[12]) begin
      if (cycle - started > limit)
        fail($sformatf("%s: %0d lock entries in use and recompute queue %s after %0d cycles", where,
                       word[11:6], queue_text(word), limit));
      repeat (20) @(posedge core_clk);
      status_now(0, LOCK_COUNT, word);
    end
  endtask

  function automatic string note_text(request_note_t note);
    if (note.write)
      return $sformatf(" write at %0d tag %0d mask %h (%t)", note.channel, note.tag, note.mask, note.at);
    return $sformatf(" read at %0d tag %0d (%t)", note.channel, note.tag, note.at);
  endfunction

  function automatic string notes_text(int from);
    string text = "";
    for (int i = from; i < notes.size(); i++)
      text = {text, note_text(notes[i])};
    return text == "" ? " none" : text;
  endfunction

  function automatic string parity_notes_text(bit [26:0] s);
    string text = "";
    foreach (notes[i])
      if (notes[i].stripe == s && notes[i].channel == s[2:0])
        text = {text, note_text(notes[i])};
    return text == "" ? " none" : text;
  endfunction

  function automatic void check_spoilt_counts(string where, bit [63:0] word, int old_lines, int merges,
                                              int rebuilds);
    for (int k = 0; k < ERR_KINDS; k++) begin
      int expected = k == ERR_OLD_LINE ? old_lines : k == ERR_MERGE ? merges : k == ERR_REBUILD ? rebuilds : 0;
      if (error_count(word, k) != expected)
        fail($sformatf("%s: %s %0d, expected %0d", where, error_name(k), error_count(word, k), expected));
    end
  endfunction

  // A merge over bad parity writes only the good bytes, and a spoilt
  // recompute writes nothing, so the bad bytes keep their old value and flag.
  // The caller makes sure that no partial of the stripe is cached.
  function automatic void check_parity_merged(string where, bit [26:0] s, line_t old_parity, bytes_t bad);
    line_t  parity = dram[s[2:0]].read(s);
    bytes_t flagged = dram[s[2:0]].flagged(s);
    bytes_t changed = differing_bytes(parity, old_parity) & bad;
    bytes_t wrong = differing_bytes(parity, model.parity(s)) & ~bad;
    if (flagged != bad)
      fail($sformatf("%s: parity of stripe %0h flagged in bytes %h, expected %h", where, s, flagged, bad));
    if (changed != 0)
      fail($sformatf("%s: parity of stripe %0h changed in its bad bytes %h", where, s, changed));
    if (wrong != 0)
      fail($sformatf("%s: parity of stripe %0h differs from its data lines in good bytes %h", where, s, wrong));
  endfunction

  // Every noted parity write must leave out exactly the bad bytes.
  function automatic void check_parity_masks(string where, bit [26:0] s, bytes_t bad);
    foreach (notes[i])
      if (notes[i].write && notes[i].stripe == s && notes[i].channel == s[2:0] && notes[i].mask != ~bad)
        fail($sformatf("%s: parity of stripe %0h written with mask %h, expected %h", where, s, notes[i].mask, ~bad));
  endfunction

  // A merge reads and writes the parity line under one tag and leaves out the
  // bytes that its read returned flagged. A parity write with no read before
  // it is a recompute's, which writes every byte. Each problem is displayed
  // and counted.
  function automatic int check_repaired(string where, bit [26:0] s, bytes_t bad);
    bit [2:0] home = s[2:0];
    line_t    data_sum = '0;
    line_t    parity = dram[home].read(s);
    bytes_t   read_flags [bit [2:0]];
    int       masked_merges = 0;
    int       recomputes = 0;
    string    problems [$];

    // the flush has merged every partial, so the data lines alone give the parity
    for (int j = 0; j < 8; j++)
      if (j != home)
        data_sum ^= dram[j].read(s);
    if (dram[home].flagged(s) != 0)
      problems.push_back($sformatf("still flagged in bytes %h", dram[home].flagged(s)));
    if (differing_bytes(parity, data_sum) != 0)
      problems.push_back($sformatf("differs from the XOR of its data lines in bytes %h",
                                   differing_bytes(parity, data_sum)));

    // merges and recomputes at the parity home
    foreach (notes[i]) begin
      request_note_t note = notes[i];
      if (note.stripe != s || note.channel != home)
        continue;
      if (!note.write) begin
        if (read_flags.exists(note.tag))
          problems.push_back($sformatf("read twice under tag %0d without a write", note.tag));
        read_flags[note.tag] = note.flagged;
      end else if (read_flags.exists(note.tag)) begin
        if (note.mask != ~read_flags[note.tag])
          problems.push_back($sformatf("written by a merge with mask %h, expected %h", note.mask,
                                       ~read_flags[note.tag]));
        else if (read_flags[note.tag] == bad)
          masked_merges++;
        read_flags.delete(note.tag);
      end else begin
        if (note.mask != '1)
          problems.push_back($sformatf("written by a recompute with mask %h, expected every byte", note.mask));
        recomputes++;
      end
    end
    foreach (read_flags[tag])
      problems.push_back($sformatf("read under tag %0d and never written", tag));
    if (masked_merges == 0)
      problems.push_back($sformatf("never written by a merge with mask %h", ~bad));
    if (recomputes == 0)
      problems.push_back("never written by a recompute");

    foreach (problems[i])
      $display("%s: parity of stripe %0h %s, requests at its home were%s", where, s, problems[i],
               parity_notes_text(s));
    return problems.size();
  endfunction

  // Case M18 of the protocol models. A merge of stripe s finds its parity
  // bad, writes the good bytes and sends FIX, and the recompute reserves the
  // stripe while a write to (s, 2) waits for its old line, which is bad too.
  // The redo must pass the recompute, and both end spoilt without a DRAM
  // write.
  task automatic recompute_behind_bad_write(bit [26:0] s);
    bit [2:0]  home = s[2:0];
    line_t     parity_before;
    bytes_t    parity_bad = 64'd1 << $urandom_range(63);
    bit [63:0] word;
    bit        queue_seen = 0;
    longint    started;
    longint    reserved_cycle;
    int        held_notes;
    int        reads [8];
    int        writes [8];
    realtime   last_redo_read = 0;
    realtime   first_recompute_read = 0;

    // partial in the bank, counters at zero
    write_line({s, 3'd3}, random_line(), '1);
    send_config(CFG_CLEAR_ERRORS);
    wait_unlocked("partial of the stripe", 2000, word);

    // bad parity and bad (s, 2), whose old line is held at its controller
    parity_before = dram[home].read(s);
    flag_bytes({s, home}, parity_bad);
    flag_bytes({s, 3'd2}, 64'd1 << $urandom_range(63));
    read_hold_stripe[2] = s;
    read_hold[2] = 1;
    notes.delete();
    noted.delete();
    noted[s] = 1;
    noting = 1;

    // write to (s, 2), then an eviction by a stripe of the same bank line
    write_line({s, 3'd2}, random_line(), random_mask(50));
    started = cycle;
    while (notes.size() == 0) begin
      if (cycle - started > 2000)
        fail($sformatf("stripe %0h: no old-line read of line 2 after 2000 cycles", s));
      @(posedge core_clk);
    end
    write_line({s + 27'(512), 3'd6}, random_line(), '1);
    model.count_later(ERR_MERGE);
    model.count_later(ERR_REBUILD);

    // ERR_MERGE shows the bad merge, and an empty queue after it shows that
    // the recompute has taken the stripe. It must then wait for line 2.
    started = cycle;
    do begin
      if (cycle - started > 3000)
        fail($sformatf("stripe %0h: ERR_MERGE %0d and recompute queue %s 3000 cycles after the eviction", s,
                       error_count(word, ERR_MERGE), queue_text(word)));
      status_now(0, LOCK_COUNT, word);
      queue_seen |= word[12];
    end while (error_count(word, ERR_MERGE) == 0 || word[12]);
    repeat (200) @(posedge core_clk);
    status_now(0, LOCK_COUNT, word);
    if (word[11:6] == 0 || word[12] || error_count(word, ERR_OLD_LINE) != 0 || error_count(word, ERR_REBUILD) != 0)
      fail($sformatf("stripe %0h: status %h with line 2 held, expected the stripe locked, %s", s, word,
                     "the recompute queue empty and no old-line or rebuild error"));
    if (notes.size() != 3 || notes[0].channel != 2 || notes[0].write || notes[1].channel != home || notes[1].write
        || notes[2].channel != home || !notes[2].write)
      fail($sformatf("stripe %0h: requests with line 2 held were%s, expected its read, then the merge's %s", s,
                     notes_text(0), "read and write"));
    check_parity_masks("merge with line 2 held", s, parity_bad);
    // Line 3's partial has been merged and line 2 has sent no delta, so
    // nothing of the stripe is cached here.
    check_parity_merged("merge with line 2 held", s, parity_before, parity_bad);
    reserved_cycle = cycle;
    $display("stripe %0h: recompute reserved with line 2 held at cycle %0d, queue bit seen %0d", s, cycle,
             queue_seen);

    // old line back, flagged
    held_notes = notes.size();
    read_hold[2] = 0;
    wait_unlocked($sformatf("stripe %0h after its old line came back", s), 4000, word);
    noting = 0;

    // The redo reads every line but line 2, and only then the recompute
    // reads every data line. Neither may write.
    foreach (reads[c])
      reads[c] = 0;
    for (int i = held_notes; i < notes.size(); i++) begin
      int c = notes[i].channel;
      if (notes[i].write)
        fail($sformatf("stripe %0h: requests after the old line came back were%s, with a write", s,
                       notes_text(held_notes)));
      reads[c]++;
      if (c == home || (c != 2 && reads[c] == 1))
        last_redo_read = notes[i].at;
      else if (first_recompute_read == 0)
        first_recompute_read = notes[i].at;
    end
    for (int c = 0; c < 8; c++)
      if (reads[c] != (c == home || c == 2 ? 1 : 2))
        fail($sformatf("stripe %0h: requests after the old line came back were%s, expected %s", s,
                       notes_text(held_notes), "a read of every line for the redo, then of every data line"));
    if (first_recompute_read <= last_redo_read)
      fail($sformatf("stripe %0h: a recompute read at %t before the redo's last read at %t", s,
                     first_recompute_read, last_redo_read));
    $display("stripe %0h: redo and recompute done %0d cycles later, redo reads up to %t, recompute reads from %t",
             s, cycle - reserved_cycle, last_redo_read, first_recompute_read);

    quiesce("redo ahead of a reserved recompute");
    check_spoilt_counts("redo ahead of a reserved recompute", last_status, 1, 1, 2);
    check_parity_merged("redo ahead of a reserved recompute", s, parity_before, parity_bad);
    if (dram[2].flagged(s) == 0)
      fail($sformatf("line %0h lost its flag with both gathers spoilt", {s, 3'd2}));

    // Later writes go through. The redo of line 2 is spoilt by the parity,
    // and the flush's merge of line 7's delta writes the good bytes and
    // queues another recompute, which line 2 spoils.
    notes.delete();
    noting = 1;
    write_line({s, 3'd7}, random_line(), random_mask(50));
    write_line({s, 3'd2}, random_line(), '1);
    model.count_later(ERR_MERGE);
    model.count_later(ERR_REBUILD);
    quiesce("writes after the spoilt recompute");
    noting = 0;
    check_spoilt_counts("writes after the spoilt recompute", last_status, 2, 2, 4);
    check_parity_merged("writes after the spoilt recompute", s, parity_before, parity_bad);
    check_parity_masks("writes after the spoilt recompute", s, parity_bad);
    foreach (writes[c])
      writes[c] = 0;
    foreach (notes[i])
      if (notes[i].write)
        writes[notes[i].channel]++;
    for (int c = 0; c < 8; c++)
      if (writes[c] != (c == home || c == 7 ? 1 : 0))
        fail($sformatf("stripe %0h: requests of the later writes were%s, expected one write of line 7 and %s", s,
                       notes_text(0), "one of the parity line"));
  endtask

  // Controllers flag uncorrectable bytes in old lines and old parity.
  task automatic run_errors();
    bit [26:0] base = region_base(8);
    bit [2:0]  failed_sub = 0;
    bit [63:0] word;
    bytes_t    repaired [bit [26:0]];
    int        misses = 0;
    set_ready(90);
    jitter_cycles = 16;
    gap_pct = 10;

    // old lines, no subchannel failed: the write is redone whole, four at once
    // on every subchannel, so that the redo meets many entries. Half of the
    // stripes get a second flagged line right behind the first. Each of their
    // redos then gathers the other bad line and ends spoilt, so both writes
    // are counted twice and write nothing.
    for (int i = 0; i < 32; i++) begin
      bit [26:0] s = base + 27'(1024 + i * 3);
      bit [2:0]  sub = 3'(i);
      bit [2:0]  partner = 3'(i + 3 + 2 * (i / 8));
      bytes_t    bad = 64'd1 << $urandom_range(63);
      bytes_t    mask = random_mask(0);
      bit        paired = i % 4 == 1 || i % 4 == 2;
      if (s[2:0] == sub)
        s++;
      if (i == 0) begin
        bad = 64'd1 << 5;
        mask = 64'd1 << 40;
      end
      flag_bytes({s, sub}, bad | (64'd1 << $urandom_range(63)));
      if (paired)
        flag_bytes({s, partner}, 64'd1 << $urandom_range(63));
      write_line({s, sub}, random_line(), mask);
      if (paired)
        write_line({s, partner}, random_line(), random_mask(50));
    end

    // old parity in a merge, no subchannel failed: the merge writes the good
    // bytes and the recompute the whole line
    notes.delete();
    noted.delete();
    noting = 1;
    for (int i = 0; i < 6; i++) begin
      bit [26:0] s = base + 27'(64 + i * 5);
      bytes_t    bad = 64'd1 << $urandom_range(63);
      // bad bytes in both halves of the line, so in both beats of the writes
      if (i == 0)
        bad = (64'd1 << 9) | (64'd1 << 52);
      flag_bytes({s, s[2:0]}, bad);
      noted[s] = 1;
      repaired[s] = bad;
      model.count_later(ERR_MERGE);
      write_line(random_data_line(s), random_line(), '1);
    end

    // the stripe is written again while its bad merge runs
    begin
      bit [26:0] s = base + 27'(128);
      bit [2:0]  sub = data_sub(s, 1);
      flag_bytes({s, s[2:0]}, 64'hff << 8);
      noted[s] = 1;
      repaired[s] = 64'hff << 8;
      model.count_later(ERR_MERGE);
      model.count_hi[ERR_MERGE]++;
      write_line({s, sub}, random_line(), '1);
      repeat (100) @(posedge core_clk);
      write_line(random_data_line(s + 512), random_line(), '1);
      write_line({s, sub}, random_line(), random_mask(50));
      write_line({s, data_sub(s, 4)}, random_line(), random_mask(50));
    end

    for (int i = 0; i < 3; i++) begin
      bit [26:0] s = base + 27'(200 + i);
      write_line({s, s[2:0]}, random_line(), '1);
    end
    repeat (2)
      reserved_op();
    quiesce("errors, no subchannel failed");
    noting = 0;
    foreach (repaired[s])
      misses += check_repaired("errors, no subchannel failed", s, repaired[s]);
    if (misses != 0)
      fail($sformatf("errors, no subchannel failed: %0d problems in the parity of stripes after bad merges", misses));
    $display("errors, no subchannel failed: %0d stripes repaired after bad merges", repaired.size());

    // A stripe homed at subchannel 0, so that its merge and FIX run in the
    // partition that draws the partition's mutants.
    recompute_behind_bad_write(base + 27'(4096 + 8));

    set_failed(1, failed_sub);

    degraded_bad_writes(base + 27'(2048), failed_sub);

    // old lines with a failed subchannel: bad bytes are not written and stay
    // flagged, so a rebuild that needs them fails
    for (int i = 0; i < 6; i++) begin
      bit [2:0]  sub = failed_sub + 3'(1 + i);
      bit [26:0] s = base + 27'(256 + i * 8) + 27'(other_home(sub, failed_sub));
      bytes_t    bad = (64'd1 << $urandom_range(63)) | (64'd1 << $urandom_range(63));
      flag_bytes({s, sub}, bad);
      write_line({s, sub}, random_line(), i == 0 ? '1 : random_mask(0));
      repeat (10) @(posedge core_clk);
      rebuild({s, failed_sub});
    end

    // old parity with a failed subchannel: only the good bytes are merged
    begin
      bit [26:0] s = base + 27'(320);
      if (s[2:0] == failed_sub)
        s++;
      write_line({s, failed_sub}, random_line(), '1);
      write_line({s, data_sub(s, 0) == failed_sub ? data_sub(s, 1) : data_sub(s, 0)}, random_line(), '1);
      wait_port_idle();
      status_now(0, LOCK_COUNT, word);
      while (word[11:6] != 0) begin
        repeat (50) @(posedge core_clk);
        status_now(0, LOCK_COUNT, word);
      end
      flag_bytes({s, s[2:0]}, 64'h3 << 30);
      model.count_later(ERR_MERGE);
      quiesce("bad parity merged with a failed subchannel");
      rebuild({s, failed_sub});
    end

    // a bad contribution fails the rebuild
    begin
      bit [26:0] s = base + 27'(340);
      if (s[2:0] == failed_sub)
        s++;
      flag_bytes({s, data_sub(s, 0) == failed_sub ? data_sub(s, 1) : data_sub(s, 0)}, 64'd1 << 60);
      rebuild({s, failed_sub});
    end
    wait_responses();
  endtask

  // A core reset cuts traffic while reads are out at the controllers. The
  // first request after it goes to a region that the reset left consistent.
  task automatic run_core_reset();
    bit [26:0] region_a = region_base(9);
    bit [26:0] region_b = region_base(10);
    int        taken_before;
    longint    released;
    set_ready(85);
    jitter_cycles = 48;
    gap_pct = 5;
    repeat (24)
      write_line(random_data_line(region_a + 27'($urandom_range(63))), random_line(), random_mask(50));
    quiesce("before the core reset");

    stop_traffic = 0;
    fork
      while (!stop_traffic) begin
        beat_t first;
        beat_t second;
        write_beats(random_data_line(region_a + 27'($urandom_range(127))), random_line(), random_mask(50),
                    first, second);
        wait_space();
        if (!stop_traffic) begin
          beats.push_back(first);
          beats.push_back(second);
        end
      end
    join_none
    taken_before = lines_taken;
    while (lines_taken < taken_before + 60)
      @(posedge core_clk);
    for (int i = 0; i < 2000 && outstanding_reads() < 6; i++)
      @(posedge core_clk);
    stop_traffic = 1;
    $display("core reset with %0d reads out at the controllers", outstanding_reads());
    core_reset_assert();
    repeat (6 + $urandom_range(6)) @(posedge core_clk);
    write_line(random_data_line(region_b), random_line(), random_mask(50));
    taken_before = lines_taken;
    core_reset_release();
    released = cycle;
    while (lines_taken == taken_before)
      @(posedge core_clk);
    $display("first write after the core reset taken %0d cycles after its release", cycle - released);

    for (int i = 0; i < 80; i++)
      write_line(random_data_line(region_b + 27'($urandom_range(127))), random_line(), random_mask(50));
  endtask

  // One channel is reset while writes wait at its controller, which the
  // partition must issue again when the channel comes back. The controller
  // takes reads meanwhile, so that the old lines arrive and writes queue.
  task automatic run_channel_reset();
    bit [26:0] base = region_base(11);
    // channel 0, whose partition the partition-level sign-off checks in place
    int        channel = 0;
    int        next_stripe = 0;
    int        taken_before;
    bit [63:0] word;
    set_ready(90);
    jitter_cycles = 24;
    gap_pct = 5;

    stop_traffic = 0;
    fork
      while (!stop_traffic) begin
        bit [26:0] s = base + 27'(next_stripe);
        next_stripe++;
        for (int k = 0; k < 7 && !stop_traffic; k++) begin
          beat_t first;
          beat_t second;
          write_beats({s, data_sub(s, k)}, random_line(), random_mask(50), first, second);
          wait_space();
          beats.push_back(first);
          beats.push_back(second);
        end
      end
    join_none

    taken_before = lines_taken;
    while (lines_taken < taken_before + 60)
      @(posedge core_clk);
    write_hold[channel] = 1;
    repeat (200) @(posedge core_clk);
    $display("channel %0d reset with %0d lines taken", channel, lines_taken);
    channel_reset_assert(channel);
    write_hold[channel] = 0;
    repeat (12) @(posedge ch_clk[channel]);

    // the first request after the reset goes to the reset channel
    begin
      beat_t first;
      beat_t second;
      bit [26:0] s = base + 27'(50000);
      int place = beats.size() != 0 && beats[0].second ? 1 : 0;
      if (s[2:0] == channel)
        s++;
      write_beats({s, 3'(channel)}, random_line(), '1, first, second);
      beats.insert(place, second);
      beats.insert(place, first);
    end
    channel_reset_release(channel);
    taken_before = lines_taken;
    while (lines_taken < taken_before + 100)
      @(posedge core_clk);
    stop_traffic = 1;
    wait_port_idle();
  endtask

  // Fills the lock table behind a full eviction buffer, then builds the
  // deadlock of a rebuild, a pinned victim and full hold buffers.
  task automatic run_lock_full();
    bit [26:0] base = region_base(12);
    bit [26:0] second_base = region_base(13);
    bit [26:0] pinned = second_base + 8;
    set_ready(95);
    jitter_cycles = 8;
    gap_pct = 0;

    // warm bank 0, then evict it while merges to subchannels 0 and 4 wait
    for (int i = 0; i < 36; i++)
      write_line({base + 27'(4 * i), 3'(i % 2 ? 2 : 5)}, random_line(), '1);
    wait_port_idle();
    repeat (300) @(posedge core_clk);
    ready_hold[0] = 1;
    ready_hold[4] = 1;
    fork
      begin
        repeat (250) @(posedge core_clk);
        ready_hold[0] = 0;
        ready_hold[4] = 0;
      end
    join_none
    for (int i = 0; i < 36; i++)
      write_line({base + 27'(512 + 4 * i), 3'(1 + i % 3)}, random_line(), '1);
    wait_port_idle();
    while (ready_hold[0])
      @(posedge core_clk);
    quiesce("full lock table");

    // Partition 0's data entries all hold writes whose deltas need room in
    // bank 0, while victims homed at 0 fill that bank's eviction slots. The
    // victims must go down on the merge credit, or nothing drains.
    begin
      bit [26:0] third_base = region_base(14);
      for (int j = 0; j < 6; j++)
        write_line({third_base + 27'(8 * j), 3'd3}, random_line(), '1);
      wait_port_idle();
      repeat (300) @(posedge core_clk);
      ready_hold[0] = 1;
      fork
        begin
          repeat (400) @(posedge core_clk);
          ready_hold[0] = 0;
        end
      join_none
      for (int m = 0; m < 6; m++)
        write_line({third_base + 27'(4096 + 8 * m + 4), 3'd0}, random_line(), '1);
      for (int j = 0; j < 6; j++)
        write_line({third_base + 27'(512 + 8 * j), 3'd2}, random_line(), '1);
      wait_port_idle();
      while (ready_hold[0])
        @(posedge core_clk);
    end
    quiesce("merges behind full data entries");

    // rebuild of a stripe whose victim is pinned while partition 3 is full
    set_failed(1, 1);
    write_line({pinned, 3'd2}, random_line(), '1);
    for (int i = 3; i < 17; i++)
      write_line({second_base + 27'(4 * i), 3'(i % 2 ? 6 : 5)}, random_line(), '1);
    wait_port_idle();
    repeat (100) @(posedge core_clk);
    ready_hold[0] = 1;
    ready_hold[4] = 1;
    fork
      begin
        repeat (300) @(posedge core_clk);
        ready_hold[0] = 0;
        ready_hold[4] = 0;
      end
    join_none
    for (int i = 3; i < 12; i++)
      write_line({second_base + 27'(512 + 4 * i), 3'd3}, random_line(), '1);
    rebuild({pinned, 3'd1});
    write_line({pinned + 27'(512), 3'd5}, random_line(), '1);
    for (int i = 12; i < 17; i++)
      write_line({second_base + 27'(512 + 4 * i), 3'd3}, random_line(), '1);
    wait_port_idle();
    wait_responses();
  endtask

  // bad parity behind evictions

  function automatic string repair_progress();
    int merges = 0;
    int recomputes = 0;
    foreach (notes[i])
      if (notes[i].write && notes[i].channel == notes[i].stripe[2:0]) begin
        if (notes[i].mask == '1)
          recomputes++;
        else
          merges++;
      end
    return $sformatf("%0d merges and %0d recomputes have written parity", merges, recomputes);
  endfunction

  task automatic status_within(string where, int limit, output bit [63:0] word);
    bit [7:0] tag;
    longint   started = cycle;
    status_request(0, LOCK_COUNT, tag);
    while (!status_words.exists(tag)) begin
      if (cycle - started > limit)
        fail($sformatf("%s: STATUS not answered after %0d cycles, %s", where, limit, repair_progress()));
      @(posedge core_clk);
    end
    status_word(tag, word);
  endtask

  // A stripe evicted once after its parity was flagged must see at its parity
  // home the merge's read and its write of the good bytes, then the
  // recompute's write of the whole line, and nothing else.
  function automatic int check_merge_then_recompute(string where, bit [26:0] s, bytes_t bad);
    request_note_t home_notes [$];
    foreach (notes[i])
      if (notes[i].stripe == s && notes[i].channel == s[2:0])
        home_notes.push_back(notes[i]);
    if (home_notes.size() == 3 && !home_notes[0].write && home_notes[0].flagged == bad && home_notes[1].write
        && home_notes[1].tag == home_notes[0].tag && home_notes[1].mask == ~bad && home_notes[2].write
        && home_notes[2].mask == '1)
      return 0;
    $display("%s: parity of stripe %0h had requests at its home%s, expected a merge's read and write of mask %h, %s",
             where, s, parity_notes_text(s), ~bad, "then a recompute's write of every byte");
    return 1;
  endfunction

  function automatic void check_all_repaired(string where, bit [26:0] stripes [$], bytes_t bad [$]);
    int misses = 0;
    foreach (stripes[i])
      if (check_repaired(where, stripes[i], bad[i]) != 0 || check_merge_then_recompute(where, stripes[i], bad[i]) != 0)
        misses++;
    if (misses != 0)
      fail($sformatf("%s: %0d of %0d stripes not repaired after their bad merges, %s", where, misses,
                     stripes.size(), repair_progress()));
    $display("%s: %0d stripes repaired, %s", where, stripes.size(), repair_progress());
  endfunction

  // Flags one byte of the parity line of each stripe, whose partial is cached,
  // and notes their requests from here on.
  function automatic void flag_parity(bit [26:0] stripes [$], ref bytes_t bad [$]);
    notes.delete();
    noted.delete();
    bad.delete();
    foreach (stripes[i]) begin
      bad.push_back(64'd1 << $urandom_range(63));
      flag_bytes({stripes[i], stripes[i][2:0]}, bad[i]);
      noted[stripes[i]] = 1;
      model.count_later(ERR_MERGE);
    end
    noting = 1;
  endfunction

  // Sixty-four stripes on distinct cache lines, whose parity homes cover every
  // subchannel, hold partials in the banks and one bad byte in each parity
  // line. Writes to the next tag of each evict them at the port's rate, so
  // every merge sends FIX while deltas wait for eviction room.
  task automatic fix_behind_deltas(string where);
    bit [26:0] base = region_base(15);
    bit [26:0] stripes [$];
    bytes_t    bad [$];
    bit [63:0] word;
    longint    started;
    int        taken_before;
    stall_limit = 40000;
    set_ready(100);
    gap_pct = 0;

    for (int i = 0; i < 64; i++)
      stripes.push_back(base | 27'((7 * i) % 512));
    foreach (stripes[i])
      write_line(random_data_line(stripes[i]), random_line(), '1);
    set_failed(0, 0);
    flag_parity(stripes, bad);

    // evictions, back to back
    foreach (stripes[i]) begin
      beat_t first;
      beat_t second;
      write_beats(random_data_line(stripes[i] + 27'(512)), random_line(), '1, first, second);
      beats.push_back(first);
      beats.push_back(second);
    end
    taken_before = lines_taken;
    started = cycle;
    while (beats.size() != 0 || fab_wr_valid) begin
      if (cycle - started > 30000)
        fail($sformatf("%s: the port took %0d of 64 evicting writes in 30000 cycles, %s", where,
                       lines_taken - taken_before, repair_progress()));
      @(posedge core_clk);
    end

    // SET_FAILED with the current value drains the block
    send_config(CFG_SET_FAILED);
    status_within(where, 30000, word);
    noting = 0;
    check_spoilt_counts(where, word, 0, 64, 0);
    check_all_repaired(where, stripes, bad);
  endtask

  task automatic run_fix_order();
    latency_cycles = 32;
    jitter_cycles = 0;
    in_order = 1;
    fix_behind_deltas("FIX behind deltas, reads in order");
  endtask

  task automatic run_fix_order_shuffled();
    latency_cycles = 1;
    jitter_cycles = 59;
    fix_behind_deltas("FIX behind deltas, reads in any order");
  endtask

  // More stripes than the recompute queue's stated size (two and a half times
  // it) on distinct cache lines hold partials and one bad parity byte each,
  // and a flush merges them all, so FIXes arrive faster than recomputes run.
  task automatic fix_flood(string where, bit [26:0] stripes [$]);
    bytes_t    bad [$];
    bit [63:0] word;
    stall_limit = 40000;
    set_ready(100);
    latency_cycles = 1;
    jitter_cycles = 9;
    gap_pct = 0;

    foreach (stripes[i])
      write_line(random_data_line(stripes[i]), random_line(), '1);
    set_failed(0, 0);
    flag_parity(stripes, bad);
    send_config(CFG_FLUSH);
    send_config(CFG_NOP);
    status_within($sformatf("%s, flush", where), 30000, word);
    wait_unlocked(where, 40000, word);
    noting = 0;
    check_spoilt_counts(where, word, 0, stripes.size(), 0);
    check_all_repaired(where, stripes, bad);
  endtask

  task automatic run_fix_queue();
    bit [26:0] stripes [$];
    for (int i = 0; i < 20 * (`PLM_LINE_DEPTH + 1); i++)
      stripes.push_back(region_base(16) | 27'((3 * i) % 512));
    fix_flood($sformatf("%0d FIXes at once", stripes.size()), stripes);
  endtask

  // 150 cache lines drawn from the seed, each with a random tag
  task automatic run_fix_queue_random();
    bit [26:0] stripes [$];
    int        lines [512];
    foreach (lines[l])
      lines[l] = l;
    for (int l = 511; l > 0; l--) begin
      int pick = $urandom_range(l);
      int kept = lines[l];
      lines[l] = lines[pick];
      lines[pick] = kept;
    end
    for (int i = 0; i < 150; i++)
      stripes.push_back(region_base(17) | {10'd0, 8'($urandom), 9'(lines[i])});
    fix_flood("150 FIXes of random stripes at once", stripes);
  endtask

  // A second write to a line waits at the head of the port's queue while the
  // first one's old line is held at its controller. Errors of requests taken
  // behind it are counted after the packets ahead of them.
  task automatic errors_behind_busy_line(int choice);
    bit [26:0] s = region_base(18) + 27'(64 * choice + 9);
    bit [2:0]  sub = data_sub(s, 2);
    bit [26:0] home_stripe = region_base(18) + 27'(64 * choice + 20);
    string     where = choice == 0 ? "STATUS, then a write to a parity home"
                     : choice == 1 ? "STATUS, then operation code 3"
                     : "CLEAR_ERRORS, then a write to a parity home and operation code 3";
    bit [7:0]  tag;
    bit [63:0] word;
    longint    started;
    $display("%s, behind a write that waits for its line", where);

    read_hold_stripe[sub] = s;
    read_hold[sub] = 1;
    notes.delete();
    noted.delete();
    noted[s] = 1;
    noting = 1;
    write_line({s, sub}, random_line(), random_mask(50));
    started = cycle;
    while (notes.size() == 0) begin
      if (cycle - started > 2000)
        fail($sformatf("%s: no old-line read of line %0h after 2000 cycles", where, {s, sub}));
      @(posedge core_clk);
    end
    noting = 0;
    $display("%s: old-line read of line %0h held from cycle %0d", where, {s, sub}, cycle);

    write_line({s, sub}, random_line(), random_mask(50));
    if (choice < 2)
      status_request(0, LOCK_COUNT, tag);
    else
      send_config(CFG_CLEAR_ERRORS);
    if (choice != 1)
      write_line({home_stripe, home_stripe[2:0]}, random_line(), '1);
    if (choice != 0)
      reserved_op();
    started = cycle;
    while (beats.size() != 0 || fab_wr_valid) begin
      if (cycle - started > 500)
        fail($sformatf("%s: the port did not take the requests behind a write that waits for its line", where));
      @(posedge core_clk);
    end
    repeat (100) @(posedge core_clk);
    if (choice < 2 && status_words.exists(tag))
      fail($sformatf("%s: STATUS answered ahead of the write taken before it", where));

    read_hold[sub] = 0;
    if (choice < 2)
      status_word(tag, word);
    wait_unlocked(where, 4000, word);
  endtask

  task automatic run_error_order();
    set_ready(100);
    gap_pct = 0;
    for (int choice = 0; choice < 3; choice++)
      errors_behind_busy_line(choice);
  endtask

  // The sign-off's bench takes at most twelve runs, so it runs these three
  // cases in one, with the errors cleared between them.
  task automatic run_fixes();
    run_fix_order();
    in_order = 0;
    send_config(CFG_CLEAR_ERRORS);
    run_fix_queue();
    send_config(CFG_CLEAR_ERRORS);
    run_error_order();
  endtask

  // main
  initial begin
    $timeformat(-9, 3, " ns", 0);
    make_drams();
    model = new();
    seed = 1;
    rd_ready_pct = 90;
    rd_hold = 0;
    gap_pct = 0;
    stall_limit = STALL_LIMIT;
    cycle = 0;
    last_progress = 0;
    core_low_edges = 0;
    outputs_defined = 0;
    first_taken = 0;
    drop_requests = 0;
    stop_traffic = 0;
    in_response = 0;
    rd_waiting = 0;
    lines_taken = 0;
    measure = 0;
    last_status = 0;
    foreach (tag_busy[t])
      tag_busy[t] = 0;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($urandom(seed));
    $display("test %s, seed %0d", test_name, seed);

    // every domain starts in reset
    fab_wr_valid = 0;
    fab_rd_ready = 0;
    core_rst_n = 1;
    for (int c = 0; c < 8; c++)
      ch_rst_n[c] = 1;
    #0.05;
    core_rst_n = 0;
    for (int c = 0; c < 8; c++)
      ch_rst_n[c] = 0;
    repeat (12) @(posedge core_clk);
    for (int c = 0; c < 8; c++) begin
      #(0.001 * $urandom_range(400));
      ch_rst_n[c] = 1;
    end
    #0.2;
    core_rst_n = 1;

    case (test_name)
      "workload":      run_workload();
      "random":        run_random();
      "collisions":    run_collisions();
      "flush":         run_flush();
      "degraded":      run_degraded();
      "config":        run_config();
      "backpressure":  run_backpressure();
      "errors":        run_errors();
      "core_reset":    run_core_reset();
      "channel_reset": run_channel_reset();
      "lock_full":     run_lock_full();
      "fix_order":     run_fix_order();
      "fix_order_shuffled": run_fix_order_shuffled();
      "fix_queue":     run_fix_queue();
      "fix_queue_random": run_fix_queue_random();
      "error_order":   run_error_order();
      "fixes":         run_fixes();
      default:         fail($sformatf("no run named %s", test_name));
    endcase

    quiesce("end of run");
    if (test_name == "channel_reset" && last_status[47:40] == 0)
      fail("no write was issued again after the channel reset");
    $display("%0d line writes, %0d rebuilds, %0d packets, %0d core cycles", model.writes, model.rebuilds,
             model.configs, cycle);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    real limit;
    limit = 60;
    void'($value$plusargs("watchdog_us=%f", limit));
    #(limit * 1000.0);
    fail($sformatf("watchdog: run not finished after %0.0f us", limit));
  end

endmodule
