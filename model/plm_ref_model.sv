// Reference model of Litija-PLM as seen at its fabric and controller ports

package plm_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef bit [511:0] line_t;
  typedef bit [63:0]  bytes_t;

  // fabric operations
  localparam bit [1:0] OP_WRITE    = 2'd0;
  localparam bit [1:0] OP_REBUILD  = 2'd1;
  localparam bit [1:0] OP_CONFIG   = 2'd2;
  localparam bit [1:0] OP_RESERVED = 2'd3;

  // configuration opcodes
  localparam bit [3:0] CFG_NOP          = 4'd0;
  localparam bit [3:0] CFG_SET_FAILED   = 4'd1;
  localparam bit [3:0] CFG_FLUSH        = 4'd2;
  localparam bit [3:0] CFG_STATUS       = 4'd3;
  localparam bit [3:0] CFG_CLEAR_ERRORS = 4'd4;
  localparam bit [3:0] CFG_SET_IRQ      = 4'd5;

  // error counters, in status-word order from bit 16
  localparam int ERR_PARITY_HOME = 0;
  localparam int ERR_OLD_LINE    = 1;
  localparam int ERR_MERGE       = 2;
  localparam int ERR_CHANNEL     = 3;
  localparam int ERR_REBUILD     = 4;
  localparam int ERR_REQUEST     = 5;
  localparam int ERR_KINDS       = 6;

  localparam int COUNT_MAX  = 255;
  localparam int LOCK_COUNT = 32;

  function automatic string error_name(int kind);
    case (kind)
      ERR_PARITY_HOME: return "ERR_PARITY_HOME";
      ERR_OLD_LINE:    return "ERR_OLD_LINE";
      ERR_MERGE:       return "ERR_MERGE";
      ERR_CHANNEL:     return "ERR_CHANNEL";
      ERR_REBUILD:     return "ERR_REBUILD";
      default:         return "ERR_REQUEST";
    endcase
  endfunction

  function automatic bit [31:0] mix(bit [31:0] x);
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // DRAM contents before the first write
  // Every line starts with its own pattern and every parity line with the XOR of
  // its stripe, so old data and old parity are never zero in a test.
  function automatic line_t data_at_start(bit [26:0] stripe, bit [2:0] sub);
    line_t line;
    for (int word = 0; word < 16; word++)
      line[word*32 +: 32] = mix({stripe, sub, 2'b01} ^ (word * 32'h9e3779b9));
    return line;
  endfunction

  function automatic line_t line_at_start(bit [26:0] stripe, bit [2:0] sub);
    line_t parity;
    if (sub != stripe[2:0])
      return data_at_start(stripe, sub);
    parity = '0;
    for (int j = 0; j < 8; j++)
      if (j != sub)
        parity ^= data_at_start(stripe, j[2:0]);
    return parity;
  endfunction

  function automatic line_t byte_bits(bytes_t mask);
    line_t bits;
    for (int i = 0; i < 64; i++)
      bits[i*8 +: 8] = {8{mask[i]}};
    return bits;
  endfunction

  function automatic bytes_t differing_bytes(line_t a, line_t b);
    bytes_t diff;
    for (int i = 0; i < 64; i++)
      diff[i] = (a[i*8 +: 8] != b[i*8 +: 8]);
    return diff;
  endfunction

  function automatic bit is_parity_home(bit [29:0] addr);
    return addr[2:0] == addr[5:3];
  endfunction

  // what a response must carry
  class plm_expect;
    bit        status;
    bit [29:0] addr;
    bit        error;
    bit        any_data;
    line_t     data;
    bit [2:0]  failed_sub;
    bit        failed_valid;
    bit        irq_enable;
    bit        settled;
    int        lock_max;
    int        count_lo [ERR_KINDS];
    int        count_hi [ERR_KINDS];
    longint    taken_cycle;
  endclass

  // values a line has held since the last checkpoint
  class plm_history;
    line_t values [$];
  endclass

  class plm_ref_model;

    // lines and stripes
    line_t      value      [bit [29:0]];
    plm_history history    [bit [29:0]];
    bit         stale      [bit [29:0]];
    bit         unsettled  [bit [29:0]];
    bit         must_clear [bit [29:0]];
    bytes_t     flagged    [bit [29:0]];
    bit         touched    [bit [26:0]];
    bit         open       [bit [26:0]];
    bit         unknown    [bit [26:0]];

    // registers
    bit         failed_valid;
    bit [2:0]   failed_sub;
    bit         irq_enable;

    // counters as a range, with the events that are sure to be counted later
    int         count_lo        [ERR_KINDS];
    int         count_hi        [ERR_KINDS];
    int         count_pending   [ERR_KINDS];

    plm_expect  expected [bit [7:0]];

    // statistics
    int         writes;
    int         rebuilds;
    int         configs;

    function new();
      reset_registers();
    endfunction

    function void reset_registers();
      failed_valid = 0;
      failed_sub   = 0;
      irq_enable   = 1;
      for (int k = 0; k < ERR_KINDS; k++) begin
        count_lo[k]      = 0;
        count_hi[k]      = 0;
        count_pending[k] = 0;
      end
    endfunction

    function line_t line(bit [29:0] addr);
      if (value.exists(addr))
        return value[addr];
      return line_at_start(addr[29:3], addr[2:0]);
    endfunction

    function bit failed(bit [2:0] sub);
      return failed_valid && failed_sub == sub;
    endfunction

    function bit [2:0] home(bit [26:0] stripe);
      return stripe[2:0];
    endfunction

    // expected parity line of a stripe, with every partial merged
    function line_t parity(bit [26:0] stripe);
      line_t sum = '0;
      for (int j = 0; j < 8; j++)
        if (j != stripe[2:0])
          sum ^= line({stripe, j[2:0]});
      return sum;
    endfunction

    function void count_now(int kind);
      count_lo[kind]++;
      count_hi[kind]++;
    endfunction

    function void count_later(int kind);
      count_pending[kind]++;
      count_hi[kind]++;
    endfunction

    function void remember(bit [29:0] addr, line_t data);
      if (!history.exists(addr)) begin
        history[addr] = new();
        history[addr].values.push_back(line(addr));
      end
      history[addr].values.push_back(data);
      value[addr] = data;
    endfunction

    // Bytes of a data line that its controller will flag, as the writes taken
    // before leave them. The bench flags the bytes in DRAM and here together.
    function void flag(bit [29:0] addr, bytes_t bytes);
      if (!flagged.exists(addr))
        flagged[addr] = '0;
      flagged[addr] |= bytes;
    endfunction

    function bytes_t flagged_bytes(bit [29:0] addr);
      if (flagged.exists(addr))
        return flagged[addr];
      return '0;
    endfunction

    function void unflag(bit [29:0] addr, bytes_t bytes);
      if (!flagged.exists(addr))
        return;
      flagged[addr] &= ~bytes;
      if (flagged[addr] == 0)
        flagged.delete(addr);
    endfunction

    // line write, at the port's acceptance of its second beat
    // others_flagged is set when another line that a redo would gather has
    // flagged bytes.
    function void line_write(bit [29:0] addr, line_t data, bytes_t mask, bit others_flagged = 0);
      bit [26:0] stripe = addr[29:3];
      bit [2:0]  sub = addr[2:0];
      line_t     old;
      line_t     merged;
      bytes_t    old_poison = flagged_bytes(addr);
      bit        whole = 0;

      if (is_parity_home(addr)) begin
        count_now(ERR_PARITY_HOME);
        return;
      end

      writes++;
      touched[stripe] = 1;
      open[stripe] = 1;

      // With another subchannel failed, bad old bytes are neither written nor
      // sent in the delta, so they keep their old data and stay flagged.
      if (old_poison != 0 && !failed(sub) && !failed(home(stripe))) begin
        count_later(ERR_OLD_LINE);
        if (failed_valid) begin
          mask &= ~old_poison;
        end else if (others_flagged) begin
          // The redo is spoilt by a flagged contribution, so nothing is
          // written and the line keeps its value and its flags.
          count_later(ERR_REBUILD);
          return;
        end else begin
          must_clear[addr] = 1;
          whole = 1;
        end
      end

      old = line(addr);
      merged = (old & ~byte_bits(mask)) | (data & byte_bits(mask));
      remember(addr, merged);

      if (failed(sub)) begin
        stale[addr] = 1;
        return;
      end
      if (failed(home(stripe)))
        unknown[stripe] = 1;
      unflag(addr, whole ? '1 : mask);
    endfunction

    // rebuild read, at acceptance
    // contrib_poison is set when a line that the rebuild reads has flagged bytes.
    function void rebuild_read(bit [7:0] tag, bit [29:0] addr, bit contrib_poison, longint cycle);
      plm_expect expect_line = new();
      bit [26:0] stripe = addr[29:3];

      rebuilds++;
      expect_line.addr = addr;
      expect_line.taken_cycle = cycle;
      touched[stripe] = 1;
      if (!failed(addr[2:0]) || is_parity_home(addr)) begin
        expect_line.error = 1;
      end else if (contrib_poison) begin
        expect_line.error = 1;
        count_later(ERR_REBUILD);
      end else begin
        expect_line.data = rebuilt(stripe, addr[2:0]);
        expect_line.any_data = unknown.exists(stripe);
      end
      expected[tag] = expect_line;
    endfunction

    // the failed line as the other seven and the partial parity give it
    function line_t rebuilt(bit [26:0] stripe, bit [2:0] sub);
      line_t sum = parity(stripe);
      for (int j = 0; j < 8; j++)
        if (j != stripe[2:0] && j != sub)
          sum ^= line({stripe, j[2:0]});
      return sum;
    endfunction

    // A settled read follows a flush with nothing else in flight, so every
    // pending event has been counted.
    function void status_read(bit [7:0] tag, longint cycle, int lock_max, bit settled);
      plm_expect expect_status = new();
      expect_status.status = 1;
      expect_status.taken_cycle = cycle;
      expect_status.failed_sub = failed_sub;
      expect_status.failed_valid = failed_valid;
      expect_status.irq_enable = irq_enable;
      expect_status.lock_max = lock_max;
      expect_status.settled = settled;
      for (int k = 0; k < ERR_KINDS; k++) begin
        expect_status.count_lo[k] = count_lo[k] + (settled ? count_pending[k] : 0);
        expect_status.count_hi[k] = count_hi[k];
      end
      expected[tag] = expect_status;
    endfunction

    // configuration packet, at acceptance
    function void config_packet(bit [7:0] tag, bit [255:0] packet, longint cycle, int lock_max, bit settled);
      configs++;
      case (packet[3:0])
        CFG_NOP: ;
        CFG_SET_FAILED: begin
          failed_valid = packet[8];
          failed_sub = packet[6:4];
          // victims whose parity home has failed are dropped
          foreach (open[stripe])
            if (failed(home(stripe)))
              unknown[stripe] = 1;
        end
        CFG_FLUSH:
          open.delete();
        CFG_STATUS:
          status_read(tag, cycle, lock_max, settled);
        CFG_CLEAR_ERRORS:
          for (int k = 0; k < ERR_KINDS; k++) begin
            count_lo[k] = 0;
            count_hi[k] = count_pending[k];
            count_pending[k] = 0;
          end
        CFG_SET_IRQ:
          irq_enable = packet[16];
        default:
          count_now(ERR_REQUEST);
      endcase
    endfunction

    function void reserved_op();
      count_now(ERR_REQUEST);
    endfunction

    // A core reset drops the partial parity of open stripes, every register
    // and every response in flight.
    function void core_reset();
      foreach (open[stripe])
        unknown[stripe] = 1;
      open.delete();
      expected.delete();
      reset_registers();
    endfunction

    // A channel reset replays the partition's requests, and the number of
    // writes issued again depends on timing.
    function void channel_reset(int operations);
      count_hi[ERR_CHANNEL] += operations;
    endfunction

    // a write that a reset may cut before or after the block took it
    function void may_take(bit [29:0] addr, line_t data, bytes_t mask);
      line_t merged = (line(addr) & ~byte_bits(mask)) | (data & byte_bits(mask));
      if (is_parity_home(addr))
        return;
      if (!history.exists(addr)) begin
        history[addr] = new();
        history[addr].values.push_back(line(addr));
      end
      history[addr].values.push_back(merged);
      unsettled[addr] = 1;
    endfunction

    // a line whose DRAM copy may hold any value it had since the checkpoint
    function void unsettle(bit [29:0] addr);
      if (history.exists(addr) && history[addr].values.size() > 1)
        unsettled[addr] = 1;
    endfunction

    // Accept a DRAM copy of an unsettled line when each half of it is one that the
    // line has held, and take it as the line's value.
    function bit settle(bit [29:0] addr, line_t dram);
      bit         half_seen [2];
      plm_history held;
      if (!unsettled.exists(addr))
        return dram == line(addr);
      held = history[addr];
      half_seen[0] = 0;
      half_seen[1] = 0;
      foreach (held.values[i])
        for (int half = 0; half < 2; half++)
          if (held.values[i][half*256 +: 256] == dram[half*256 +: 256])
            half_seen[half] = 1;
      if (!(half_seen[0] && half_seen[1]))
        return 0;
      value[addr] = dram;
      unsettled.delete(addr);
      return 1;
    endfunction

    // After a flush and a status read with nothing in flight, every counter is
    // known: take the status word's counts.
    function void checkpoint(bit [63:0] word);
      for (int k = 0; k < ERR_KINDS; k++) begin
        count_lo[k] = word[16 + 8*k +: 8];
        count_hi[k] = word[16 + 8*k +: 8];
        count_pending[k] = 0;
      end
      history.delete();
    endfunction

    function int clamp(int count);
      return count > COUNT_MAX ? COUNT_MAX : count;
    endfunction

    // checks of a whole response; an empty string is a match
    function string check_status(plm_expect e, bit [255:0] word, bit error, bit [7:0] tag);
      string problem = "";
      if (error)
        return $sformatf("status tag %0d has the error flag", tag);
      if (word[255:64] != 0 || word[15:13] != 0)
        problem = {problem, " reserved bits not zero"};
      if (e.settled && word[12])
        problem = {problem, " recompute queue not empty when settled"};
      if (word[2:0] != e.failed_sub)
        problem = {problem, $sformatf(" FAILED_SUB %0d, expected %0d", word[2:0], e.failed_sub)};
      if (word[3] != e.failed_valid)
        problem = {problem, $sformatf(" FAILED_VALID %0d, expected %0d", word[3], e.failed_valid)};
      if (word[4] != e.irq_enable)
        problem = {problem, $sformatf(" IRQ_ENABLE %0d, expected %0d", word[4], e.irq_enable)};
      if (word[5])
        problem = {problem, " flush running in a status read"};
      if (word[11:6] > e.lock_max)
        problem = {problem, $sformatf(" %0d lock entries in use, at most %0d", word[11:6], e.lock_max)};
      for (int k = 0; k < ERR_KINDS; k++) begin
        int count = word[16 + 8*k +: 8];
        if (count < clamp(e.count_lo[k]) || count > clamp(e.count_hi[k]))
          problem = {problem, $sformatf(" %s %0d, expected %0d to %0d", error_name(k), count,
                                        clamp(e.count_lo[k]), clamp(e.count_hi[k]))};
      end
      if (problem != "")
        problem = $sformatf("status tag %0d:%s", tag, problem);
      return problem;
    endfunction

    function string check_rebuilt(plm_expect e, line_t data, bit error, bit [7:0] tag);
      string where = $sformatf("rebuild tag %0d of line %0h (stripe %0h sub %0d)", tag, e.addr,
                               e.addr[29:3], e.addr[2:0]);
      if (e.error) begin
        if (!error)
          return {where, ": expected an error response"};
        if (data != 0)
          return {where, ": error response with data not zero"};
        return "";
      end
      if (error)
        return {where, ": unexpected error response"};
      if (!e.any_data && data != e.data)
        return $sformatf("%s: data differs in bytes %h, low flit %h expected %h", where,
                         differing_bytes(data, e.data), data[127:0], e.data[127:0]);
      return "";
    endfunction

  endclass

endpackage
