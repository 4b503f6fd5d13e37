`timescale 1ns/1ps

module rast_tb;

  import rast_model_pkg::*;

  // SETTINGS
  localparam real RESET_MIN_NS      = 320.0;  // the specification's minimum for either reset
  localparam int  SYNC_MARGIN_CYCLES = 6;     // clk_acq cycles after rst_disp_n falls in which a header may still pass
  localparam int  CLEAR_CYCLES      = 1024;
  localparam int  READY_LIMIT       = 4096;
  localparam int  LOSS_LIMIT        = 32;     // words a display reset may clear and drop
  localparam int  TAIL_WORDS        = 48;     // words the display side may still send after rst_acq_n
  localparam int  HELD_EXTRA_BEATS  = 2;      // beats the skid buffer may take behind a held header
  localparam int  ERROR_LIMIT_DEFAULT = 20;
  localparam int  PHASE_STEPS       = 40;     // trials that step a reset across the common period of the clocks

  localparam int SHAPE_BAND   = 0;
  localparam int SHAPE_RANDOM = 1;
  localparam int SHAPE_FULL   = 2;

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  string test_name = "workload";
  int unsigned seed = 1;
  real acq_period_asked = 10.0;
  real disp_period_asked = 13.333;
  longint acq_period_ps = 10000;
  longint disp_period_ps = 13333;
  real acq_period = 10.0;               // ns, from acq_period_ps
  real disp_period = 13.333;
  longint common_period_ps = 40000;
  bit periods_set = 0;
  bit trace = 0;
  int error_limit = ERROR_LIMIT_DEFAULT;

  // CLOCKS AND RESETS
  logic clk_acq = 1'b0;
  logic clk_disp = 1'b0;
  logic rst_acq_n = 1'b1;
  logic rst_disp_n = 1'b1;

  // PORTS
  logic        rec_valid = 1'b0;
  logic        rec_ready;
  logic        rec_header = 1'b0;
  logic [63:0] rec_data = 64'h0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [63:0] out_data;
  logic        out_reply;
  logic        out_last;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = 8'h0;
  logic [7:0]  scan_out;

  rast dut (
    .clk_acq    (clk_acq),
    .rst_acq_n  (rst_acq_n),
    .clk_disp   (clk_disp),
    .rst_disp_n (rst_disp_n),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_header (rec_header),
    .rec_data   (rec_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_reply  (out_reply),
    .out_last   (out_last),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RANDOM NUMBERS
  // Own generators, so that stimuli repeat whatever the simulator does with $urandom.
  class prng;
    int unsigned state;

    function new(int unsigned start);
      state = (start == 0) ? 32'h2545_F491 : start;
      repeat (4) void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  rast_model model = new();
  prng stim_rng = new(1);
  prng gap_rng = new(2);
  prng ready_rng = new(3);
  prng junk_rng = new(4);

  // STATE
  typedef struct {
    bit        header;
    bit [63:0] data;
    int        idle_before;   // cycles with rec_valid low before the beat is offered
    bit        window_open;
    bit        window_close;
  } beat_t;

  int     errors = 0;
  real    watchdog_ns = 0.0;
  longint acq_cycle = 0;
  longint disp_cycle = 0;
  bit     armed = 0;

  beat_t  beat_queue[$];
  beat_t  record_beats[$];
  bit [7:0] sample_buffer[$];
  bit     beat_offered = 0;
  int     valid_percent = 100;
  longint beats_taken = 0;
  int     gen_ratio = RATIO_MIN;
  bit [7:0] next_tag = 8'h00;

  int     ready_mode = READY_HIGH;
  int     ready_percent = 70;

  real    last_acq_edge_ns = 0.0;
  real    acq_fall_ns = 0.0;
  real    acq_rise_ns = 0.0;
  real    disp_fall_ns = 0.0;
  real    disp_rise_ns = 0.0;
  bit     acq_clearing = 0;
  int     clear_wait = 0;
  int     clear_cycles_seen = 0;

  bit     held_active = 0;
  int     held_extra = 0;

  bit     sweep_open = 0;
  int     frame_words = 0;
  real    sweep_start_ns = 0.0;
  real    last_sweep_close_ns = 0.0;
  int     frames_done = 0;
  int     frames_aborted = 0;
  int     sweeps_ignored = 0;
  int     sweep_requests = 0;
  longint words_taken = 0;

  bit     sweep_timed = 0;            // no beat, reset or low out_ready since the SWEEP_START
  bit     sweep_beside_records = 0;   // beats taken now hit only columns the sweep is far from
  longint sweep_first_cycle = 0;
  real    sweep_first_ns = 0.0;
  int     sweeps_timed = 0;
  longint sweep_cycles_seen = 0;
  real    sweep_elapsed_ns = 0.0;

  bit     tail_open = 0;
  int     tail_base = 0;
  int     tail_taken = 0;
  bit [63:0] tail_low[TAIL_WORDS];
  bit [63:0] tail_high[TAIL_WORDS];
  int     markers_taken = 0;
  int     tails_cut = 0;

  reply_t reply_queue[$];
  int     replies_taken = 0;
  int     replies_lost = 0;
  bit [31:0] status_seen = 32'h0;

  bit     race_armed = 0;
  bit     race_pending = 0;
  real    race_take_ns = 0.0;
  bit     probe_open = 0;
  int     probe_cleared = 0;
  bit [63:0] probe_expected[LOSS_LIMIT];

  bit     offer_pending = 0;
  bit [65:0] offer_value = 66'h0;

  bit     sustained_on = 0;
  longint sustained_cycles = 0;
  longint stall_cycles = 0;
  longint sustained_columns_start = 0;
  longint sustained_columns = 0;
  real    sustained_start_ns = 0.0;
  real    sustained_end_ns = 0.0;

  // REPORTING
  function automatic void finish_now();
    $display("summary: test %s seed %0d, %0d beats, %0d raster words, %0d frames, %0d cut by rst_acq_n, %0d aborted by rst_disp_n, %0d end markers, %0d replies (%0d lost to resets), ended at %.0f ns of a %.0f ns watchdog",
             test_name, seed, beats_taken, words_taken, frames_done, tails_cut, frames_aborted, markers_taken, replies_taken, replies_lost, $realtime, watchdog_ns);
    $display("sweep rate: %0d sweeps timed, the last one %.3f ns (%0d clk_disp cycles) from its first word to its last",
             sweeps_timed, sweep_elapsed_ns, sweep_cycles_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("bench failed");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %.3f ns (clk_acq cycle %0d, clk_disp cycle %0d): %s", $realtime, acq_cycle, disp_cycle, message);
    if (errors >= error_limit)
      finish_now();
  endfunction

  function automatic string word_text(int word);
    return $sformatf("word %0d (column %0d, group %0d)", word, word / GROUPS, word % GROUPS);
  endfunction

  function automatic string bounds_text(bit [63:0] low, bit [63:0] high);
    if (low == high)
      return $sformatf("%016h", low);
    return $sformatf("%016h..%016h per lane", low, high);
  endfunction

  function automatic bit word_within(bit [63:0] data, bit [63:0] low, bit [63:0] high);
    for (int lane = 0; lane < LANES; lane++)
      if (data[8*lane +: 8] < low[8*lane +: 8] || data[8*lane +: 8] > high[8*lane +: 8])
        return 0;
    return 1;
  endfunction

  // CLOCKS
  // Each period is a whole number of picoseconds. The high phase is half of it rounded down and the
  // low phase the rest, so that the rising edges are exactly one period apart at 1 ps resolution.
  function automatic void set_periods();
    if (!$value$plusargs("period_ns=%f", acq_period_asked))
      acq_period_asked = 10.0;
    if (!$value$plusargs("disp_period_ns=%f", disp_period_asked))
      disp_period_asked = 13.333;
    acq_period_ps = longint'(acq_period_asked * 1000.0);
    disp_period_ps = longint'(disp_period_asked * 1000.0);
    acq_period = real'(acq_period_ps) / 1000.0;
    disp_period = real'(disp_period_ps) / 1000.0;
    common_period_ps = common_period();
    periods_set = 1;
  endfunction

  // The shortest run of whole clk_acq periods, up to 40, that holds a whole number of clk_disp
  // periods within 2 ps, so that the edges of both clocks repeat after it. Without one, four
  // clk_acq periods, which still hold more than two clk_disp periods over the specified range.
  function automatic longint common_period();
    longint span;
    longint rest;
    for (int cycles = 1; cycles <= 40; cycles++) begin
      span = longint'(cycles) * acq_period_ps;
      rest = span % disp_period_ps;
      if (rest <= 2 || disp_period_ps - rest <= 2)
        return span;
    end
    return 4 * acq_period_ps;
  endfunction

  // Delay of a trial's reset from its reference edge, in even steps over the common period (1 ns
  // apart at the nominal clocks)
  function automatic real phase_offset(int step);
    return real'(step % PHASE_STEPS) * real'(common_period_ps) / real'(PHASE_STEPS) / 1000.0 + 0.25;
  endfunction

  // clk_disp cycles within a run of clk_acq cycles, rounded down
  function automatic int disp_cycles_in(int acq_cycles);
    return int'(longint'(acq_cycles) * acq_period_ps / disp_period_ps);
  endfunction

  initial begin
    wait (periods_set);
    forever begin
      #(real'(acq_period_ps - acq_period_ps / 2) / 1000.0);
      clk_acq = 1'b1;
      #(real'(acq_period_ps / 2) / 1000.0);
      clk_acq = 1'b0;
    end
  end

  initial begin
    wait (periods_set);
    #(1.7);
    forever begin
      #(real'(disp_period_ps - disp_period_ps / 2) / 1000.0);
      clk_disp = 1'b1;
      #(real'(disp_period_ps / 2) / 1000.0);
      clk_disp = 1'b0;
    end
  end

  // The simulator rounds every delay to its time step, so the periods are measured as they run
  function automatic void check_period(string name, realtime first, realtime second, real asked);
    real error_ps;
    error_ps = (second - first - asked) * 1000.0;
    if (error_ps > 0.5 || error_ps < -0.5)
      fail($sformatf("bench: %s runs at %.4f ns between rising edges, not at the %.4f ns asked for", name, second - first, asked));
  endfunction

  initial begin
    realtime first;
    wait (periods_set);
    @(posedge clk_acq);
    first = $realtime;
    @(posedge clk_acq);
    check_period("clk_acq", first, $realtime, acq_period_asked);
  end

  initial begin
    realtime first;
    wait (periods_set);
    @(posedge clk_disp);
    first = $realtime;
    @(posedge clk_disp);
    check_period("clk_disp", first, $realtime, disp_period_asked);
  end

  // RECORD PORT
  always @(posedge clk_acq) begin
    acq_cycle++;

    if (armed) begin
      if (rst_acq_n === 1'b0 && $realtime - acq_fall_ns > 0.1 && rec_ready !== 1'b0)
        fail("rec_ready is not low while rst_acq_n is low");
      if (rst_acq_n === 1'b1 && $isunknown(rec_ready))
        fail("rec_ready is unknown after reset");
    end

    if (acq_clearing && rst_acq_n === 1'b1) begin
      clear_wait++;
      if (rec_ready === 1'b1) begin
        if (clear_wait <= CLEAR_CYCLES)
          fail($sformatf("rec_ready rose %0d cycles after rst_acq_n rose, before the raster could be cleared", clear_wait - 1));
        clear_cycles_seen = clear_wait - 1;
        if (clear_cycles_seen != ACQ_READY_EDGE)
          fail($sformatf("rec_ready rose at clk_acq edge %0d after rst_acq_n rose, not at edge %0d", clear_cycles_seen, ACQ_READY_EDGE));
        acq_clearing = 0;
      end else if (clear_wait > READY_LIMIT) begin
        fail("rec_ready did not rise after rst_acq_n");
        acq_clearing = 0;
      end
    end

    if (sustained_on) begin
      sustained_cycles++;
      if (rec_valid === 1'b1 && rec_ready !== 1'b1)
        stall_cycles++;
    end

    if (beat_offered && rec_valid === 1'b1 && rec_ready === 1'b1 && rst_acq_n === 1'b1) begin
      accept_beat(beat_queue.pop_front());
      beat_offered = 0;
    end
    last_acq_edge_ns = $realtime;
  end

  // The record inputs change on the falling edge, so that a path from them to rec_ready shows.
  always @(negedge clk_acq) begin
    if (!beat_offered && beat_queue.size() > 0 && beat_queue[0].idle_before > 0)
      beat_queue[0].idle_before--;
    else if (!beat_offered && beat_queue.size() > 0 && (valid_percent >= 100 || gap_rng.chance(valid_percent))) begin
      beat_offered = 1;
      if (beat_queue[0].window_open) begin
        sustained_on = 1;
        sustained_start_ns = $realtime;
        sustained_columns_start = model.columns_closed;
      end
    end

    if (beat_offered) begin
      rec_valid <= 1'b1;
      rec_header <= beat_queue[0].header;
      rec_data <= beat_queue[0].data;
    end else begin
      rec_valid <= 1'b0;
      rec_header <= junk_rng.chance(50);
      rec_data <= {junk_rng.next(), junk_rng.next()};
    end
  end

  always @(rec_ready) begin
    if (armed && rst_acq_n === 1'b1 && $realtime != last_acq_edge_ns)
      fail("rec_ready changed between clk_acq edges");
  end

  // ACCEPTED BEATS
  // SWEEP_ACTIVE is judged only far from the ends of a sweep, in clk_acq cycles, the readout's clock
  function automatic void status_context();
    real now;
    bit deep;
    now = $realtime;
    deep = sweep_open && now - sweep_start_ns >= 200.0 * acq_period && frame_words + 256 < WORDS &&
           rst_disp_n === 1'b1 && now - disp_rise_ns >= 200.0 * acq_period;
    model.active_known = 0;
    model.active_value = 0;
    if (deep) begin
      model.active_known = 1;
      model.active_value = 1;
    end else if (!sweep_open && !tail_open && !race_pending && rst_disp_n === 1'b1 &&
                 now - last_sweep_close_ns >= 40.0 * acq_period && now - disp_rise_ns >= 40.0 * acq_period) begin
      model.active_known = 1;
    end
  endfunction

  function automatic real sync_margin_ns();
    return real'(SYNC_MARGIN_CYCLES) * acq_period;
  endfunction

  function automatic bit display_held();
    return rst_disp_n === 1'b0 && $realtime - disp_fall_ns >= sync_margin_ns();
  endfunction

  function automatic bit display_racing();
    return rst_disp_n === 1'b0 && $realtime - disp_fall_ns < sync_margin_ns();
  endfunction

  function automatic void accept_beat(beat_t beat);
    bit has_reply;
    bit sweep_request;
    reply_t reply;
    bit needs_readout;
    int aborted_before;
    int flushed_before;

    beats_taken++;
    if (sweep_open && !sweep_beside_records)
      sweep_timed = 0;
    if (trace)
      $display("%.3f take beat header %0b data %016h", $realtime, beat.header, beat.data);

    needs_readout = beat.header && (beat.data[63:56] == OP_REG_READ || beat.data[63:56] == OP_SWEEP_START);
    if (display_held()) begin
      if (held_active) begin
        held_extra++;
        if (held_extra > HELD_EXTRA_BEATS)
          fail($sformatf("%0d beats taken behind a REG_READ or SWEEP_START held by the display reset", held_extra));
      end else if (needs_readout) begin
        held_active = 1;
        held_extra = 0;
      end
    end

    status_context();
    aborted_before = model.aborted_state;
    flushed_before = model.flushed_state;
    model.beat(beat.header, beat.data, has_reply, reply, sweep_request);
    if (has_reply) begin
      // a STATUS read racing the display reset may be decoded before or after the sticky bits set
      if (display_racing() && reply.addr == ADDR_STATUS) begin
        if (aborted_before != STICKY_CLEAR) begin
          reply.mask[1] = 1'b0;
          model.aborted_state = STICKY_UNKNOWN;
        end
        if (flushed_before != STICKY_CLEAR) begin
          reply.mask[2] = 1'b0;
          model.flushed_state = STICKY_UNKNOWN;
        end
      end
      reply.optional = display_racing();
      reply.accepted_ns = longint'($realtime);
      reply_queue.push_back(reply);
    end
    if (sweep_request) begin
      sweep_requests++;
      sweep_requested();
    end

    if (beat.window_close && sustained_on) begin
      sustained_on = 0;
      sustained_end_ns = $realtime;
      sustained_columns = model.columns_closed - sustained_columns_start;
    end
  endfunction

  function automatic void sweep_requested();
    bit deep;
    deep = sweep_open && $realtime - sweep_start_ns >= 100.0 * acq_period && frame_words + 256 < WORDS;
    if (race_armed) begin
      race_armed = 0;
      race_pending = 1;
      race_take_ns = $realtime;
      return;
    end
    if (sweep_open) begin
      if (deep)
        sweeps_ignored++;
      else
        fail("bench: SWEEP_START sent while a sweep may be ending");
      return;
    end
    if (display_racing())
      fail("bench: SWEEP_START sent within the display reset's synchronizer margin");
    tail_settle();
    sweep_open = 1;
    sweep_timed = 1;
    frame_words = 0;
    sweep_start_ns = $realtime;
    model.sweep_begin();
  endfunction

  // READOUT PORT
  function automatic bit next_ready();
    case (ready_mode)
      READY_HIGH: return 1'b1;
      READY_LOW: return 1'b0;
      default: return ready_rng.chance(ready_percent);
    endcase
  endfunction

  always @(posedge clk_disp) begin
    disp_cycle++;
    if (sweep_open && out_ready !== 1'b1)
      sweep_timed = 0;
    if (armed) begin
      if (rst_disp_n === 1'b0) begin
        if ($realtime - disp_fall_ns > 0.1 && out_valid !== 1'b0)
          fail("out_valid is not low while rst_disp_n is low");
        offer_pending = 0;
      end else if ($isunknown(out_valid)) begin
        fail("out_valid is unknown after reset");
        offer_pending = 0;
      end else if (out_valid === 1'b1) begin
        if ($isunknown({out_data, out_reply, out_last}))
          fail($sformatf("readout beat has unknown bits: reply %b last %b data %h", out_reply, out_last, out_data));
        if (offer_pending && offer_value !== {out_reply, out_last, out_data})
          fail($sformatf("offered beat changed before it was taken: was %h, now %h", offer_value, {out_reply, out_last, out_data}));
        if (out_ready === 1'b1) begin
          take_beat(out_data, out_reply, out_last);
          offer_pending = 0;
        end else begin
          offer_pending = 1;
          offer_value = {out_reply, out_last, out_data};
        end
      end else begin
        if (offer_pending)
          fail($sformatf("offered beat %h withdrawn before it was taken", offer_value));
        offer_pending = 0;
      end
    end
    out_ready <= next_ready();
  end

  function automatic void take_beat(bit [63:0] data, bit reply, bit last);
    if (trace)
      $display("%.3f out reply %0b last %0b data %016h", $realtime, reply, last, data);
    if (!reply)
      take_word(data, last);
    else if (last)
      take_marker(data);
    else
      take_reply(data);
  endfunction

  function automatic void take_word(bit [63:0] data, bit last);
    int word;
    bit [63:0] low;
    bit [63:0] high;
    words_taken++;

    if (tail_open) begin
      word = tail_base + tail_taken;
      if (tail_taken >= TAIL_WORDS || word >= WORDS) begin
        fail($sformatf("raster word %016h taken after rst_acq_n, more than the FIFO can have held", data));
        return;
      end
      if (!word_within(data, tail_low[tail_taken], tail_high[tail_taken]))
        fail($sformatf("after rst_acq_n, %s: expected %s, got %016h", word_text(word),
                       bounds_text(tail_low[tail_taken], tail_high[tail_taken]), data));
      if (last != (word == WORDS - 1))
        fail($sformatf("out_last is %0b on %s", last, word_text(word)));
      tail_taken++;
      if (word == WORDS - 1 || last)
        tail_open = 0;
      return;
    end

    // the first word after a SWEEP_START taken near a display reset opens its frame
    if (!sweep_open && race_pending) begin
      race_pending = 0;
      sweep_open = 1;
      sweep_timed = 0;
      frame_words = 0;
      sweep_start_ns = $realtime;
      model.sweep_begin();
    end

    if (!sweep_open) begin
      fail($sformatf("raster word %016h (last %0b) with no sweep running", data, last));
      return;
    end

    word = frame_words;
    if (probe_open && word < LOSS_LIMIT) begin
      if (data == 64'h0 && probe_expected[word] != 64'h0) begin
        if (probe_cleared != word)
          fail($sformatf("%s was cleared by the stopped sweep, but word %0d before it was not", word_text(word), probe_cleared));
        probe_cleared = word + 1;
      end else if (data != probe_expected[word]) begin
        fail($sformatf("%s after a stopped sweep: expected %016h or zero, got %016h", word_text(word), probe_expected[word], data));
      end
    end
    if (word == 0) begin
      sweep_first_cycle = disp_cycle;
      sweep_first_ns = $realtime;
    end
    model.word_bounds(word, low, high);
    if (!model.check_word(word, data))
      fail($sformatf("%s: expected %s, got %016h", word_text(word), bounds_text(low, high), data));
    if (last != (word == WORDS - 1))
      fail($sformatf("out_last is %0b on %s", last, word_text(word)));
    frame_words++;
    if (word == WORDS - 1 && sweep_timed)
      check_sweep_rate();
    if (word == WORDS - 1 || last) begin
      model.sweep_end();
      sweep_open = 0;
      last_sweep_close_ns = $realtime;
      frames_done++;
    end
  endfunction

  // A sweep sends one word every two clk_acq cycles, so its first and last words are 8,191 such
  // intervals apart, each of them seen at the next clk_disp edge.
  function automatic void check_sweep_rate();
    real expected_ns;
    real elapsed_ns;
    expected_ns = real'((WORDS - 1) * SWEEP_WORD_CYCLES) * acq_period;
    elapsed_ns = $realtime - sweep_first_ns;
    sweeps_timed++;
    sweep_cycles_seen = disp_cycle - sweep_first_cycle;
    sweep_elapsed_ns = elapsed_ns;
    if (elapsed_ns <= expected_ns - disp_period || elapsed_ns >= expected_ns + disp_period)
      fail($sformatf("sweep took %.3f ns (%0d clk_disp cycles) from its first word to its last, expected %.3f ns within one clk_disp period",
                     elapsed_ns, sweep_cycles_seen, expected_ns));
  endfunction

  function automatic void take_marker(bit [63:0] data);
    if (data != 64'h0)
      fail($sformatf("end marker with data %016h", data));
    if (tail_open && tail_base + tail_taken >= 1) begin
      tail_open = 0;
      markers_taken++;
    end else if (tail_open) begin
      fail("end marker for a frame that had sent no word");
      tail_open = 0;
    end else begin
      fail("end marker with no frame cut by rst_acq_n");
    end
  endfunction

  function automatic void take_reply(bit [63:0] data);
    reply_t expected;
    while (reply_queue.size() > 0 && reply_queue[0].optional && reply_queue[0].tag != data[63:56]) begin
      void'(reply_queue.pop_front());
      replies_lost++;
    end
    if (reply_queue.size() == 0) begin
      fail($sformatf("reply %016h with no REG_READ waiting", data));
      return;
    end
    expected = reply_queue.pop_front();
    replies_taken++;
    if (expected.addr == ADDR_STATUS)
      status_seen = data[31:0];
    if (data[63:56] != expected.tag) begin
      fail($sformatf("reply %016h out of order: expected tag %02h", data, expected.tag));
      return;
    end
    if (data[55:48] != expected.addr || data[47:32] != 16'h0 ||
        (data[31:0] & expected.mask) != (expected.value & expected.mask))
      fail($sformatf("reply tag %02h: expected address %02h value %08h (mask %08h), got %016h",
                     expected.tag, expected.addr, expected.value, expected.mask, data));
  endfunction

  // A frame cut by rst_acq_n that sent no word needs no end marker. The bench calls this once the
  // display side has had time to send any, so that a new frame is not mistaken for the old one.
  function automatic void tail_settle();
    if (!tail_open)
      return;
    if (tail_base + tail_taken >= 1)
      fail($sformatf("no end marker after a frame cut at word %0d by rst_acq_n", tail_base + tail_taken));
    tail_open = 0;
  endfunction

  // RESETS
  function automatic int sticky_raise(int state, bit definite);
    if (definite)
      return STICKY_SET;
    if (state != STICKY_SET)
      return STICKY_UNKNOWN;
    return state;
  endfunction

  function automatic void replies_may_be_lost();
    for (int i = 0; i < reply_queue.size(); i++)
      reply_queue[i].optional = 1;
  endfunction

  task automatic acq_reset_assert(bit keep_beats = 0);
    rst_acq_n = 1'b0;
    acq_fall_ns = $realtime;
    if (!keep_beats) begin
      beat_queue.delete();
      beat_offered = 0;
    end
    sustained_on = 0;
    replies_may_be_lost();
    if (sweep_open && rst_disp_n === 1'b1 && !tail_open) begin
      tail_base = frame_words;
      tail_taken = 0;
      for (int i = 0; i < TAIL_WORDS; i++)
        if (tail_base + i < WORDS)
          model.word_bounds(tail_base + i, tail_low[i], tail_high[i]);
      tail_open = 1;
      tails_cut++;
    end
    if (sweep_open)
      last_sweep_close_ns = $realtime;
    sweep_open = 0;
    model.reset_acq();
    gen_ratio = RATIO_MIN;
    acq_clearing = 1;
    clear_wait = 0;
    held_active = 0;
  endtask

  task automatic acq_reset_release();
    rst_acq_n = 1'b1;
    acq_rise_ns = $realtime;
  endtask

  task automatic disp_reset_assert();
    bit deep;
    int waiting;
    rst_disp_n = 1'b0;
    disp_fall_ns = $realtime;
    tail_open = 0;
    offer_pending = 0;
    if (rst_acq_n === 1'b1) begin
      waiting = 0;
      foreach (reply_queue[i])
        if (!reply_queue[i].optional && $realtime - real'(reply_queue[i].accepted_ns) >= 50.0 * acq_period)
          waiting++;
      if (sweep_open) begin
        deep = frame_words >= 1 && frame_words + 64 < WORDS;
        model.aborted_state = sticky_raise(model.aborted_state, deep);
        model.flushed_state = sticky_raise(model.flushed_state, deep);
        model.sweep_abort(frame_words, LOSS_LIMIT);
        sweep_open = 0;
        frames_aborted++;
        last_sweep_close_ns = $realtime;
      end
      if (waiting >= 4)
        model.flushed_state = sticky_raise(model.flushed_state, 1);
      else if (reply_queue.size() > 0)
        model.flushed_state = sticky_raise(model.flushed_state, 0);
    end
    replies_may_be_lost();
  endtask

  task automatic disp_reset_release();
    rst_disp_n = 1'b1;
    disp_rise_ns = $realtime;
    held_active = 0;
  endtask

  always @(negedge rst_acq_n) begin
    #(0.5);
    if (armed && rst_acq_n === 1'b0 && rec_ready !== 1'b0)
      fail("rec_ready did not fall at once with rst_acq_n");
  end

  always @(negedge rst_disp_n) begin
    #(0.5);
    if (armed && rst_disp_n === 1'b0 && out_valid !== 1'b0)
      fail("out_valid did not fall at once with rst_disp_n");
  end

  // WAITING
  task automatic wait_acq(int cycles);
    repeat (cycles) @(posedge clk_acq);
  endtask

  task automatic wait_disp(int cycles);
    repeat (cycles) @(posedge clk_disp);
  endtask

  task automatic wait_ready(int limit = 8000);
    int waited;
    waited = 0;
    while (acq_clearing || rec_ready !== 1'b1) begin
      @(posedge clk_acq);
      waited++;
      if (waited > limit) begin
        fail("rec_ready stayed low");
        finish_now();
      end
    end
  endtask

  task automatic wait_beats(int limit = 400000);
    int waited;
    waited = 0;
    while (beat_queue.size() > 0 || beat_offered) begin
      @(posedge clk_acq);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d record beats still not taken", beat_queue.size()));
        finish_now();
      end
    end
  endtask

  // Limits of the waits for words and replies are in clk_acq cycles, since the sweep paces them
  task automatic wait_words(int count, int limit = 150000);
    int waited;
    waited = 0;
    while (sweep_open && frame_words < count) begin
      @(posedge clk_disp);
      waited++;
      if (waited > disp_cycles_in(limit)) begin
        fail($sformatf("sweep stopped at word %0d", frame_words));
        finish_now();
      end
    end
  endtask

  task automatic wait_sweep(int limit = 500000);
    int waited;
    waited = 0;
    while (sweep_open) begin
      @(posedge clk_disp);
      waited++;
      if (waited > disp_cycles_in(limit)) begin
        fail($sformatf("sweep stopped at word %0d", frame_words));
        finish_now();
      end
    end
  endtask

  function automatic int replies_due();
    int due;
    due = 0;
    foreach (reply_queue[i])
      if (!reply_queue[i].optional)
        due++;
    return due;
  endfunction

  task automatic wait_replies(int limit = 150000);
    int waited;
    waited = 0;
    while (replies_due() > 0) begin
      @(posedge clk_disp);
      waited++;
      if (waited > disp_cycles_in(limit)) begin
        fail($sformatf("%0d replies never came, first tag %02h", replies_due(), reply_queue[0].tag));
        finish_now();
      end
    end
  endtask

  task automatic wait_tail(int limit = 4000);
    int waited;
    waited = 0;
    while (tail_open && tail_base + tail_taken >= 1 && waited < limit) begin
      @(posedge clk_disp);
      waited++;
    end
  endtask

  task automatic start_sweep(int limit = 400000);
    int seen;
    int waited;
    seen = sweep_requests;
    waited = 0;
    queue_sweep();
    while (sweep_requests == seen) begin
      @(posedge clk_acq);
      waited++;
      if (waited > limit) begin
        fail("SWEEP_START never taken");
        finish_now();
      end
    end
  endtask

  task automatic wait_idle();
    wait_beats();
    wait_sweep();
    wait_replies();
    wait_tail();
    wait_disp(40);
    tail_settle();
  endtask

  // STIMULI
  function automatic beat_t beat_of(bit header, bit [63:0] data);
    beat_t beat;
    beat.header = header;
    beat.data = data;
    beat.idle_before = 0;
    beat.window_open = 0;
    beat.window_close = 0;
    return beat;
  endfunction

  function automatic void queue_header(bit [63:0] data);
    beat_t beat;
    beat = beat_of(1'b1, data);
    beat_queue.push_back(beat);
  endfunction

  function automatic bit [63:0] read_header(bit [7:0] addr);
    bit [63:0] header;
    for (int i = reply_queue.size() - 1; i >= 0; i--)
      if (reply_queue[i].tag == next_tag && reply_queue[i].optional)
        reply_queue.delete(i);
    header = header_reg_read(addr, next_tag);
    next_tag++;
    return header;
  endfunction

  function automatic void queue_read(bit [7:0] addr);
    queue_header(read_header(addr));
  endfunction

  function automatic void queue_write(bit [7:0] addr, bit [31:0] data);
    queue_header(header_reg_write(addr, data));
    if (addr == ADDR_RATIO)
      gen_ratio = (int'(data[15:0]) < RATIO_MIN) ? RATIO_MIN : int'(data[15:0]);
  endfunction

  function automatic void queue_ratio(int ratio_n);
    queue_write(ADDR_RATIO, 32'(ratio_n));
  endfunction

  function automatic void queue_sweep();
    queue_header(header_sweep_start());
  endfunction

  function automatic bit [7:0] sample_of(int row);
    return {7'(row), stim_rng.chance(50)};
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // Samples of one record into sample_buffer. Band columns cover exactly span_min to span_max
  // rows after the join, because each column's last sample lies inside the next column's band.
  // The band moves by up to 12 rows a column, so records of more than one column need a span_min
  // of 13 or more for neighbouring bands to overlap.
  function automatic void make_samples(int columns, int ratio_n, int shape, int span_min, int span_max);
    int low[$];
    int high[$];
    int base;
    int span;
    int position_low;
    int position_high;
    int last;
    int center;
    int reach;
    int kind;
    sample_buffer.delete();
    base = 0;
    center = stim_rng.range(0, 127);
    for (int c = 0; c < columns; c++) begin
      span = stim_rng.range(span_min, span_max);
      if (c == 0)
        base = stim_rng.range(0, ROWS - span);
      else
        base = clamp(base + stim_rng.range(-12, 12), 0, ROWS - span);
      low.push_back(base);
      high.push_back(base + span - 1);
    end
    for (int c = 0; c < columns; c++) begin
      case (shape)
        SHAPE_BAND: begin
          position_low = stim_rng.range(0, ratio_n - 2);
          position_high = stim_rng.range(0, ratio_n - 3);
          if (position_high >= position_low)
            position_high++;
          if (c + 1 < columns)
            last = stim_rng.range(low[c] > low[c + 1] ? low[c] : low[c + 1], high[c] < high[c + 1] ? high[c] : high[c + 1]);
          else
            last = stim_rng.range(low[c], high[c]);
          for (int j = 0; j < ratio_n; j++) begin
            if (j == position_low)
              sample_buffer.push_back(sample_of(low[c]));
            else if (j == position_high)
              sample_buffer.push_back(sample_of(high[c]));
            else if (j == ratio_n - 1)
              sample_buffer.push_back(sample_of(last));
            else
              sample_buffer.push_back(sample_of(stim_rng.range(low[c], high[c])));
          end
        end
        SHAPE_FULL: begin
          for (int j = 0; j < ratio_n; j++)
            sample_buffer.push_back(sample_of((j % 2 == 0) ? 0 : ROWS - 1));
        end
        default: begin
          kind = stim_rng.range(0, 99);
          center = clamp(center + stim_rng.range(-24, 24), 0, ROWS - 1);
          reach = stim_rng.range(0, span_max / 2);
          if (kind < 15) begin
            last = stim_rng.range(0, ROWS - 1);
            for (int j = 0; j < ratio_n; j++)
              sample_buffer.push_back(sample_of(last));
          end else if (kind < 25) begin
            for (int j = 0; j < ratio_n; j++)
              sample_buffer.push_back(sample_of(stim_rng.range(0, ROWS - 1)));
          end else begin
            for (int j = 0; j < ratio_n; j++)
              sample_buffer.push_back(sample_of(clamp(center + stim_rng.range(-reach, reach), 0, ROWS - 1)));
          end
        end
      endcase
    end
  endfunction

  // One record, RECORD_START first, into record_beats. A last partial beat is filled with
  // samples of a column that the next record drops.
  function automatic void make_record(int start_column, int columns, int shape, int span_min = 1, int span_max = 57);
    beat_t beat;
    bit [63:0] data;
    int used;
    record_beats.delete();
    beat = beat_of(1'b1, header_record_start(start_column));
    record_beats.push_back(beat);
    make_samples(columns, gen_ratio, shape, span_min, span_max);
    used = 0;
    while (used < sample_buffer.size()) begin
      data = 64'h0;
      for (int i = 0; i < 8; i++) begin
        if (used < sample_buffer.size())
          data[8*i +: 8] = sample_buffer[used];
        else
          data[8*i +: 8] = sample_of(stim_rng.range(0, ROWS - 1));
        used++;
      end
      beat = beat_of(1'b0, data);
      record_beats.push_back(beat);
    end
  endfunction

  // Header beats between the record's sample beats: reads, writes that must be ignored, unknown
  // opcodes and, where allowed, a RATIO write that only the next record may use.
  function automatic void sprinkle_headers(int count, bit allow_ratio);
    beat_t beat;
    int position;
    int kind;
    bit [63:0] data;
    for (int k = 0; k < count; k++) begin
      if (record_beats.size() < 2)
        return;
      position = stim_rng.range(1, record_beats.size() - 1);
      kind = stim_rng.range(0, 9);
      case (kind)
        0, 1: data = read_header(ADDR_RATIO);
        2: data = read_header(ADDR_REVISION);
        3: data = read_header(8'(stim_rng.range(3, 255)));
        4: data = header_reg_write(ADDR_STATUS, stim_rng.next());
        5: data = header_reg_write(ADDR_REVISION, stim_rng.next());
        6: data = header_reg_write(8'(stim_rng.range(3, 255)), stim_rng.next());
        7: data = {8'(stim_rng.range(5, 255)), stim_rng.next(), 24'(stim_rng.next())};
        8: data = {8'h00, stim_rng.next(), 24'(stim_rng.next())};
        default: begin
          if (allow_ratio) begin
            data = header_reg_write(ADDR_RATIO, {16'(stim_rng.next()), 16'(stim_rng.range(16, 24))});
            gen_ratio = int'(data[15:0]);
          end else begin
            data = read_header(ADDR_STATUS);
          end
        end
      endcase
      beat = beat_of(1'b1, data);
      record_beats.insert(position, beat);
    end
  endfunction

  function automatic void queue_record_beats();
    foreach (record_beats[i])
      beat_queue.push_back(record_beats[i]);
  endfunction

  function automatic void queue_record(int start_column, int columns, int shape, int span_min = 1, int span_max = 57);
    make_record(start_column, columns, shape, span_min, span_max);
    queue_record_beats();
  endfunction

  // RESET SEQUENCES
  // The resets fall after time 0, so that flip-flops with an asynchronous reset see an edge. From
  // a random start state a flip-flop whose reset net does not change may only clear at its first
  // clock edge, so outputs are judged from ten clk_acq cycles into the first reset, which is five
  // or more clk_disp cycles over the specified range.
  task automatic power_on();
    #(1.0);
    rst_acq_n = 1'b0;
    rst_disp_n = 1'b0;
    acq_fall_ns = $realtime;
    disp_fall_ns = $realtime;
    acq_clearing = 1;
    clear_wait = 0;
    #(10.0 * acq_period);
    armed = 1;
    #(RESET_MIN_NS - 20.0);
    rst_disp_n = 1'b1;
    disp_rise_ns = $realtime;
    #(acq_period * 0.35);
    rst_acq_n = 1'b1;
    acq_rise_ns = $realtime;
    wait_ready();
  endtask

  // First access after rst_acq_n: the beat is offered from the first cycle after the release.
  task automatic first_access_after_acq_reset(int kind);
    case (kind)
      0: begin
        queue_read(ADDR_STATUS);
        queue_read(ADDR_RATIO);
      end
      1: begin
        make_samples(6, RATIO_MIN, SHAPE_RANDOM, 1, 40);
        for (int b = 0; b < 12; b++) begin
          bit [63:0] data;
          for (int i = 0; i < 8; i++)
            data[8*i +: 8] = sample_buffer[8*b + i];
          beat_queue.push_back(beat_of(1'b0, data));
        end
      end
      2: begin
        queue_record(stim_rng.range(0, 3), 5, SHAPE_RANDOM, 1, 60);
      end
      default: begin
        queue_sweep();
      end
    endcase
  endtask

  // WORKLOAD
  task automatic test_workload();
    power_on();
    ready_mode = READY_HIGH;
    valid_percent = 100;

    for (int r = 0; r < 5; r++) begin
      make_record(0, COLUMNS, SHAPE_BAND, 50, 57);
      if (r == 1)
        record_beats[0].window_open = 1;
      if (r == 4)
        record_beats[record_beats.size() - 1].window_close = 1;
      queue_record_beats();
    end
    wait_beats();

    $display("FIGURE stall_cycles %0d", stall_cycles);
    $display("FIGURE sustained_columns %0d", sustained_columns);
    $display("FIGURE sustained_start_ns %0d", longint'(sustained_start_ns));
    $display("FIGURE sustained_end_ns %0d", longint'(sustained_end_ns));
    $display("sustained window: %0d cycles, %0d columns, %0d stalled cycles", sustained_cycles, sustained_columns, stall_cycles);
    if (sustained_columns < 2048)
      fail($sformatf("bench: sustained window held only %0d columns", sustained_columns));
    if (stall_cycles != 0)
      fail($sformatf("rec_ready low in %0d cycles of the sustained window at N = 16, spans of 50 to 57 rows", stall_cycles));

    wait_acq(50);
    queue_sweep();
    wait_idle();
    $display("FIGURE sweep_ns %0d", longint'(sweep_elapsed_ns));
    if (sweeps_timed != 1)
      fail("bench: the workload's sweep was not timed");
    queue_read(ADDR_STATUS);
    queue_read(ADDR_REVISION);
    wait_idle();
  endtask

  // RECORDS
  task automatic stream_check(string label, int columns, int shape, int idle = 0);
    longint stalls_before;
    longint cycles_before;
    sustained_on = 0;
    stalls_before = stall_cycles;
    cycles_before = sustained_cycles;
    make_record(0, columns, shape, 50, 57);
    record_beats[0].idle_before = idle;
    record_beats[1].window_open = 1;
    record_beats[record_beats.size() - 1].window_close = 1;
    queue_record_beats();
    wait_beats();
    $display("%s: %0d cycles, %0d columns, %0d stalled cycles", label, sustained_cycles - cycles_before,
             sustained_columns, stall_cycles - stalls_before);
    if (stall_cycles != stalls_before)
      fail($sformatf("%s: rec_ready low in %0d cycles", label, stall_cycles - stalls_before));
  endtask

  task automatic test_records();
    power_on();
    ready_mode = READY_HIGH;

    // full records at N = 17 and N = 16, column 511 closing on the last beat
    queue_ratio(17);
    queue_read(ADDR_RATIO);
    stream_check("full record at N = 17", COLUMNS, SHAPE_BAND);
    queue_ratio(16);
    stream_check("full record at N = 16", COLUMNS, SHAPE_BAND);
    valid_percent = 80;
    queue_record(0, COLUMNS, SHAPE_RANDOM, 1, 128);
    queue_ratio(17);
    queue_record(0, COLUMNS, SHAPE_RANDOM, 1, 128);
    sprinkle_headers(12, 0);
    queue_record_beats();
    wait_beats();

    // RATIO below 16 and its unused bits
    queue_write(ADDR_RATIO, 32'd5);
    queue_read(ADDR_RATIO);
    queue_write(ADDR_RATIO, 32'd0);
    queue_read(ADDR_RATIO);
    queue_write(ADDR_RATIO, 32'h00AB_0013);
    queue_read(ADDR_RATIO);
    queue_write(ADDR_RATIO, 32'd15);
    queue_record(40, 12, SHAPE_RANDOM, 1, 90);

    // RATIO written in the middle of a record applies from the next
    queue_ratio(23);
    make_record(60, 20, SHAPE_RANDOM, 1, 70);
    record_beats.insert(9, beat_of(1'b1, header_reg_write(ADDR_RATIO, 32'd31)));
    record_beats.insert(10, beat_of(1'b1, read_header(ADDR_RATIO)));
    gen_ratio = 23;
    queue_record_beats();
    gen_ratio = 31;
    queue_record(90, 20, SHAPE_RANDOM, 1, 70);

    // registers, ignored writes and unknown opcodes between sample beats
    queue_ratio(20);
    make_record(120, 40, SHAPE_RANDOM, 1, 100);
    sprinkle_headers(30, 1);
    queue_record_beats();
    queue_read(ADDR_REVISION);
    queue_read(ADDR_STATUS);
    queue_read(8'h03);
    queue_read(8'hFF);

    // large ratios
    queue_ratio(1000);
    queue_record(200, 24, SHAPE_RANDOM, 1, 128);
    queue_ratio(65535);
    queue_read(ADDR_RATIO);
    queue_record(230, 1, SHAPE_RANDOM, 1, 128);

    // column wrap from 511 to 0, joined across it
    queue_ratio(19);
    queue_record(505, 14, SHAPE_RANDOM, 1, 60);
    queue_ratio(16);
    queue_record(509, 6, SHAPE_BAND, 50, 57);
    wait_beats();
    valid_percent = 100;

    queue_sweep();
    wait_idle();
    queue_read(ADDR_STATUS);
    wait_idle();

    // a second sweep sees only what came after the first
    queue_ratio(21);
    queue_record(300, 30, SHAPE_RANDOM, 1, 128);
    queue_record(510, 4, SHAPE_RANDOM, 1, 128);
    wait_beats();
    queue_sweep();
    wait_idle();
  endtask

  // MERGES AND SATURATION
  task automatic test_merge();
    power_on();
    ready_mode = READY_HIGH;

    // short records restarting at one column
    for (int r = 0; r < 200; r++)
      queue_record(7, 1, SHAPE_RANDOM, 1, 60);
    for (int r = 0; r < 120; r++)
      queue_record(20 + (r % 3), 2, SHAPE_BAND, 50, 57);
    queue_ratio(17);
    for (int r = 0; r < 60; r++)
      queue_record(100, 3, SHAPE_RANDOM, 1, 128);
    queue_ratio(16);

    // saturation at 255
    for (int r = 0; r < 300; r++)
      queue_record(300, 1, SHAPE_FULL);
    for (int r = 0; r < 280; r++)
      queue_record(301, 1, SHAPE_BAND, 50, 57);

    // records across the wrap from 511 to 0
    for (int r = 0; r < 100; r++)
      queue_record(511, 2, SHAPE_RANDOM, 1, 80);
    wait_beats();

    queue_sweep();
    wait_idle();

    // cleared after the sweep, then counted afresh
    for (int r = 0; r < 20; r++)
      queue_record(300, 1, SHAPE_FULL);
    for (int r = 0; r < 20; r++)
      queue_record(7, 1, SHAPE_RANDOM, 1, 60);
    wait_beats();
    queue_sweep();
    wait_idle();
  endtask

  // SWEEPS DURING STREAMING
  bit streaming = 0;
  int stream_reads = 0;

  task automatic feeder();
    int columns;
    while (streaming) begin
      if (beat_queue.size() < 200) begin
        if (stim_rng.chance(30))
          queue_ratio(stim_rng.range(16, 24));
        columns = stim_rng.range(4, 48);
        make_record(stim_rng.range(0, COLUMNS - 1), columns, stim_rng.chance(50) ? SHAPE_BAND : SHAPE_RANDOM, 30, 57);
        sprinkle_headers(stim_rng.range(0, 3), 1);
        queue_record_beats();
        if (stim_rng.chance(40)) begin
          queue_read(8'(stim_rng.range(0, 3)));
          stream_reads++;
        end
      end
      @(posedge clk_acq);
    end
  endtask

  // One- and two-column records just ahead of the words the sweep is reading
  task automatic chaser();
    int column;
    while (streaming) begin
      if (beat_queue.size() < 8) begin
        column = ((frame_words + stim_rng.range(0, 48)) / GROUPS) % COLUMNS;
        queue_record(column, stim_rng.range(1, 2), SHAPE_RANDOM, 1, 128);
      end
      @(posedge clk_acq);
    end
  endtask

  task automatic test_sweep_stream();
    power_on();
    ready_mode = READY_RANDOM;
    ready_percent = 75;
    valid_percent = 90;

    queue_record(0, COLUMNS, SHAPE_BAND, 40, 57);
    wait_beats();

    for (int s = 0; s < 2; s++) begin
      streaming = 1;
      fork
        feeder();
      join_none
      wait_acq(300);
      start_sweep();
      wait_words(600);

      // a SWEEP_START inside a sweep is ignored
      start_sweep();
      wait_words(1500);

      // display stalls with the FIFO full, reads wait behind raster words
      ready_mode = READY_LOW;
      wait_disp(200);
      queue_read(ADDR_STATUS);
      queue_read(ADDR_RATIO);
      queue_read(ADDR_REVISION);
      wait_disp(300);
      ready_mode = READY_RANDOM;
      ready_percent = (s == 0) ? 50 : 90;
      wait_words(5000);
      queue_read(ADDR_STATUS);
      wait_sweep();
      streaming = 0;
      wait_acq(2);
    end

    // hits meeting read-and-clear on the same words
    wait_idle();
    queue_ratio(16);
    wait_beats();
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    start_sweep();
    streaming = 1;
    fork
      chaser();
    join_none
    wait_sweep();
    streaming = 0;
    wait_acq(2);

    wait_idle();
    ready_mode = READY_HIGH;
    queue_read(ADDR_STATUS);
    queue_sweep();
    wait_idle();
    $display("sweep_stream: %0d SWEEP_START ignored during sweeps, %0d reads among the records", sweeps_ignored, stream_reads);
    if (sweeps_ignored != 2)
      fail($sformatf("bench: %0d SWEEP_START ignored, 2 planned", sweeps_ignored));

    sweep_beside_records_phase();
  endtask

  // SWEEP BESIDE RECORDS
  // Records stream into columns 384 to 503 while the sweep reads the first 200 columns, so that
  // every bank is busy with increments but none of them meets a word the sweep is reading. The
  // sweep must keep its rate.
  task automatic sweep_beside_records_phase();
    int timed_before;
    longint beats_before;
    wait_idle();
    ready_mode = READY_HIGH;
    valid_percent = 100;
    queue_ratio(16);
    wait_beats();
    timed_before = sweeps_timed;
    start_sweep();
    sweep_beside_records = 1;
    beats_before = beats_taken;
    while (frame_words < 200 * GROUPS) begin
      if (beat_queue.size() < 40)
        queue_record(stim_rng.range(384, 440), stim_rng.range(8, 64), SHAPE_BAND, 30, 57);
      @(posedge clk_acq);
    end
    wait_beats();
    if (frame_words >= 320 * GROUPS)
      fail($sformatf("bench: records still taken when the sweep had sent %0d words", frame_words));
    $display("sweep beside records: %0d beats taken during the sweep", beats_taken - beats_before);
    wait_sweep();
    sweep_beside_records = 0;
    if (sweeps_timed != timed_before + 1)
      fail("bench: the sweep beside records was not timed");

    // settle the hits that this sweep may or may not have read
    queue_sweep();
    wait_idle();
  endtask

  // ACQUISITION RESET
  task automatic set_ready_for_cut(int choice);
    case (choice)
      0: ready_mode = READY_HIGH;
      1: begin
        ready_mode = READY_RANDOM;
        ready_percent = 60;
      end
      default: ready_mode = READY_LOW;
    endcase
  endtask

  task automatic fill_low_columns(int columns);
    queue_record(0, columns, SHAPE_RANDOM, 1, 100);
    queue_record(0, columns, SHAPE_BAND, 20, 57);
    wait_beats();
  endtask

  task automatic acq_cut(int step, bit both);
    int words;
    int kind;
    real gap;
    bit acq_first;
    real stagger;

    if (!sweep_open) begin
      fill_low_columns(24);
      ready_mode = READY_HIGH;
      if (step % 4 == 1) begin
        ready_mode = READY_LOW;
        queue_read(ADDR_REVISION);
        queue_read(ADDR_RATIO);
        queue_read(ADDR_STATUS);
      end
      start_sweep();
    end
    words = (step % 5 == 0) ? 0 : stim_rng.range(1, 60);
    if (words > 0) begin
      if (ready_mode == READY_LOW)
        ready_mode = READY_HIGH;
      wait_words(frame_words + words);
    end
    set_ready_for_cut(step % 3);

    // step the assertion across the common period of the clocks, in which their edges repeat
    #(phase_offset(step));
    kind = step % 4;
    if (both) begin
      // the two resets up to 2.1 clk_acq cycles apart
      gap = real'(stim_rng.range(0, 3)) * 0.7 * acq_period;
      acq_first = stim_rng.chance(50);
      stagger = real'(stim_rng.range(0, 3)) * 0.7 * acq_period;
      if (acq_first) begin
        acq_reset_assert();
        #(gap);
        disp_reset_assert();
      end else begin
        disp_reset_assert();
        #(gap);
        acq_reset_assert();
      end
      #(RESET_MIN_NS);
      first_access_after_acq_reset(kind);
      if (stim_rng.chance(50)) begin
        acq_reset_release();
        #(stagger);
        disp_reset_release();
      end else begin
        disp_reset_release();
        #(stagger);
        acq_reset_release();
      end
    end else begin
      acq_reset_assert();
      #(RESET_MIN_NS);
      first_access_after_acq_reset(kind);
      acq_reset_release();
    end

    // out_ready stays low for 30 clk_disp cycles after the release, so that a beat offered before
    // the cut is held across it
    wait_disp(30);
    if (ready_mode == READY_LOW)
      ready_mode = READY_HIGH;
    wait_ready();
    wait_tail();
    wait_disp(30);
    tail_settle();
    if (kind == 3) begin
      // the sweep taken as first access reads the cleared raster until the next cut
      wait_beats();
      wait_words(stim_rng.range(20, 200));
    end
  endtask

  task automatic test_acq_reset();
    power_on();
    valid_percent = 100;

    // mid-traffic, then registers and the implicit RECORD_START at column 0 after the release
    queue_ratio(20);
    queue_record(0, 300, SHAPE_RANDOM, 1, 100);
    wait_acq(300);
    acq_reset_assert(0);
    #(RESET_MIN_NS);
    first_access_after_acq_reset(0);
    first_access_after_acq_reset(1);
    acq_reset_release();
    wait_ready();
    wait_idle();

    // assertion during the raster clear restarts it
    wait_acq(300);
    acq_reset_assert(0);
    #(RESET_MIN_NS + 3.3);
    first_access_after_acq_reset(0);
    acq_reset_release();
    wait_ready();
    wait_idle();

    for (int step = 0; step < 40; step++)
      acq_cut(step, 0);

    ready_mode = READY_HIGH;
    wait_idle();
    queue_record(0, COLUMNS, SHAPE_RANDOM, 1, 100);
    queue_read(ADDR_STATUS);
    queue_sweep();
    wait_idle();

    acq_release_trials(0);
  endtask

  // DISPLAY RESET
  task automatic disp_pulse(real length);
    disp_reset_assert();
    #(length);
    disp_reset_release();
  endtask

  task automatic test_disp_reset();
    int words;

    power_on();
    valid_percent = 100;
    ready_mode = READY_HIGH;
    queue_record(0, COLUMNS, SHAPE_RANDOM, 1, 100);
    queue_record(0, COLUMNS, SHAPE_BAND, 20, 57);
    wait_beats();

    // mid-traffic: records keep streaming, held requests act after the release
    queue_ratio(16);
    queue_record(0, 200, SHAPE_BAND, 50, 57);
    wait_acq(100);
    disp_reset_assert();
    #(real'(SYNC_MARGIN_CYCLES + 4) * acq_period);
    begin
      longint taken_before;
      taken_before = beats_taken;
      wait_acq(10);
      if (beats_taken - taken_before < 5)
        fail($sformatf("records stalled during rst_disp_n: %0d beats in 10 cycles", beats_taken - taken_before));
    end
    wait_beats();
    queue_read(ADDR_STATUS);
    queue_read(ADDR_RATIO);
    queue_record(300, 4, SHAPE_RANDOM, 1, 100);
    #(RESET_MIN_NS);
    if (beat_queue.size() == 0)
      fail("bench: no beats left behind the held REG_READ");
    disp_reset_release();
    wait_idle();

    // SWEEP_START held during the reset, with reads behind it
    disp_reset_assert();
    #(real'(SYNC_MARGIN_CYCLES + 2) * acq_period);
    queue_sweep();
    queue_read(ADDR_RATIO);
    queue_read(ADDR_REVISION);
    queue_read(ADDR_STATUS);
    #(RESET_MIN_NS);
    disp_reset_release();
    wait_idle();
    queue_read(ADDR_STATUS);
    wait_idle();

    // refill and cut sweeps at stepped phases
    queue_record(0, COLUMNS, SHAPE_RANDOM, 1, 100);
    wait_beats();
    for (int step = 0; step < 40; step++) begin
      if (step % 8 == 7) begin
        queue_record(0, 40, SHAPE_RANDOM, 1, 100);
        wait_beats();
      end
      ready_mode = (step % 3 == 0) ? READY_RANDOM : READY_HIGH;
      ready_percent = 60;
      start_sweep();
      words = stim_rng.range(1, 300);
      wait_words(words);
      #(phase_offset(step));
      disp_reset_assert();
      if (step % 2 == 0) begin
        #(real'(SYNC_MARGIN_CYCLES + 1) * acq_period);
        queue_read(ADDR_REVISION);
        #(RESET_MIN_NS - real'(SYNC_MARGIN_CYCLES + 1) * acq_period);
      end else begin
        #(RESET_MIN_NS);
      end
      ready_mode = READY_HIGH;
      disp_reset_release();
      wait_idle();
      queue_read(ADDR_STATUS);
      queue_read(ADDR_STATUS);
      wait_idle();
    end

    // replies waiting in the FIFO are flushed
    ready_mode = READY_LOW;
    for (int i = 0; i < 5; i++)
      queue_read(ADDR_REVISION);
    wait_beats();
    wait_acq(80);
    disp_pulse(RESET_MIN_NS);
    ready_mode = READY_HIGH;
    wait_idle();
    queue_read(ADDR_STATUS);
    queue_read(ADDR_STATUS);
    wait_idle();

    // idle display reset changes nothing
    disp_pulse(RESET_MIN_NS);
    wait_disp(20);
    queue_read(ADDR_STATUS);
    wait_idle();

    // every word the cut sweeps did not reach still holds its count
    queue_sweep();
    wait_idle();

    // SWEEP_START taken from one edge before to four edges after the fall, which lies 0.025, 0.365
    // or 0.705 clk_acq periods after an edge
    for (int trial = 0; trial < 18; trial++)
      disp_race_trial(trial % 6 - 1, 0.025 + real'(trial / 6) * 0.34);

    // REG_READ taken 0 to 15 clk_acq edges before the fall, which lies 0.1, 0.5 or 0.9 clk_acq periods
    // after an edge
    for (int trial = 0; trial < 48; trial++)
      disp_read_trial(trial % 16, 0.1 + real'(trial / 16) * 0.4);

    disp_release_trials();
  endtask

  // The SWEEP_START is taken at clk_acq edge `take_edge` counted from the fall of rst_disp_n: 1 is the
  // first edge after the fall, 0 the last one before it. The fall lies `offset` clk_acq periods
  // after an edge.
  // One taken after the fall must be held. One taken before it starts a sweep that the flush stops
  // before any word is sent, so a new SWEEP_START shows what it cleared: a run of words from word 0
  // that read zero.
  task automatic disp_race_trial(int take_edge, real offset);
    beat_t beat;
    bit [63:0] high;
    real fall_ns;
    int taken_edge;
    int waited;
    bit held;
    int hits_lost;
    bit aborted;
    bit flushed;

    // hits in every word the stopped sweep may reach
    queue_record(0, 40, SHAPE_FULL);
    queue_record(stim_rng.range(100, 400), 30, SHAPE_RANDOM, 1, 100);
    queue_read(ADDR_STATUS);
    wait_idle();
    wait_acq(20);
    for (int w = 0; w < LOSS_LIMIT; w++) begin
      model.word_bounds(w, probe_expected[w], high);
      if (probe_expected[w] != high || probe_expected[w] == 64'h0)
        fail($sformatf("bench: %s is not exact and filled before the trial", word_text(w)));
    end

    // offered from the falling edge before the seventh rising edge from now
    @(posedge clk_acq);
    race_armed = 1;
    beat = beat_of(1'b1, header_sweep_start());
    beat.idle_before = 6;
    beat_queue.push_back(beat);
    #(acq_period * (real'(7 - take_edge) + offset));
    disp_reset_assert();
    fall_ns = $realtime;
    #(RESET_MIN_NS);
    disp_reset_release();

    if (race_armed || beat_queue.size() > 0) begin
      fail("bench: the trial's SWEEP_START was not taken during rst_disp_n");
      finish_now();
    end
    taken_edge = int'($ceil((race_take_ns - fall_ns) / acq_period));
    if (taken_edge != take_edge)
      fail($sformatf("bench: SWEEP_START taken at edge %0d of the fall, not %0d", taken_edge, take_edge));

    #(10.0 * acq_period);
    model.aborted_state = STICKY_UNKNOWN;
    model.flushed_state = STICKY_UNKNOWN;
    queue_read(ADDR_STATUS);
    wait_beats();
    wait_replies();
    waited = 0;
    // the first word of a held sweep comes within 400 clk_acq cycles
    while (race_pending && waited < disp_cycles_in(400)) begin
      @(posedge clk_disp);
      waited++;
    end
    aborted = status_seen[1];
    flushed = status_seen[2];

    held = !race_pending;
    probe_cleared = 0;
    if (!held) begin
      race_pending = 0;
      model.sweep_abort(0, LOSS_LIMIT);
      probe_open = 1;
      start_sweep();
    end
    wait_sweep();
    probe_open = 0;

    hits_lost = 0;
    for (int w = 0; w < probe_cleared; w++)
      for (int lane = 0; lane < LANES; lane++)
        hits_lost += int'(probe_expected[w][8*lane +: 8]);
    $display("disp_reset trial: SWEEP_START at edge %2d (taken %6.2f ns from the fall, fall %4.2f ns after an edge): %s, %0d words (%0d hits) cleared and lost, STATUS %08h",
             take_edge, race_take_ns - fall_ns, offset * acq_period, held ? "held, swept after the release" : "acted, stopped by the flush",
             probe_cleared, hits_lost, status_seen);

    // outcome against the specification
    if (held && (aborted || flushed))
      fail($sformatf("held SWEEP_START at edge %0d: STATUS %08h after the reset, SWEEP_ABORTED and FIFO_FLUSHED should be clear", take_edge, status_seen));
    if (!held && !aborted)
      fail($sformatf("SWEEP_START at edge %0d started a sweep that the reset stopped, but SWEEP_ABORTED is clear", take_edge));
    if (!held && probe_cleared > 0 && !flushed)
      fail($sformatf("SWEEP_START at edge %0d: %0d words (%0d hits) cleared and lost with FIFO_FLUSHED clear", take_edge, probe_cleared, hits_lost));
    if (!held && probe_cleared == 0 && flushed)
      fail($sformatf("SWEEP_START at edge %0d: FIFO_FLUSHED set with nothing discarded", take_edge));
    if (take_edge <= 0 && held)
      fail($sformatf("SWEEP_START taken at edge %0d, before rst_disp_n fell, was held", take_edge));
    if (take_edge >= 1 && !held)
      fail($sformatf("SWEEP_START taken at edge %0d, after rst_disp_n fell, acted at once", take_edge));

    queue_read(ADDR_STATUS);
    wait_idle();
  endtask

  // A lone REG_READ is taken at clk_acq edge t0, with out_ready high, and rst_disp_n falls between
  // edges t0 + `edges` and t0 + `edges` + 1. Its reply leaves, or the reset discards it and sets
  // FIFO_FLUSHED.
  task automatic disp_read_trial(int edges, real offset);
    longint taken;
    int lost;

    ready_mode = READY_HIGH;
    wait_idle();
    wait_acq(20);
    taken = beats_taken;
    lost = replies_lost;
    queue_read(ADDR_RATIO);
    do begin
      @(posedge clk_acq);
      #(0.1);
    end while (beats_taken == taken);
    repeat (edges) @(posedge clk_acq);
    #(acq_period * offset);
    disp_reset_assert();
    #(RESET_MIN_NS);
    disp_reset_release();
    wait_idle();

    // a beat that left just before the fall may also set FIFO_FLUSHED
    model.flushed_state = STICKY_UNKNOWN;
    queue_read(ADDR_STATUS);
    wait_idle();
    lost = replies_lost - lost;
    $display("disp_reset read trial: REG_READ %2d edges before the fall (fall %4.2f ns after an edge): %s, STATUS %08h",
             edges, offset * acq_period, (lost > 0) ? "reply discarded" : "reply sent", status_seen);
    if (lost > 0 && !status_seen[2])
      fail($sformatf("REG_READ taken %0d edges before rst_disp_n fell: its reply was discarded with FIFO_FLUSHED clear", edges));
  endtask

  // BOTH RESETS
  task automatic test_both_reset();
    power_on();
    valid_percent = 100;

    queue_record(0, 400, SHAPE_BAND, 50, 57);
    wait_acq(800);
    acq_reset_assert(0);
    disp_reset_assert();
    #(RESET_MIN_NS);
    first_access_after_acq_reset(0);
    disp_reset_release();
    acq_reset_release();
    wait_ready();
    wait_idle();

    for (int step = 0; step < 40; step++)
      acq_cut(step, 1);

    ready_mode = READY_HIGH;
    wait_idle();
    queue_record(0, 64, SHAPE_RANDOM, 1, 100);
    queue_read(ADDR_STATUS);
    queue_sweep();
    wait_idle();

    acq_release_trials(1);
  endtask

  // RELEASE FIGURES
  task automatic edges_to_ready(output int edges);
    edges = 0;
    do begin
      @(posedge clk_acq);
      edges++;
      #(0.1);
    end while (rec_ready !== 1'b1 && edges < READY_LIMIT);
  endtask

  // The reply after rst_acq_n waits for the raster clear, READY_LIMIT clk_acq cycles at most
  task automatic edges_to_valid(output int edges);
    edges = 0;
    do begin
      @(posedge clk_disp);
      edges++;
      #(0.1);
    end while (out_valid !== 1'b1 && edges < disp_cycles_in(READY_LIMIT));
  endtask

  function automatic void check_edge(string what, int edge_seen, int low, int high);
    if (edge_seen < low || edge_seen > high)
      fail($sformatf("%s rose at edge %0d after the release, outside %0d to %0d", what, edge_seen, low, high));
  endfunction

  // A REG_READ offered from the first cycle after rst_acq_n (with rst_disp_n too when both is set),
  // released at PHASE_STEPS points of the common period after a clk_disp edge
  task automatic acq_release_trials(bit both);
    int ready_edge;
    int valid_edge;
    int valid_min;
    int valid_max;
    int window_min;
    int window_max;
    window_min = acq_reply_edge_min(acq_period_ps, disp_period_ps);
    window_max = acq_reply_edge_max(acq_period_ps, disp_period_ps);
    valid_min = READY_LIMIT;
    valid_max = 0;
    for (int step = 0; step < PHASE_STEPS; step++) begin
      wait_idle();
      ready_mode = READY_HIGH;
      acq_reset_assert();
      if (both)
        disp_reset_assert();
      #(RESET_MIN_NS);
      queue_read(ADDR_REVISION);
      @(posedge clk_disp);
      #(phase_offset(step));
      if (both)
        disp_reset_release();
      acq_reset_release();
      fork
        edges_to_ready(ready_edge);
        edges_to_valid(valid_edge);
      join
      check_edge("rec_ready", ready_edge, ACQ_READY_EDGE, ACQ_READY_EDGE);
      check_edge("out_valid for the first REG_READ's reply", valid_edge, window_min, window_max);
      if (valid_edge < valid_min)
        valid_min = valid_edge;
      if (valid_edge > valid_max)
        valid_max = valid_edge;
    end
    wait_idle();
    $display("release of %0s: rec_ready at clk_acq edge %0d (exactly %0d), the reply's out_valid at clk_disp edges %0d to %0d (window %0d to %0d)",
             both ? "both resets" : "rst_acq_n", ready_edge, ACQ_READY_EDGE, valid_min, valid_max, window_min, window_max);
  endtask

  // A REG_READ held by rst_disp_n, released at PHASE_STEPS points of the common period after a
  // clk_disp edge
  task automatic disp_release_trials();
    int ready_edge;
    int valid_edge;
    int ready_min;
    int ready_max;
    int valid_min;
    int valid_max;
    int ready_window_min;
    int ready_window_max;
    int valid_window_min;
    int valid_window_max;
    ready_window_min = disp_ready_edge_min(acq_period_ps, disp_period_ps);
    ready_window_max = disp_ready_edge_max(acq_period_ps, disp_period_ps);
    valid_window_min = disp_reply_edge_min(acq_period_ps, disp_period_ps);
    valid_window_max = disp_reply_edge_max(acq_period_ps, disp_period_ps);
    ready_min = READY_LIMIT;
    ready_max = 0;
    valid_min = READY_LIMIT;
    valid_max = 0;
    for (int step = 0; step < PHASE_STEPS; step++) begin
      wait_idle();
      ready_mode = READY_HIGH;
      disp_reset_assert();
      #(real'(SYNC_MARGIN_CYCLES + 2) * acq_period);
      queue_read(ADDR_REVISION);
      wait_beats();
      #(RESET_MIN_NS);
      if (rec_ready !== 1'b0)
        fail("bench: rec_ready is high behind the REG_READ held by rst_disp_n");
      @(posedge clk_disp);
      #(phase_offset(step));
      disp_reset_release();
      fork
        edges_to_ready(ready_edge);
        edges_to_valid(valid_edge);
      join
      check_edge("rec_ready behind the held REG_READ", ready_edge, ready_window_min, ready_window_max);
      check_edge("out_valid for the held REG_READ's reply", valid_edge, valid_window_min, valid_window_max);
      if (ready_edge < ready_min)
        ready_min = ready_edge;
      if (ready_edge > ready_max)
        ready_max = ready_edge;
      if (valid_edge < valid_min)
        valid_min = valid_edge;
      if (valid_edge > valid_max)
        valid_max = valid_edge;
    end
    wait_idle();
    $display("release of rst_disp_n: rec_ready at clk_acq edges %0d to %0d (window %0d to %0d), the held reply's out_valid at clk_disp edges %0d to %0d (window %0d to %0d)",
             ready_min, ready_max, ready_window_min, ready_window_max, valid_min, valid_max, valid_window_min, valid_window_max);
  endtask

  // MODEL-CHECKING COUNTEREXAMPLES
  // One-column records at one column from an idle bank, each closing gap cycles after the one
  // before. Back to back at N = 16 they close three cycles apart.
  task automatic record_train(int column, int parity, int gap, int copies, int shape);
    for (int k = 0; k < copies; k++) begin
      make_record(column, 1, shape, 1, 128);
      record_beats[0].idle_before = (k == 0) ? 40 + parity : gap - 3;
      queue_record_beats();
    end
  endtask

  task automatic test_murphi();
    int column;
    power_on();
    ready_mode = READY_HIGH;

    // merge at issue (two words of one bank) and merge at write, 3 to 10 cycles apart
    column = 8;
    for (int parity = 0; parity < 2; parity++) begin
      for (int gap = 3; gap <= 10; gap++) begin
        record_train(column, parity, gap, 2, SHAPE_FULL);
        record_train(column + 1, parity, gap, 3, SHAPE_RANDOM);
        column += 2;
      end
    end
    wait_beats();

    // merges give their credits back: the idle block keeps rec_ready high and a record streams
    for (int k = 0; k < 12; k++)
      record_train(100, k % 2, 3, 2, SHAPE_FULL);
    wait_beats();
    wait_acq(40);
    for (int k = 0; k < 40; k++) begin
      @(posedge clk_acq);
      if (rec_ready !== 1'b1) begin
        fail("rec_ready low with the record stream idle after merges");
        break;
      end
    end

    // N = 16 with words leaving on and between read slots
    stream_check("N = 16 stream, first parity", 256, SHAPE_BAND, 40);
    stream_check("N = 16 stream, second parity", 256, SHAPE_BAND, 41);

    queue_sweep();
    wait_idle();
  endtask

  // TALL SPANS
  // At N = 16 a span over 57 rows sends two words to some banks, so the banks run out of credits,
  // and the expander and the front end then hold for many cycles.
  task automatic tall_feeder(int span_min);
    while (streaming) begin
      if (beat_queue.size() < 200) begin
        make_record(stim_rng.range(0, COLUMNS - 1), stim_rng.range(16, 160), SHAPE_BAND, span_min, 128);
        queue_record_beats();
      end
      @(posedge clk_acq);
    end
  endtask

  task automatic tall_phase(string label, int shape, int span_min);
    longint stalls_before;
    longint cycles_before;
    stalls_before = stall_cycles;
    cycles_before = sustained_cycles;
    make_record(0, COLUMNS, shape, span_min, 128);
    record_beats[1].window_open = 1;
    record_beats[record_beats.size() - 1].window_close = 1;
    queue_record_beats();
    wait_beats();
    $display("%s: %0d cycles, %0d columns, %0d stalled cycles", label, sustained_cycles - cycles_before,
             sustained_columns, stall_cycles - stalls_before);
    // one read-modify-write per bank every two cycles cannot keep up with most of these spans
    if (stall_cycles - stalls_before < longint'(COLUMNS / 4))
      fail($sformatf("bench: %s held the record port for only %0d cycles", label, stall_cycles - stalls_before));
  endtask

  // EXPANDER PACE
  // A span of more than eight row groups takes the expander a second cycle, in which the front end
  // holds. rec_ready is a flop and falls behind the hold for two cycles, one of them while the skid
  // buffer drains. With holds four cycles apart (N = 24) the next hold falls in that cycle and a
  // column costs one cycle, and from five cycles apart (N = 32) it costs two. Two words per bank in
  // four or more cycles stay within a bank's one word in two, so the credits last.
  task automatic expander_record(string label, int ratio_n, int shape, int span_min, int span_max, output longint stalls);
    longint stalls_before;
    longint cycles_before;
    queue_ratio(ratio_n);
    wait_idle();
    wait_acq(40);
    stalls_before = stall_cycles;
    cycles_before = sustained_cycles;
    make_record(0, COLUMNS, shape, span_min, span_max);
    record_beats[0].window_open = 1;
    record_beats[record_beats.size() - 1].window_close = 1;
    queue_record_beats();
    wait_beats();
    stalls = stall_cycles - stalls_before;
    $display("expander pace, %s at N = %0d: %0d cycles, %0d columns, %0d stalled cycles", label, ratio_n,
             sustained_cycles - cycles_before, sustained_columns, stalls);
  endtask

  task automatic expander_tall(int ratio_n, int holds);
    longint stalls;
    longint most;
    longint least;
    expander_record("full height", ratio_n, SHAPE_FULL, ROWS, ROWS, stalls);
    most = longint'(COLUMNS * holds);
    least = most - longint'(EXPANDER_END_COLUMNS * holds);
    if (stalls > most || stalls < least)
      fail($sformatf("%0d full-height columns at N = %0d with credits to spare: rec_ready low in %0d cycles, not %0d to %0d",
                     COLUMNS, ratio_n, stalls, least, most));
  endtask

  task automatic expander_pace();
    longint stalls;
    expander_tall(EXPANDER_NEAR_RATIO, EXPANDER_NEAR_HOLDS);
    expander_tall(EXPANDER_FAR_RATIO, EXPANDER_FAR_HOLDS);
    expander_record("spans of 50 to 57 rows", EXPANDER_FAR_RATIO, SHAPE_BAND, 50, 57, stalls);
    if (stalls != 0)
      fail($sformatf("%0d columns of at most eight row groups at N = %0d: rec_ready low in %0d cycles", COLUMNS,
                     EXPANDER_FAR_RATIO, stalls));
    queue_ratio(16);
  endtask

  // One-column record with every sample in rows low to high, both of them reached
  function automatic void queue_band_column(int column, int low, int high);
    bit [63:0] data;
    int position;
    queue_header(header_record_start(column));
    position = 0;
    for (int b = 0; b < (gen_ratio + 7) / 8; b++) begin
      for (int i = 0; i < 8; i++) begin
        data[8*i +: 8] = sample_of((position == 0) ? low : (position == 1) ? high : stim_rng.range(low, high));
        position++;
      end
      beat_queue.push_back(beat_of(1'b0, data));
    end
  endfunction

  task automatic test_tall_spans();
    int column;
    int hot;
    int low;
    int high;
    power_on();
    ready_mode = READY_HIGH;
    valid_percent = 100;

    // back to back with the readout idle
    tall_phase("full height at N = 16", SHAPE_FULL, 128);
    tall_phase("100 to 128 rows at N = 16", SHAPE_BAND, 100);
    queue_ratio(17);
    tall_phase("100 to 128 rows at N = 17", SHAPE_BAND, 100);
    queue_ratio(16);
    tall_phase("58 to 128 rows at N = 16", SHAPE_BAND, 58);
    expander_pace();
    queue_sweep();
    wait_idle();

    // A burst fills every coalescer entry, then one word of each bank is hit again and again.
    // Its entry is often one of the last taken, and it keeps being issued alone once the entries
    // below it have drained, so the issue order wraps past it.
    for (int k = 0; k < 40; k++) begin
      column = stim_rng.range(0, COLUMNS - 1);
      queue_record(column, stim_rng.range(8, 40), SHAPE_FULL);
      hot = (column + stim_rng.range(0, 60)) % COLUMNS;
      low = stim_rng.range(0, ROWS - 20);
      high = clamp(low + stim_rng.range(19, 56), 0, ROWS - 1);
      for (int r = 0; r < 30; r++)
        queue_band_column(hot, low, high);
    end
    wait_beats(50000);
    start_sweep(50000);
    wait_sweep(40000);
    wait_idle();

    // while a sweep takes the bank ports
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    streaming = 1;
    fork
      tall_feeder(100);
    join_none
    wait_acq(200);
    start_sweep();
    wait_sweep();
    streaming = 0;
    wait_acq(2);

    wait_idle();
    ready_mode = READY_HIGH;
    queue_sweep();
    wait_idle();
  endtask

  // SHORT RECORDS STREAMING
  // Records restarting at one column send each bank its words at the same addresses, which keep
  // up with the stream only if they merge.
  task automatic short_window(string label, int ratio_n, int column, int records);
    longint stalls_before;
    longint cycles_before;
    int columns;
    queue_ratio(ratio_n);
    wait_beats();
    wait_acq(20);
    stalls_before = stall_cycles;
    cycles_before = sustained_cycles;
    for (int r = 0; r < records; r++) begin
      columns = (r < records / 2) ? 1 : stim_rng.range(1, 3);
      make_record(column, columns, SHAPE_BAND, (columns == 1) ? 1 : 20, 57);
      if (r == 0)
        record_beats[0].window_open = 1;
      if (r == records - 1)
        record_beats[record_beats.size() - 1].window_close = 1;
      queue_record_beats();
    end
    wait_beats();
    $display("%s: %0d cycles, %0d columns, %0d stalled cycles", label, sustained_cycles - cycles_before,
             sustained_columns, stall_cycles - stalls_before);
    if (stall_cycles != stalls_before)
      fail($sformatf("%s: rec_ready low in %0d cycles", label, stall_cycles - stalls_before));
  endtask

  task automatic test_short_stream();
    power_on();
    ready_mode = READY_HIGH;
    valid_percent = 100;

    short_window("one- to three-column records at column 40, N = 16", 16, 40, 400);
    short_window("one- to three-column records at column 41, N = 17", 17, 41, 400);
    short_window("one- to three-column records at column 511, N = 16", 16, 511, 200);

    queue_ratio(16);
    queue_sweep();
    wait_idle();

    tall_bursts();
  endtask

  // TALL BURSTS
  // Spans over 57 rows take the expander two cycles and send two words to every bank, faster than
  // a bank retires them, so a burst of them runs on the coalescer's credits.
  task automatic tall_burst(int columns, int phase, output longint stalls);
    longint stalls_before;
    wait_idle();
    wait_acq(40 + phase);
    stalls_before = stall_cycles;
    make_record(stim_rng.range(0, COLUMNS - 1), columns, SHAPE_FULL);
    record_beats[0].window_open = 1;
    record_beats[record_beats.size() - 1].window_close = 1;
    queue_record_beats();
    wait_beats();
    stalls = stall_cycles - stalls_before;
  endtask

  task automatic tall_bursts();
    longint stalls;
    longint burst_max;
    longint long_min;
    burst_max = 0;
    long_min = longint'(READY_LIMIT);
    queue_ratio(16);
    for (int phase = 0; phase < 4; phase++) begin
      tall_burst(TALL_BURST_COLUMNS, phase, stalls);
      if (stalls > burst_max)
        burst_max = stalls;
      if (stalls > longint'(TALL_BURST_STALLS))
        fail($sformatf("%0d full-height columns from an idle block, phase %0d: rec_ready low in %0d cycles, more than %0d",
                       TALL_BURST_COLUMNS, phase, stalls, TALL_BURST_STALLS));
      tall_burst(TALL_LONG_COLUMNS, phase, stalls);
      if (stalls < long_min)
        long_min = stalls;
      if (stalls <= longint'(TALL_LONG_HOLDS))
        fail($sformatf("%0d full-height columns from an idle block, phase %0d: rec_ready low in only %0d cycles, so no credit ran out",
                       TALL_LONG_COLUMNS, phase, stalls));
    end
    $display("FIGURE tall_burst_stall_cycles %0d", burst_max);
    $display("tall bursts: %0d columns at most %0d stalled cycles, %0d columns at least %0d", TALL_BURST_COLUMNS, burst_max,
             TALL_LONG_COLUMNS, long_min);
    queue_sweep();
    wait_idle();
  endtask

  // MIXED
  task automatic random_records(int beats);
    int columns;
    longint target;
    target = beats_taken + beats;
    while (beats_taken < target) begin
      if (beat_queue.size() < 100) begin
        if (stim_rng.chance(40))
          queue_ratio(stim_rng.range(16, 40));
        columns = stim_rng.range(1, 80);
        make_record(stim_rng.range(0, COLUMNS - 1), columns, stim_rng.range(0, 2), stim_rng.range(1, 50), stim_rng.range(50, 128));
        sprinkle_headers(stim_rng.range(0, 4), 1);
        queue_record_beats();
      end
      @(posedge clk_acq);
      if (acq_clearing)
        wait_ready();
    end
  endtask

  task automatic random_ready();
    ready_mode = stim_rng.chance(30) ? READY_HIGH : READY_RANDOM;
    ready_percent = stim_rng.range(20, 95);
  endtask

  task automatic test_random();
    int action;
    power_on();
    for (int episode = 0; episode < 20; episode++) begin
      valid_percent = stim_rng.range(50, 100);
      random_ready();
      action = stim_rng.range(0, 9);
      case (action)
        0, 1, 2: random_records(stim_rng.range(100, 1500));
        3: begin
          wait_beats();
          start_sweep();
          wait_sweep();
        end
        4, 5: begin
          streaming = 1;
          fork
            feeder();
          join_none
          start_sweep();
          wait_sweep();
          streaming = 0;
          wait_acq(2);
        end
        6: begin
          queue_record(stim_rng.range(0, COLUMNS - 1), stim_rng.range(20, 200), SHAPE_RANDOM, 1, 128);
          if (stim_rng.chance(50) && !sweep_open)
            start_sweep();
          wait_acq(stim_rng.range(10, 400));
          acq_reset_assert();
          #(RESET_MIN_NS + real'(stim_rng.range(0, 200)) + 0.25);
          first_access_after_acq_reset(stim_rng.range(0, 2));
          acq_reset_release();
          wait_ready();
        end
        7: begin
          queue_record(stim_rng.range(0, COLUMNS - 1), stim_rng.range(20, 200), SHAPE_RANDOM, 1, 128);
          wait_beats();
          if (stim_rng.chance(70)) begin
            start_sweep();
            wait_words(stim_rng.range(1, 2000));
          end
          #(phase_offset(stim_rng.range(0, PHASE_STEPS - 1)));
          disp_reset_assert();
          #(RESET_MIN_NS + real'(stim_rng.range(0, 200)));
          disp_reset_release();
        end
        default: begin
          for (int i = stim_rng.range(1, 12); i > 0; i--) begin
            if (stim_rng.chance(70))
              queue_read(8'(stim_rng.range(0, 4)));
            else if (stim_rng.chance(50))
              queue_write(ADDR_RATIO, {16'(stim_rng.next()), 16'(stim_rng.range(0, 40))});
            else
              queue_write(8'(stim_rng.range(1, 3)), stim_rng.next());
          end
        end
      endcase
    end
    wait_idle();
    ready_mode = READY_HIGH;
    queue_read(ADDR_STATUS);
    queue_sweep();
    wait_idle();
  endtask

  // MAIN
  // Watchdogs are set at the nominal clocks and scaled by the larger of the two periods' ratios to
  // the nominal ones, so that a run at any periods in the specified range keeps its margin.
  function automatic real watchdog_scale();
    real acq_ratio;
    real disp_ratio;
    acq_ratio = acq_period / 10.0;
    disp_ratio = disp_period / 13.333;
    return (acq_ratio > disp_ratio) ? acq_ratio : disp_ratio;
  endfunction

  initial begin
    set_periods();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = ERROR_LIMIT_DEFAULT;
    stim_rng = new(seed * 32'h9E37_79B9 + 1);
    gap_rng = new(seed * 32'h85EB_CA6B + 2);
    ready_rng = new(seed * 32'hC2B2_AE35 + 3);
    junk_rng = new(seed * 32'h27D4_EB2F + 4);
    case (test_name)
      "workload": watchdog_ns = 400_000.0;
      "records": watchdog_ns = 1_500_000.0;
      "merge": watchdog_ns = 600_000.0;
      "sweep_stream": watchdog_ns = 2_000_000.0;
      "acq_reset": watchdog_ns = 2_000_000.0;
      "disp_reset": watchdog_ns = 5_000_000.0;
      "both_reset": watchdog_ns = 2_000_000.0;
      "random": watchdog_ns = 4_000_000.0;
      "murphi": watchdog_ns = 600_000.0;
      "tall_spans": watchdog_ns = 1_500_000.0;
      "short_stream": watchdog_ns = 600_000.0;
      default: watchdog_ns = 1000.0;
    endcase
    watchdog_ns *= watchdog_scale();
    $display("test %s seed %0d clk_acq %.3f ns clk_disp %.3f ns", test_name, seed, acq_period, disp_period);
    case (test_name)
      "workload": test_workload();
      "records": test_records();
      "merge": test_merge();
      "sweep_stream": test_sweep_stream();
      "acq_reset": test_acq_reset();
      "disp_reset": test_disp_reset();
      "both_reset": test_both_reset();
      "random": test_random();
      "murphi": test_murphi();
      "tall_spans": test_tall_spans();
      "short_stream": test_short_stream();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    ready_mode = READY_HIGH;
    wait_idle();
    tail_settle();
    if (replies_due() > 0)
      fail($sformatf("%0d replies never came", replies_due()));
    finish_now();
  end

  initial begin
    #(1.0);
    while (watchdog_ns == 0.0)
      #(1.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running", test_name));
    finish_now();
  end

endmodule
