package rast_model_pkg;

  localparam int COLUMNS = 512;
  localparam int ROWS    = 128;
  localparam int GROUPS  = 16;
  localparam int LANES   = 8;
  localparam int WORDS   = COLUMNS * GROUPS;
  localparam int COUNTERS = WORDS * LANES;

  localparam bit [7:0] OP_REG_WRITE    = 8'h01;
  localparam bit [7:0] OP_REG_READ     = 8'h02;
  localparam bit [7:0] OP_RECORD_START = 8'h03;
  localparam bit [7:0] OP_SWEEP_START  = 8'h04;

  localparam bit [7:0] ADDR_RATIO    = 8'h00;
  localparam bit [7:0] ADDR_STATUS   = 8'h01;
  localparam bit [7:0] ADDR_REVISION = 8'h02;

  localparam bit [31:0] REVISION_VALUE = 32'h0000_00A0;
  localparam int        RATIO_MIN      = 16;

  // TIMING FIGURES
  localparam int SWEEP_WORD_CYCLES   = 2;     // clk_acq cycles between the raster words of a sweep

  // Edges are counted from a reset's release, the first edge after it being edge 1. A figure that
  // crosses to the other clock is a range in both periods, worked out in whole picoseconds so that
  // an exact ratio is not rounded the wrong way.
  localparam int ACQ_READY_EDGE = 1027;  // rec_ready after rst_acq_n, raster clear included

  function automatic int ratio_floor(longint numerator, longint denominator);
    return int'(numerator / denominator);
  endfunction

  function automatic int ratio_ceil(longint numerator, longint denominator);
    return int'((numerator + denominator - 1) / denominator);
  endfunction

  // out_valid for a REG_READ offered from the first cycle after rst_acq_n, clk_disp edge
  function automatic int acq_reply_edge_min(longint acq_ps, longint disp_ps);
    return ratio_floor(1034 * acq_ps, disp_ps) + 4;
  endfunction

  function automatic int acq_reply_edge_max(longint acq_ps, longint disp_ps);
    return ratio_ceil(1035 * acq_ps, disp_ps) + 4;
  endfunction

  // rec_ready behind a REG_READ held by rst_disp_n, clk_acq edge
  function automatic int disp_ready_edge_min(longint acq_ps, longint disp_ps);
    return ratio_floor(disp_ps, acq_ps) + 4;
  endfunction

  function automatic int disp_ready_edge_max(longint acq_ps, longint disp_ps);
    return ratio_ceil(2 * disp_ps, acq_ps) + 4;
  endfunction

  // out_valid for that REG_READ's reply, clk_disp edge
  function automatic int disp_reply_edge_min(longint acq_ps, longint disp_ps);
    return ratio_floor(8 * acq_ps, disp_ps) + 6;
  endfunction

  function automatic int disp_reply_edge_max(longint acq_ps, longint disp_ps);
    return ratio_floor(9 * acq_ps, disp_ps) + 6;
  endfunction

  // Full-height records at N = 16 from an idle block
  localparam int TALL_BURST_COLUMNS  = 10;    // taken with the expander's holds alone
  localparam int TALL_BURST_STALLS   = 6;
  localparam int TALL_LONG_COLUMNS   = 12;    // also waits on credits
  localparam int TALL_LONG_HOLDS     = 9;

  // Record port pace while the banks' credits last: cycles with rec_ready low a column of more than
  // eight row groups, with the expander's holds four cycles apart and then five or more
  localparam int EXPANDER_NEAR_RATIO  = 24;
  localparam int EXPANDER_NEAR_HOLDS  = 1;
  localparam int EXPANDER_FAR_RATIO   = 32;
  localparam int EXPANDER_FAR_HOLDS   = 2;
  localparam int EXPANDER_END_COLUMNS = 2;     // last columns whose hold comes after the record's last beat

  // sticky status bit states
  localparam int STICKY_CLEAR   = 0;
  localparam int STICKY_SET     = 1;
  localparam int STICKY_UNKNOWN = 2;

  typedef struct {
    bit [7:0]  tag;
    bit [7:0]  addr;
    bit [31:0] value;
    bit [31:0] mask;      // bits of value that are checked
    bit        optional;  // may be lost to a reset
    longint    accepted_ns;
  } reply_t;

  function automatic bit [63:0] header_reg_write(bit [7:0] addr, bit [31:0] data);
    return {OP_REG_WRITE, 8'h00, addr, 8'h00, data};
  endfunction

  function automatic bit [63:0] header_reg_read(bit [7:0] addr, bit [7:0] tag);
    return {OP_REG_READ, 8'h00, addr, tag, 32'h0};
  endfunction

  function automatic bit [63:0] header_record_start(int column);
    bit [8:0] start;
    start = column[8:0];
    return {OP_RECORD_START, 47'h0, start};
  endfunction

  function automatic bit [63:0] header_sweep_start();
    return {OP_SWEEP_START, 56'h0};
  endfunction

  class rast_model;

    // RASTER
    // Each counter is tracked as an interval for the next read. count hits are surely there,
    // pend hits are there or in the read after, lost hits are there or gone for good.
    int count[COUNTERS];
    int pend[COUNTERS];
    int lost[COUNTERS];
    bit swept[WORDS];
    bit window;
    bit window_beat;

    // REGISTERS
    int ratio;
    int aborted_state;
    int flushed_state;
    bit active_value;  // SWEEP_ACTIVE is set by the caller, which knows the timing
    bit active_known;

    // RECORD STATE
    int n;
    int column;
    int fill;
    int column_lo;
    int column_hi;
    int last_row;
    bit joined;
    int previous_last;

    // STATISTICS
    longint columns_closed;
    longint hits_added;

    function new();
      reset_acq();
    endfunction

    function void reset_acq();
      for (int i = 0; i < COUNTERS; i++) begin
        count[i] = 0;
        pend[i] = 0;
        lost[i] = 0;
      end
      for (int w = 0; w < WORDS; w++)
        swept[w] = 0;
      window = 0;
      window_beat = 0;
      ratio = RATIO_MIN;
      aborted_state = STICKY_CLEAR;
      flushed_state = STICKY_CLEAR;
      active_value = 0;
      active_known = 0;
      column_lo = 0;
      column_hi = 0;
      last_row = 0;
      previous_last = 0;
      columns_closed = 0;
      hits_added = 0;
      record_start(0);
    endfunction

    function void record_start(int start_column);
      column = start_column % COLUMNS;
      fill = 0;
      joined = 0;
      n = ratio;
    endfunction

    // BEATS
    // Returns 1 in has_reply with the reply filled, and 1 in sweep_request for SWEEP_START.
    function void beat(bit header, bit [63:0] data, output bit has_reply, output reply_t reply,
                       output bit sweep_request);
      has_reply = 0;
      sweep_request = 0;
      reply = '{default: 0};
      if (header) begin
        case (data[63:56])
          OP_REG_WRITE: reg_write(data[47:40], data[31:0]);
          OP_REG_READ: begin
            has_reply = 1;
            reply = reg_read(data[47:40], data[39:32]);
          end
          OP_RECORD_START: record_start(int'(data[8:0]));
          OP_SWEEP_START: sweep_request = 1;
          default: ;
        endcase
      end else begin
        if (window && !window_beat)
          defer_unswept();
        for (int i = 0; i < 8; i++)
          sample(data[8*i +: 8]);
      end
    endfunction

    function void sample(bit [7:0] value);
      int row;
      row = int'(value[7:1]);
      if (fill == 0) begin
        column_lo = row;
        column_hi = row;
      end else begin
        if (row < column_lo)
          column_lo = row;
        if (row > column_hi)
          column_hi = row;
      end
      fill++;
      last_row = row;
      if (fill == n) begin
        close_column();
        fill = 0;
      end
    endfunction

    function void close_column();
      int lo;
      int hi;
      lo = column_lo;
      hi = column_hi;
      if (joined) begin
        if (previous_last < lo)
          lo = previous_last;
        if (previous_last > hi)
          hi = previous_last;
      end
      for (int row = lo; row <= hi; row++)
        add_hit(column, row);
      previous_last = last_row;
      joined = 1;
      column = (column + 1) % COLUMNS;
      columns_closed++;
    endfunction

    function void add_hit(int hit_column, int row);
      int word;
      int index;
      word = hit_column * GROUPS + row / LANES;
      index = word * LANES + row % LANES;
      if (window && !swept[word])
        pend[index]++;
      else
        count[index]++;
      hits_added++;
    endfunction

    // REGISTERS
    function void reg_write(bit [7:0] addr, bit [31:0] data);
      if (addr == ADDR_RATIO)
        ratio = (int'(data[15:0]) < RATIO_MIN) ? RATIO_MIN : int'(data[15:0]);
    endfunction

    function reply_t reg_read(bit [7:0] addr, bit [7:0] tag);
      reply_t reply;
      reply = '{default: 0};
      reply.tag = tag;
      reply.addr = addr;
      reply.mask = 32'hFFFF_FFFF;
      case (addr)
        ADDR_RATIO: reply.value = 32'(ratio);
        ADDR_REVISION: reply.value = REVISION_VALUE;
        ADDR_STATUS: begin
          reply.value[0] = active_value;
          reply.mask[0] = active_known;
          reply.value[1] = (aborted_state == STICKY_SET);
          reply.mask[1] = (aborted_state != STICKY_UNKNOWN);
          reply.value[2] = (flushed_state == STICKY_SET);
          reply.mask[2] = (flushed_state != STICKY_UNKNOWN);
          aborted_state = STICKY_CLEAR;
          flushed_state = STICKY_CLEAR;
        end
        default: reply.value = 0;
      endcase
      return reply;
    endfunction

    // SWEEPS
    function void sweep_begin();
      window = 1;
      window_beat = 0;
      for (int w = 0; w < WORDS; w++)
        swept[w] = 0;
    endfunction

    // A record beat inside the sweep frees the split of earlier hits between this sweep and the
    // next, for every word the sweep has not delivered yet.
    function void defer_unswept();
      window_beat = 1;
      for (int w = 0; w < WORDS; w++) begin
        if (!swept[w]) begin
          for (int lane = 0; lane < LANES; lane++) begin
            pend[w * LANES + lane] += count[w * LANES + lane];
            count[w * LANES + lane] = 0;
          end
        end
      end
    endfunction

    function void word_bounds(int word, output bit [63:0] low, output bit [63:0] high);
      int index;
      int top;
      for (int lane = 0; lane < LANES; lane++) begin
        index = word * LANES + lane;
        top = count[index] + pend[index] + lost[index];
        low[8*lane +: 8] = (count[index] > 255) ? 8'd255 : 8'(count[index]);
        high[8*lane +: 8] = (top > 255) ? 8'd255 : 8'(top);
      end
    endfunction

    // Checks one delivered raster word and clears the counters as the sweep does. Returns 1 on
    // a match; the state is updated as if the value had been legal either way.
    function bit check_word(int word, bit [63:0] data);
      bit [63:0] low;
      bit [63:0] high;
      bit match;
      int index;
      int value;
      int taken_min;
      int taken_max;
      int pend_taken_min;
      int pend_taken_max;
      word_bounds(word, low, high);
      match = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        index = word * LANES + lane;
        value = int'(data[8*lane +: 8]);
        if (value < int'(low[8*lane +: 8]) || value > int'(high[8*lane +: 8])) begin
          match = 0;
          value = (value < int'(low[8*lane +: 8])) ? int'(low[8*lane +: 8]) : int'(high[8*lane +: 8]);
        end
        if (value < 255) begin
          taken_min = value - count[index];
          taken_max = value - count[index];
        end else begin
          taken_min = (count[index] < 255) ? 255 - count[index] : 0;
          taken_max = pend[index] + lost[index];
        end
        if (taken_min < 0)
          taken_min = 0;
        pend_taken_min = taken_min - lost[index];
        if (pend_taken_min < 0)
          pend_taken_min = 0;
        pend_taken_max = (taken_max < pend[index]) ? taken_max : pend[index];
        count[index] = pend[index] - pend_taken_max;
        lost[index] = pend_taken_max - pend_taken_min;
        pend[index] = 0;
      end
      swept[word] = 1;
      return match;
    endfunction

    function void sweep_end();
      window = 0;
      window_beat = 0;
    endfunction

    // A display reset stopped the sweep after delivered words. Words just past them may have been
    // read, cleared and dropped (up to loss_limit of them). The rest keep every hit.
    function void sweep_abort(int delivered, int loss_limit);
      int index;
      for (int w = delivered; w < WORDS; w++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          index = w * LANES + lane;
          if (w < delivered + loss_limit) begin
            lost[index] += count[index] + pend[index];
            count[index] = 0;
          end else begin
            count[index] += pend[index];
          end
          pend[index] = 0;
        end
      end
      window = 0;
      window_beat = 0;
    endfunction

    function bit raster_empty();
      for (int i = 0; i < COUNTERS; i++)
        if (count[i] != 0 || pend[i] != 0 || lost[i] != 0)
          return 0;
      return 1;
    endfunction

  endclass

endpackage
