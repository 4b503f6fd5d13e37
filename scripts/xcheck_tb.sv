`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime ACQ_HALF_PERIOD = 5ns;
  localparam realtime DISP_HALF_PERIOD = 6.6665ns;
  localparam realtime RESET_LENGTH = 320ns;
  localparam realtime CHECK_FROM = 100ns;
  localparam realtime RUN_LIMIT = 100us;
  localparam int CLEAR_LIMIT = 1200;
  localparam int REPLY_LIMIT = 200;
  localparam logic [7:0] REG_READ = 8'h02;
  localparam logic [7:0] REVISION_ADDR = 8'h02;
  localparam int ERROR_LIMIT = 10;

  logic [31:0] revision = 32'h0000_00a0;  // +revision=b0 for revision B

  logic        clk_acq = 1'b0;
  logic        clk_disp = 1'b0;
  logic        rst_acq_n;
  logic        rst_disp_n;
  logic        rec_valid = 1'b0;
  logic        rec_header = 1'b0;
  logic [63:0] rec_data = '0;
  logic        out_ready = 1'b1;
  wire         rec_ready;
  wire         out_valid;
  wire  [63:0] out_data;
  wire         out_reply;
  wire         out_last;
  wire  [7:0]  scan_out;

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
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // CLOCKS
  always #(ACQ_HALF_PERIOD) clk_acq = ~clk_acq;
  always #(DISP_HALF_PERIOD) clk_disp = ~clk_disp;

  // UNKNOWN OUTPUTS
  // Checked at every change from 100 ns into the first reset on
  bit checking = 1'b0;
  int errors = 0;
  int changes = 0;

  function automatic void report(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("XCHECK-ERROR: %t %s", $realtime, message);
    end
  endfunction

  always @(checking, rec_ready, out_valid, out_reply, out_last, out_data) begin
    if (checking) begin
      changes++;
      if ($isunknown(rec_ready)) begin
        report("rec_ready is X");
      end
      if ($isunknown(out_valid)) begin
        report("out_valid is X");
      end
      if ($isunknown(out_reply)) begin
        report("out_reply is X");
      end
      if ($isunknown(out_last)) begin
        report("out_last is X");
      end
      if (out_valid !== 1'b0 && $isunknown(out_data)) begin
        report($sformatf("out_data is %h while out_valid is %b", out_data, out_valid));
      end
    end
  end

  // STIMULUS
  // Inputs change 1 ns after their clock's rising edge and are read at its falling edge
  task automatic wait_ready(input string phase);
    int cycles = 0;
    while (rec_ready !== 1'b1 && cycles < CLEAR_LIMIT) begin
      @(negedge clk_acq);
      cycles++;
    end
    if (rec_ready !== 1'b1) begin
      report($sformatf("%s: rec_ready is %b after %0d clk_acq cycles", phase, rec_ready, cycles));
    end
  endtask

  task automatic request_revision(input logic [7:0] tag);
    int cycles = 0;
    @(posedge clk_acq);
    #1ns;
    rec_valid = 1'b1;
    rec_header = 1'b1;
    rec_data = {REG_READ, 8'h00, REVISION_ADDR, tag, 32'd0};
    do begin
      @(negedge clk_acq);
      cycles++;
    end while (rec_ready !== 1'b1 && cycles < CLEAR_LIMIT);
    if (rec_ready !== 1'b1) begin
      report($sformatf("REG_READ %h not taken", tag));
    end
    @(posedge clk_acq);
    #1ns;
    rec_valid = 1'b0;
    rec_header = 1'b0;
    rec_data = '0;
  endtask

  // Takes beats until the reply with this tag, which must carry the revision
  task automatic expect_revision(input logic [7:0] tag);
    logic [63:0] expected = {tag, REVISION_ADDR, 16'd0, revision};
    for (int cycles = 0; cycles < REPLY_LIMIT; cycles++) begin
      @(negedge clk_disp);
      if (out_valid === 1'b1 && out_ready === 1'b1 && out_reply === 1'b1 && out_data[63:56] === tag) begin
        if (out_data !== expected || out_last !== 1'b0) begin
          report($sformatf("reply %h is %h, last %b", tag, out_data, out_last));
        end
        return;
      end
    end
    report($sformatf("no reply %h in %0d clk_disp cycles", tag, REPLY_LIMIT));
  endtask

  // Offers a reply and holds it at the output, so that the reset meets a beat in flight
  task automatic hold_reply(input logic [7:0] tag);
    int cycles = 0;
    @(posedge clk_disp);
    #1ns;
    out_ready = 1'b0;
    request_revision(tag);
    while (out_valid !== 1'b1 && cycles < REPLY_LIMIT) begin
      @(negedge clk_disp);
      cycles++;
    end
    if (out_valid !== 1'b1) begin
      report($sformatf("reply %h not offered", tag));
    end
  endtask

  // SEQUENCE
  // Both resets from the all-X start, one reply, then the reset under test with a reply held at the output, its
  // release, and one more reply
  initial begin
    string test;
    realtime start;
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test) || !(test inside {"both", "acq", "disp"})) begin
      $fatal(1, "XCHECK FAIL: +test=both, acq or disp");
    end
    void'($value$plusargs("revision=%h", revision));

    rst_acq_n = 1'b0;
    rst_disp_n = 1'b0;
    #(CHECK_FROM);
    checking = 1'b1;
    #(RESET_LENGTH - CHECK_FROM);
    rst_acq_n = 1'b1;
    rst_disp_n = 1'b1;
    wait_ready("first release");
    request_revision(8'h11);
    expect_revision(8'h11);

    hold_reply(8'h22);
    start = $realtime;
    rst_acq_n = test == "disp";
    rst_disp_n = test == "acq";
    #(RESET_LENGTH);
    rst_acq_n = 1'b1;
    rst_disp_n = 1'b1;
    @(posedge clk_disp);
    #1ns;
    out_ready = 1'b1;
    wait_ready("second release");
    request_revision(8'h33);
    expect_revision(8'h33);
    repeat (20) @(posedge clk_disp);

    if (errors > 0) begin
      $display("XCHECK FAIL: test %s, %0d errors", test, errors);
      $fatal(1);
    end
    $display("XCHECK PASS: test %s, outputs known at %0d changes from %0t to %0t, reset under test at %0t",
      test, changes, CHECK_FROM, $realtime, start);
    $finish;
  end

  initial begin
    #(RUN_LIMIT);
    $display("XCHECK FAIL: no end by %0t", $realtime);
    $fatal(1);
  end

endmodule
