// Digital-phosphor rasterizer of one acquisition channel.
module rast #(
  parameter int COALESCER_DEPTH = 7
) (
  // ACQUISITION CLOCK AND RESET
  input  logic        clk_acq,
  input  logic        rst_acq_n,

  // DISPLAY CLOCK AND RESET
  input  logic        clk_disp,
  input  logic        rst_disp_n,

  // RECORD INPUT
  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic        rec_header,
  input  logic [63:0] rec_data,

  // READOUT
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_reply,
  output logic        out_last,

  // SCAN
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESET SYNCHRONIZERS
  logic rst_acq_sync_n;
  logic rst_disp_sync_n;
  logic acq_released;
  logic disp_released;

  rast_reset_sync u_acq_reset (
    .clk       (clk_acq),
    .rst_in_n  (rst_acq_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_acq_sync_n),
    .running   (acq_released)
  );

  rast_reset_sync u_disp_reset (
    .clk       (clk_disp),
    .rst_in_n  (rst_disp_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_disp_sync_n),
    .running   (disp_released)
  );

  // RESET REQUESTS ACROSS THE DOMAINS
  // Each request is taken straight from the other domain's reset register, not from its test-mode selection
  logic display_running;
  logic acq_running;

  rast_sync u_display_request (
    .clk      (clk_acq),
    .rst_n    (rst_acq_sync_n),
    .data_in  (disp_released),
    .data_out (display_running)
  );

  rast_sync u_acq_request (
    .clk      (clk_disp),
    .rst_n    (rst_disp_sync_n),
    .data_in  (acq_released),
    .data_out (acq_running)
  );

  // TIE CELLS
  logic [7:0] revision;
  logic       saturated;

  rast_tie #(
    .WIDTH (8),
    .VALUE (8'hA0)
  ) u_revision (
    .value (revision)
  );

  rast_tie #(
    .WIDTH (1),
    .VALUE (1'b0)
  ) u_saturated (
    .value (saturated)
  );

  // FRONT END
  logic            beat_valid;
  logic            beat_ready;
  logic            beat_start;
  logic [7:0][6:0] beat_rows;
  logic [8:0]      beat_column;
  logic [15:0]     ratio;
  logic            front_hold;
  logic            decimator_busy;
  logic            column_valid;
  logic [8:0]      column_number;
  logic [6:0]      column_min;
  logic [6:0]      column_max;
  logic [6:0]      column_last;
  logic            column_first;
  logic            span_valid;
  logic            span_ready;
  logic [8:0]      span_column;
  logic [6:0]      span_lo;
  logic [6:0]      span_hi;
  logic            front_idle;

  // READOUT SIGNALS
  logic            sweep_start;
  logic            reply_valid;
  logic            reply_ready;
  logic [63:0]     reply_data;
  logic            readout_running;
  logic            sweep_active;
  logic            sweep_aborted;
  logic            fifo_flushed;

  // BANK SIGNALS
  logic [7:0]       word_valid;
  logic [7:0][9:0]  word_addr;
  logic [7:0][7:0]  word_mask;
  logic [7:0]       credit_return;
  logic [7:0][3:0]  credit_count;
  logic [7:0]       clear_request;
  logic [9:0]       clear_addr;
  logic [7:0]       clear_grant;
  logic [7:0][63:0] clear_data;
  logic [7:0]       init_done;

  assign front_idle = !decimator_busy & !span_valid;

  rast_ingest #(
    .COALESCER_DEPTH (COALESCER_DEPTH)
  ) u_ingest (
    .clk             (clk_acq),
    .rst_n           (rst_acq_sync_n),
    .scan_en         (scan_en),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_header      (rec_header),
    .rec_data        (rec_data),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_start      (beat_start),
    .beat_rows       (beat_rows),
    .beat_column     (beat_column),
    .ratio           (ratio),
    .front_idle      (front_idle),
    .credit_count    (credit_count),
    .init_done       (init_done),
    .sweep_start     (sweep_start),
    .reply_valid     (reply_valid),
    .reply_ready     (reply_ready),
    .reply_data      (reply_data),
    .readout_running (readout_running),
    .sweep_active    (sweep_active),
    .sweep_aborted   (sweep_aborted),
    .fifo_flushed    (fifo_flushed),
    .revision        (revision),
    .saturated       (saturated)
  );

  rast_decimator u_decimator (
    .clk           (clk_acq),
    .rst_n         (rst_acq_sync_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_start    (beat_start),
    .beat_rows     (beat_rows),
    .beat_column   (beat_column),
    .ratio         (ratio),
    .hold          (front_hold),
    .busy          (decimator_busy),
    .column_valid  (column_valid),
    .column_number (column_number),
    .column_min    (column_min),
    .column_max    (column_max),
    .column_last   (column_last),
    .column_first  (column_first)
  );

  rast_vector_fill u_vector_fill (
    .clk           (clk_acq),
    .rst_n         (rst_acq_sync_n),
    .scan_en       (scan_en),
    .column_valid  (column_valid),
    .column_number (column_number),
    .column_min    (column_min),
    .column_max    (column_max),
    .column_last   (column_last),
    .column_first  (column_first),
    .hold          (front_hold),
    .span_valid    (span_valid),
    .span_ready    (span_ready),
    .span_column   (span_column),
    .span_lo       (span_lo),
    .span_hi       (span_hi)
  );

  // SPAN EXPANDER
  rast_span_expander #(
    .DEPTH (COALESCER_DEPTH)
  ) u_expander (
    .clk           (clk_acq),
    .rst_n         (rst_acq_sync_n),
    .scan_en       (scan_en),
    .span_valid    (span_valid),
    .span_ready    (span_ready),
    .span_column   (span_column),
    .span_lo       (span_lo),
    .span_hi       (span_hi),
    .word_valid    (word_valid),
    .word_addr     (word_addr),
    .word_mask     (word_mask),
    .credit_return (credit_return),
    .credit_count  (credit_count)
  );

  // BANKS
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    rast_bank #(
      .DEPTH (COALESCER_DEPTH)
    ) u_bank (
      .clk           (clk_acq),
      .rst_n         (rst_acq_sync_n),
      .scan_en       (scan_en),
      .word_valid    (word_valid[bank]),
      .word_addr     (word_addr[bank]),
      .word_mask     (word_mask[bank]),
      .credit_return (credit_return[bank]),
      .clear_request (clear_request[bank]),
      .clear_addr    (clear_addr),
      .clear_grant   (clear_grant[bank]),
      .clear_data    (clear_data[bank]),
      .init_done     (init_done[bank])
    );
  end

  // READOUT
  logic        fifo_write;
  logic [63:0] fifo_write_data;
  logic        fifo_write_reply;
  logic        fifo_write_last;
  logic        fifo_clear;
  logic [4:0]  fifo_used;

  rast_readout u_readout (
    .clk              (clk_acq),
    .rst_n            (rst_acq_sync_n),
    .display_running  (display_running),
    .sweep_start      (sweep_start),
    .reply_valid      (reply_valid),
    .reply_ready      (reply_ready),
    .reply_data       (reply_data),
    .readout_running  (readout_running),
    .sweep_active     (sweep_active),
    .sweep_aborted    (sweep_aborted),
    .fifo_flushed     (fifo_flushed),
    .clear_request    (clear_request),
    .clear_addr       (clear_addr),
    .clear_grant      (clear_grant),
    .clear_data       (clear_data),
    .fifo_write       (fifo_write),
    .fifo_write_data  (fifo_write_data),
    .fifo_write_reply (fifo_write_reply),
    .fifo_write_last  (fifo_write_last),
    .fifo_clear       (fifo_clear),
    .fifo_used        (fifo_used)
  );

  rast_cdc_fifo u_fifo (
    .clk_acq     (clk_acq),
    .rst_acq_n   (rst_acq_sync_n),
    .clk_disp    (clk_disp),
    .rst_disp_n  (rst_disp_sync_n),
    .scan_en     (scan_en),
    .write_clear (fifo_clear),
    .write_valid (fifo_write),
    .write_data  (fifo_write_data),
    .write_reply (fifo_write_reply),
    .write_last  (fifo_write_last),
    .write_used  (fifo_used),
    .acq_running (acq_running),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_reply   (out_reply),
    .out_last    (out_last)
  );

  // Chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule
