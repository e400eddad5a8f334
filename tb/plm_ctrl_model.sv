// DDR5 controller model: a DRAM of lines, 40 ns reads, in order only per line

module plm_ctrl_model (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [2:0]   channel,

    input  wire         req_valid,
    output reg          req_ready,
    input  wire         req_write,
    input  wire [2:0]   req_tag,
    input  wire [26:0]  req_addr,
    input  wire [255:0] req_data,
    input  wire [31:0]  req_mask,
    input  wire         req_last,

    output reg          rsp_valid,
    output reg  [2:0]   rsp_tag,
    output reg  [255:0] rsp_data,
    output reg  [31:0]  rsp_mask,
    output reg          rsp_last
);

  timeunit 1ns;
  timeprecision 1ps;

  import plm_ref_pkg::*;
  import plm_tb_pkg::*;

  localparam realtime DRIVE_SKEW = 0.1;

  typedef struct {
    bit [2:0]  tag;
    bit [26:0] stripe;
    line_t     data;
    bytes_t    flagged;
    longint    due;
  } read_t;

  read_t      reads [$];
  read_t      sending;
  bit         second_beat;
  bit         tag_busy [8];
  longint     last_due [bit [26:0]];
  longint     cycle;
  int         reset_edges;

  bit         write_open;
  bit [2:0]   write_tag;
  bit [26:0]  write_stripe;
  bit [255:0] write_data;
  bit [31:0]  write_mask;

  initial begin
    cycle = 0;
    reset_edges = 0;
    second_beat = 0;
    write_open = 0;
    foreach (tag_busy[t])
      tag_busy[t] = 0;
    req_ready = 0;
    rsp_valid = 0;
    rsp_tag = 0;
    rsp_data = 0;
    rsp_mask = 0;
    rsp_last = 0;
  end

  function automatic void fail(string message);
    bench_fail($sformatf("controller %0d: %s", channel, message));
  endfunction

  function automatic void take_read();
    read_t r;
    line_t stored;
    if (!req_last)
      fail("read without last");
    if (req_data != 0 || req_mask != 0)
      fail("read beat with data or mask");
    if (tag_busy[req_tag])
      fail($sformatf("read tag %0d reused while its read is outstanding", req_tag));
    if (barred[channel])
      fail($sformatf("read of stripe %0h at a failed subchannel", req_addr));

    // Data is taken now, which keeps the order of requests to one line.
    stored = dram[channel].read(req_addr);
    r.tag = req_tag;
    r.stripe = req_addr;
    r.flagged = dram[channel].flagged(req_addr);
    r.data = stored ^ byte_bits(r.flagged);
    r.due = cycle + latency_cycles + $urandom_range(jitter_cycles);
    if (last_due.exists(req_addr) && r.due <= last_due[req_addr])
      r.due = last_due[req_addr] + 1;
    last_due[req_addr] = r.due;
    tag_busy[req_tag] = 1;
    reads.push_back(r);
  endfunction

  function automatic void take_beat();
    requests[channel]++;
    if (!write_open) begin
      if (!req_write) begin
        if (noting && noted.exists(req_addr))
          notes.push_back('{channel: channel, stripe: req_addr, tag: req_tag, write: 0, mask: '0,
                            flagged: dram[channel].flagged(req_addr), at: $realtime});
        take_read();
        return;
      end
      if (req_last)
        fail("write of one beat");
      write_open = 1;
      write_tag = req_tag;
      write_stripe = req_addr;
      write_data = req_data;
      write_mask = req_mask;
      return;
    end

    if (!req_write || !req_last || req_tag != write_tag || req_addr != write_stripe)
      fail("second beat of a write does not match its first");
    if (barred[channel])
      fail($sformatf("write to stripe %0h of a failed subchannel", req_addr));
    dram[channel].write_half(write_stripe, 0, write_data, write_mask);
    dram[channel].write_half(write_stripe, 1, req_data, req_mask);
    write_open = 0;
    if (noting && noted.exists(write_stripe))
      notes.push_back('{channel: channel, stripe: write_stripe, tag: write_tag, write: 1,
                        mask: {req_mask, write_mask}, flagged: '0, at: $realtime});
  endfunction

  // Pick any read that is due, then the oldest read of its line. In order,
  // the oldest read that is due goes first.
  function automatic int next_read();
    int due [$];
    int pick;
    foreach (reads[i])
      if (reads[i].due <= cycle && !(read_hold[channel] && reads[i].stripe == read_hold_stripe[channel]))
        due.push_back(i);
    if (in_order && due.size() != 0)
      return due[0];
    if (due.size() == 0)
      return -1;
    pick = due[$urandom_range(due.size() - 1)];
    foreach (reads[i])
      if (reads[i].stripe == reads[pick].stripe)
        return i;
    return pick;
  endfunction

  always @(posedge clk) begin
    int index;
    cycle++;

    // reset drops reads in flight and a half-taken write
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges > 4 && req_valid !== 1'b0)
        fail("request valid while the channel is in reset");
      reads.delete();
      last_due.delete();
      foreach (tag_busy[t])
        tag_busy[t] = 0;
      write_open = 0;
      second_beat = 0;
      outstanding[channel] = 0;
      req_ready <= #DRIVE_SKEW 0;
      rsp_valid <= #DRIVE_SKEW 0;
      rsp_last <= #DRIVE_SKEW 0;
    end else begin
      reset_edges = 0;
      if ($isunknown(req_valid))
        fail("request valid unknown");

      // requests
      if (req_valid && req_ready)
        take_beat();
      // a write hold takes reads and stops at the first write beat
      req_ready <= #DRIVE_SKEW !ready_hold[channel] && !(write_hold[channel] && req_valid && req_write)
                   && $urandom_range(99) < ready_pct[channel];

      // responses, two beats back to back
      if (second_beat) begin
        rsp_valid <= #DRIVE_SKEW 1;
        rsp_tag <= #DRIVE_SKEW sending.tag;
        rsp_data <= #DRIVE_SKEW sending.data[511:256];
        rsp_mask <= #DRIVE_SKEW sending.flagged[63:32];
        rsp_last <= #DRIVE_SKEW 1;
        tag_busy[sending.tag] = 0;
        second_beat = 0;
      end else begin
        index = next_read();
        if (index >= 0) begin
          sending = reads[index];
          reads.delete(index);
          rsp_valid <= #DRIVE_SKEW 1;
          rsp_tag <= #DRIVE_SKEW sending.tag;
          rsp_data <= #DRIVE_SKEW sending.data[255:0];
          rsp_mask <= #DRIVE_SKEW sending.flagged[31:0];
          rsp_last <= #DRIVE_SKEW 0;
          second_beat = 1;
        end else begin
          // idle beats carry noise, which the block must ignore
          rsp_valid <= #DRIVE_SKEW 0;
          rsp_tag <= #DRIVE_SKEW $urandom;
          rsp_data <= #DRIVE_SKEW {8{$urandom}};
          rsp_mask <= #DRIVE_SKEW $urandom;
          rsp_last <= #DRIVE_SKEW $urandom;
        end
      end
      outstanding[channel] = reads.size() + second_beat;
    end
  end

endmodule
