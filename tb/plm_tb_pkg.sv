// Controller DRAMs and knobs shared by the testbench's modules

package plm_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import plm_ref_pkg::*;

  // lines of one subchannel, with the bytes its controller reports uncorrectable
  class plm_dram;
    line_t  mem    [bit [26:0]];
    bytes_t poison [bit [26:0]];
    int     channel;

    function new(int channel);
      this.channel = channel;
    endfunction

    function line_t read(bit [26:0] stripe);
      if (mem.exists(stripe))
        return mem[stripe];
      return line_at_start(stripe, channel[2:0]);
    endfunction

    function bytes_t flagged(bit [26:0] stripe);
      if (poison.exists(stripe))
        return poison[stripe];
      return '0;
    endfunction

    // A written byte is good again.
    function void write_half(bit [26:0] stripe, bit half, bit [255:0] data, bit [31:0] mask);
      line_t  line = read(stripe);
      bytes_t bad = flagged(stripe);
      for (int i = 0; i < 32; i++)
        if (mask[i]) begin
          line[half*256 + i*8 +: 8] = data[i*8 +: 8];
          bad[half*32 + i] = 0;
        end
      mem[stripe] = line;
      if (bad == 0)
        poison.delete(stripe);
      else
        poison[stripe] = bad;
    endfunction

    function void flag(bit [26:0] stripe, bytes_t bytes);
      poison[stripe] = flagged(stripe) | bytes;
    endfunction
  endclass

  plm_dram dram [8];

  // controller knobs
  int        ready_pct [8];
  bit        ready_hold [8];
  bit        write_hold [8];
  bit        barred [8];     // failed subchannel, which must see no request
  bit        read_hold [8];  // reads of read_hold_stripe are not answered
  bit [26:0] read_hold_stripe [8];
  int        latency_cycles = 32;
  int        jitter_cycles = 16;
  bit        in_order;       // reads answered in the order taken

  // controller activity
  longint requests [8];
  int     outstanding [8];

  // requests of the noted stripes at every controller, in the order taken, a
  // write at its last beat with the mask of both, a read with the bytes that
  // it returns flagged
  typedef struct {
    int        channel;
    bit [26:0] stripe;
    bit [2:0]  tag;
    bit        write;
    bytes_t    mask;
    bytes_t    flagged;
    realtime   at;
  } request_note_t;

  bit            noting;
  bit            noted [bit [26:0]];
  request_note_t notes [$];

  // Gate-level runs start every variable at random or all ones, so each knob
  // is set here before the first clock edge.
  function automatic void make_drams();
    latency_cycles = 32;
    jitter_cycles = 16;
    in_order = 0;
    noting = 0;
    noted.delete();
    for (int c = 0; c < 8; c++) begin
      if (dram[c] == null)
        dram[c] = new(c);
      ready_pct[c] = 100;
      ready_hold[c] = 0;
      write_hold[c] = 0;
      barred[c] = 0;
      read_hold[c] = 0;
      read_hold_stripe[c] = 0;
      requests[c] = 0;
      outstanding[c] = 0;
    end
  endfunction

  function automatic void bench_fail(string message);
    $display("%t: %s", $realtime, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endfunction

endpackage
