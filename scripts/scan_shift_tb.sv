`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam realtime HALF_PERIOD = 20ns;
  localparam realtime DISP_OFFSET = 10ns;
  localparam int MARGIN = 64;
  localparam int ERROR_LIMIT = 20;

  logic        clk_acq = 1'b0;
  logic        clk_disp = 1'b0;
  logic        acq_running = 1'b1;
  logic        disp_running = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire         rec_ready;
  wire         out_valid;
  wire  [63:0] out_data;
  wire         out_reply;
  wire         out_last;

  rast dut (
    .clk_acq    (clk_acq),
    .rst_acq_n  (1'b1),
    .clk_disp   (clk_disp),
    .rst_disp_n (1'b1),
    .rec_valid  (1'b0),
    .rec_ready  (rec_ready),
    .rec_header (1'b0),
    .rec_data   (64'd0),
    .out_valid  (out_valid),
    .out_ready  (1'b0),
    .out_data   (out_data),
    .out_reply  (out_reply),
    .out_last   (out_last),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS
  // Both at 40 ns, clk_disp 10 ns behind. A stopped clock stays low.
  always begin
    #(HALF_PERIOD) clk_acq = acq_running;
    #(HALF_PERIOD) clk_acq = 1'b0;
  end

  initial begin
    #(DISP_OFFSET);
    forever begin
      #(HALF_PERIOD) clk_disp = disp_running;
      #(HALF_PERIOD) clk_disp = 1'b0;
    end
  end

  // SHIFT RECORD
  // At each falling edge of a chain's clock, scan_out is recorded and the next bit driven, so that a chain of
  // L flops returns the bit driven at step k at step k + L
  bit   sent [CHAIN_COUNT][$];
  logic received [CHAIN_COUNT][$];
  int   errors = 0;

  function automatic bit pattern_bit(input bit flush, input int chain, input int step, inout int unsigned state);
    if (flush) begin
      return step % 4 >= 2;
    end
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[chain + 3];
  endfunction

  function automatic void report(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("SCAN-ERROR: %s", message);
    end
  endfunction

  // Once a chain is filled, the flop at position p of the list holds the bit driven L - 1 - p steps ago
  function automatic void check_order(input int chain);
    int length = CHAIN_LENGTH[chain];
    int wrong = 0;
    int first = -1;
    for (int position = 0; position < length; position++) begin
      if (chain_state[chain][position] !== sent[chain][length - 1 - position]) begin
        wrong++;
        if (first < 0) begin
          first = position;
        end
      end
    end
    if (wrong > 0) begin
      report($sformatf("chain %0d: %0d of %0d listed flops hold the wrong bit, first at position %0d", chain, wrong,
        length, first));
    end
  endfunction

  // Shifts every chain of one clock for a number of steps, and checks each chain's flops against the list once it is
  // filled
  task automatic shift(input bit on_disp, input int steps, input bit flush, input int unsigned seed);
    int unsigned state = seed;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_ON_DISP[chain] == on_disp) begin
        sent[chain].delete();
        received[chain].delete();
      end
    end
    for (int step = 0; step < steps; step++) begin
      if (on_disp) begin
        @(negedge clk_disp);
      end else begin
        @(negedge clk_acq);
      end
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (CHAIN_ON_DISP[chain] != on_disp) begin
          continue;
        end
        received[chain].push_back(scan_out[chain]);
        if (step == CHAIN_LENGTH[chain]) begin
          check_order(chain);
        end
        sent[chain].push_back(pattern_bit(flush, chain, step, state));
        scan_in[chain] = sent[chain][step];
      end
    end
  endtask

  // COMPARE
  // A chain of the listed length returns each bit exactly that many steps later, never X once filled
  function automatic void compare(input string phase, input int chain);
    int length = CHAIN_LENGTH[chain];
    int mismatches = 0;
    int unknowns = 0;
    int first = -1;
    for (int step = length; step < received[chain].size(); step++) begin
      if ($isunknown(received[chain][step])) begin
        unknowns++;
      end
      if (received[chain][step] !== sent[chain][step - length]) begin
        mismatches++;
        if (first < 0) begin
          first = step;
        end
      end
    end
    if (unknowns > 0) begin
      report($sformatf("%s: scan_out[%0d] is X at %0d of %0d steps after the chain is filled", phase, chain,
        unknowns, received[chain].size() - length));
    end
    if (mismatches > 0) begin
      report($sformatf("%s: scan_out[%0d] differs at %0d of %0d steps, first at step %0d", phase, chain,
        mismatches, received[chain].size() - length, first));
    end
  endfunction

  // The delay at which scan_out repeats scan_in, or -1
  function automatic int measured_length(input int chain);
    for (int delay = 1; delay <= LONGEST_CHAIN + MARGIN; delay++) begin
      bit equal = 1'b1;
      for (int step = delay; step < received[chain].size() && equal; step++) begin
        equal = received[chain][step] === sent[chain][step - delay];
      end
      if (equal) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // SEQUENCE
  initial begin
    int acq_longest;
    int disp_longest;
    int measured [CHAIN_COUNT];
    string lengths;
    int flop_count;

    $timeformat(-6, 1, " us", 0);
    acq_longest = 0;
    disp_longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_ON_DISP[chain]) begin
        disp_longest = CHAIN_LENGTH[chain] > disp_longest ? CHAIN_LENGTH[chain] : disp_longest;
      end else begin
        acq_longest = CHAIN_LENGTH[chain] > acq_longest ? CHAIN_LENGTH[chain] : acq_longest;
      end
    end

    // Random bits through all chains at once
    fork
      shift(1'b0, 2 * LONGEST_CHAIN + MARGIN, 1'b0, 32'h1f35_a3c9);
      shift(1'b1, 2 * LONGEST_CHAIN + MARGIN, 1'b0, 32'h7e21_04d5);
    join
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      compare("random", chain);
      measured[chain] = measured_length(chain);
      if (measured[chain] < 0) begin
        report($sformatf("chain %0d measures no length up to %0d, the list gives %0d", chain, LONGEST_CHAIN + MARGIN,
          CHAIN_LENGTH[chain]));
      end else if (measured[chain] != CHAIN_LENGTH[chain]) begin
        report($sformatf("chain %0d measures %0d flops, the list gives %0d", chain, measured[chain],
          CHAIN_LENGTH[chain]));
      end
    end

    // Flush of 0011 through each clock's chains with the other clock stopped, so that a flop on the wrong clock
    // holds its bit
    disp_running = 1'b0;
    shift(1'b0, 2 * acq_longest + MARGIN, 1'b1, 0);
    disp_running = 1'b1;
    acq_running = 1'b0;
    shift(1'b1, 2 * disp_longest + MARGIN, 1'b1, 0);
    acq_running = 1'b1;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      compare("flush", chain);
    end

    lengths = "";
    flop_count = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      lengths = {lengths, measured[chain] < 0 ? " none" : $sformatf(" %0d", measured[chain])};
      flop_count += CHAIN_LENGTH[chain];
    end
    if (errors > 0) begin
      $display("SCAN FAIL: %0d errors, lengths%s", errors, lengths);
      $fatal(1);
    end
    $display("SCAN PASS: %0d chains, lengths%s, %0d flops, %0t simulated", CHAIN_COUNT, lengths, flop_count,
      $realtime);
    $finish;
  end

endmodule
