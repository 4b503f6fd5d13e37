// Record input register, skid buffer, header decode, register file and the ready flop.
module rast_ingest #(
  parameter int COALESCER_DEPTH = 6
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // RECORD INPUT
  input  logic            rec_valid,
  output logic            rec_ready,
  input  logic            rec_header,
  input  logic [63:0]     rec_data,

  // BEATS TO THE DECIMATOR
  output logic            beat_valid,
  input  logic            beat_ready,
  output logic            beat_start,
  output logic [7:0][6:0] beat_rows,
  output logic [8:0]      beat_column,
  output logic [15:0]     ratio,
  input  logic            front_idle,

  // BANKS
  input  logic [7:0][3:0] credit_count,
  input  logic [7:0]      init_done,

  // READOUT
  output logic            sweep_start,
  output logic            reply_valid,
  input  logic            reply_ready,
  output logic [63:0]     reply_data,
  input  logic            readout_running,
  input  logic            sweep_active,
  input  logic            sweep_aborted,
  input  logic            fifo_flushed,

  // TIE CELLS
  input  logic [7:0]      revision,
  input  logic            saturated
);

  localparam logic [7:0] OPCODE_REG_WRITE    = 8'h01;
  localparam logic [7:0] OPCODE_REG_READ     = 8'h02;
  localparam logic [7:0] OPCODE_RECORD_START = 8'h03;
  localparam logic [7:0] OPCODE_SWEEP_START  = 8'h04;

  localparam logic [7:0] ADDRESS_RATIO    = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS   = 8'h01;
  localparam logic [7:0] ADDRESS_REVISION = 8'h02;

  localparam logic [15:0] RATIO_MIN = 16'd16;

  // INPUT REGISTER
  logic        input_valid;
  logic [64:0] input_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= rec_valid & rec_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (rec_valid & rec_ready) begin
      input_entry <= {rec_header, rec_data};
    end
  end

  // SKID BUFFER
  logic [1:0]       skid_count;
  logic [1:0]       skid_count_next;
  logic [1:0][64:0] skid_entry;
  logic             skid_push;
  logic             skid_pop;
  logic             head_valid;
  logic [64:0]      head_entry;
  logic             head_take;
  logic             head_free;

  assign head_free = !head_valid | head_take;
  assign skid_pop  = head_free & (skid_count != 2'd0);
  assign skid_push = input_valid & (!head_free | (skid_count != 2'd0));

  always_comb begin
    skid_count_next = skid_count;
    if (skid_push & !skid_pop) begin
      skid_count_next = skid_count + 2'd1;
    end else if (skid_pop & !skid_push) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop) begin
      skid_entry[0] <= (skid_count == 2'd2) ? skid_entry[1] : input_entry;
    end else if (skid_push & (skid_count == 2'd0)) begin
      skid_entry[0] <= input_entry;
    end
    if (skid_push & (skid_pop ? (skid_count == 2'd2) : (skid_count == 2'd1))) begin
      skid_entry[1] <= input_entry;
    end
  end

  // HEAD REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= (skid_count != 2'd0) | input_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_entry <= (skid_count != 2'd0) ? skid_entry[0] : input_entry;
    end
  end

  // HEADER DECODE
  logic        head_header;
  logic [63:0] head_data;
  logic [7:0]  opcode;
  logic        is_write;
  logic        is_read;
  logic        is_start;
  logic        is_sweep;
  logic        sweep_allowed;
  logic [7:0]  register_address;

  assign head_header      = head_entry[64];
  assign head_data        = head_entry[63:0];
  assign opcode           = head_data[63:56];
  assign register_address = head_data[47:40];
  assign is_write         = head_header & (opcode == OPCODE_REG_WRITE);
  assign is_read          = head_header & (opcode == OPCODE_REG_READ);
  assign is_start         = head_header & (opcode == OPCODE_RECORD_START);
  assign is_sweep         = head_header & (opcode == OPCODE_SWEEP_START);

  // Sweep start waits for hits already in the front end and coalescers
  logic [7:0] bank_drained;

  for (genvar bank = 0; bank < 8; bank++) begin : g_drained
    assign bank_drained[bank] = (credit_count[bank] == 4'(COALESCER_DEPTH));
  end

  assign sweep_allowed = readout_running & front_idle & (&bank_drained);

  always_comb begin
    if (!head_header | is_start) begin
      head_take = beat_ready;
    end else if (is_read) begin
      head_take = reply_ready;
    end else if (is_sweep) begin
      head_take = sweep_allowed;
    end else begin
      head_take = 1'b1;
    end
  end

  // BEATS TO THE DECIMATOR
  assign beat_valid  = head_valid & (!head_header | is_start);
  assign beat_start  = head_header;
  assign beat_column = head_data[8:0];

  for (genvar sample = 0; sample < 8; sample++) begin : g_rows
    assign beat_rows[sample] = head_data[8*sample+7 -: 7];
  end

  assign sweep_start = head_valid & is_sweep & sweep_allowed;

  // RATIO REGISTER
  logic ratio_write;
  logic ratio_clk;

  assign ratio_write = head_valid & is_write & (register_address == ADDRESS_RATIO);

  // The gate stays open in reset, so the reset value is also taken on a clock edge and does not rest on the
  // reset's falling edge alone
  rast_clock_gate u_ratio_gate (
    .clk       (clk),
    .enable    (ratio_write | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (ratio_clk)
  );

  always_ff @(posedge ratio_clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio <= RATIO_MIN;
    end else begin
      ratio <= (head_data[15:0] < RATIO_MIN) ? RATIO_MIN : head_data[15:0];
    end
  end

  // STATUS BITS
  logic        status_read;
  logic        aborted_sticky;
  logic        flushed_sticky;
  logic [31:0] status_value;

  assign status_read = reply_valid & reply_ready & (register_address == ADDRESS_STATUS);

  // A bit set in the cycle of the read is reported and kept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aborted_sticky <= 1'b0;
      flushed_sticky <= 1'b0;
    end else begin
      aborted_sticky <= sweep_aborted | (aborted_sticky & !status_read);
      flushed_sticky <= fifo_flushed | (flushed_sticky & !status_read);
    end
  end

  assign status_value = {23'd0, saturated, 5'd0, flushed_sticky | fifo_flushed,
                         aborted_sticky | sweep_aborted, sweep_active};

  // REPLY
  logic [31:0] read_value;

  always_comb begin
    case (register_address)
      ADDRESS_RATIO:    read_value = {16'd0, ratio};
      ADDRESS_STATUS:   read_value = status_value;
      ADDRESS_REVISION: read_value = {24'd0, revision};
      default:          read_value = 32'd0;
    endcase
  end

  assign reply_valid = head_valid & is_read;
  assign reply_data  = {head_data[39:32], register_address, 16'd0, read_value};

  // STALL
  logic [7:0] credit_empty;
  logic       raster_cleared;
  logic       front_holding;
  logic       command_waiting;
  logic       stall;

  for (genvar bank = 0; bank < 8; bank++) begin : g_credit_empty
    assign credit_empty[bank] = (credit_count[bank] == 4'd0);
  end

  assign raster_cleared  = &init_done;
  assign front_holding   = (beat_valid & !beat_ready) | (skid_count_next != 2'd0);
  assign command_waiting = head_valid & (is_read | is_sweep) & !head_take;
  assign stall           = (|credit_empty) | front_holding | !raster_cleared | command_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_ready <= 1'b0;
    end else begin
      rec_ready <= !stall;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(skid_push & !skid_pop & (skid_count == 2'd2)))
        else $error("skid buffer overflow");
    end
  end

endmodule
