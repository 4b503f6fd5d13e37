// Sweep sequencer, FIFO room reservation, read-return tree and reply insertion.
module rast_readout (
  input  logic             clk,
  input  logic             rst_n,

  // DISPLAY RESET REQUEST
  input  logic             display_running,

  // INGEST
  input  logic             sweep_start,
  input  logic             reply_valid,
  output logic             reply_ready,
  input  logic [63:0]      reply_data,
  output logic             readout_running,
  output logic             sweep_active,
  output logic             sweep_aborted,
  output logic             fifo_flushed,

  // BANK PORTS
  output logic [7:0]       clear_request,
  output logic [9:0]       clear_addr,
  input  logic [7:0]       clear_grant,
  input  logic [7:0][63:0] clear_data,

  // FIFO WRITE SIDE
  output logic             fifo_write,
  output logic [63:0]      fifo_write_data,
  output logic             fifo_write_reply,
  output logic             fifo_write_last,
  output logic             fifo_clear,
  input  logic [4:0]       fifo_used
);

  localparam int FIFO_DEPTH = 16;

  typedef enum logic [1:0] {
    STATE_HOLD,
    STATE_RUN,
    STATE_DRAIN
  } state_t;

  // FLUSH SEQUENCE
  state_t state;
  logic   running;
  logic   drain_begin;
  logic   in_flight_empty;
  logic   request_pending;

  assign running         = (state == STATE_RUN);
  assign drain_begin     = running & !display_running;
  assign readout_running = running & display_running;
  assign fifo_clear      = (state == STATE_HOLD);

  // The FIFO write side is cleared only after every issued read has come back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_HOLD;
    end else begin
      case (state)
        STATE_RUN: begin
          if (!display_running) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (in_flight_empty & !request_pending) begin
            state <= STATE_HOLD;
          end
        end
        default: begin
          if (display_running) begin
            state <= STATE_RUN;
          end
        end
      endcase
    end
  end

  // RESERVATION
  logic [4:0] in_flight;
  logic [5:0] reserved;
  logic       room;
  logic       granted;
  logic       request_free;
  logic       reply_accept;
  logic [2:0] reply_slot_early;
  logic       reply_slot;
  logic       hub_valid;

  assign request_pending = |clear_request;
  assign granted         = |(clear_request & clear_grant);
  assign request_free    = !request_pending | granted;
  assign in_flight_empty = (in_flight == 5'd0);
  assign reserved        = 6'(in_flight) + 6'(request_pending) + 6'(fifo_used);
  assign room            = (reserved < 6'(FIFO_DEPTH));

  // Words issued or replies taken count until they are written into the FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 5'd0;
    end else begin
      in_flight <= in_flight + 5'(granted) + 5'(reply_accept) - 5'(hub_valid);
    end
  end

  // REPLY SLOT
  logic [63:0] reply_word;

  assign reply_ready  = readout_running & !request_pending & !(|reply_slot_early) & room;
  assign reply_accept = reply_valid & reply_ready;

  // A reply reaches the hub in the cycle a read issued with it would
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_slot_early <= 3'd0;
      reply_slot       <= 1'b0;
    end else begin
      reply_slot_early <= {reply_slot_early[1:0], reply_accept};
      reply_slot       <= reply_slot_early[2];
    end
  end

  always_ff @(posedge clk) begin
    if (reply_accept) begin
      reply_word <= reply_data;
    end
  end

  // SWEEP SEQUENCER
  logic        sweep_issuing;
  logic [12:0] sweep_index;
  logic        load_request;
  logic        request_last;
  logic        hub_last;

  assign load_request = readout_running & sweep_issuing & request_free & room & !reply_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active  <= 1'b0;
      sweep_issuing <= 1'b0;
      sweep_index   <= 13'd0;
      sweep_aborted <= 1'b0;
      fifo_flushed  <= 1'b0;
    end else begin
      sweep_aborted <= drain_begin & sweep_active;
      fifo_flushed  <= drain_begin & (!in_flight_empty | granted | (fifo_used != 5'd0));
      if (drain_begin) begin
        sweep_active  <= 1'b0;
        sweep_issuing <= 1'b0;
      end else if (sweep_start & !sweep_active) begin
        sweep_active  <= 1'b1;
        sweep_issuing <= 1'b1;
        sweep_index   <= 13'd0;
      end else begin
        if (hub_valid & hub_last) begin
          sweep_active <= 1'b0;
        end
        if (load_request) begin
          sweep_index <= sweep_index + 13'd1;
          if (&sweep_index) begin
            sweep_issuing <= 1'b0;
          end
        end
      end
    end
  end

  // REQUEST REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_request <= 8'd0;
      clear_addr    <= 10'd0;
      request_last  <= 1'b0;
    end else if (!readout_running) begin
      clear_request <= 8'd0;
    end else if (request_free) begin
      clear_request <= load_request ? (8'd1 << sweep_index[2:0]) : 8'd0;
      if (load_request) begin
        clear_addr   <= {sweep_index[12:4], sweep_index[3]};
        request_last <= &sweep_index;
      end
    end
  end

  // RETURN TAGS
  logic [1:0][7:0] returning;
  logic [3:0]      last_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returning  <= '0;
      last_stage <= 4'd0;
    end else begin
      returning[0] <= clear_request & clear_grant;
      returning[1] <= returning[0];
      last_stage   <= {last_stage[2:0], granted & request_last};
    end
  end

  // RETURN TREE
  logic [3:0]       pair_valid;
  logic [3:0][63:0] pair_data;
  logic [1:0]       channel_valid;
  logic [1:0][63:0] channel_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid    <= 4'd0;
      channel_valid <= 2'd0;
    end else begin
      for (int pair = 0; pair < 4; pair++) begin
        pair_valid[pair] <= returning[1][2*pair] | returning[1][2*pair+1];
      end
      for (int channel = 0; channel < 2; channel++) begin
        channel_valid[channel] <= pair_valid[2*channel] | pair_valid[2*channel+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      if (returning[1][2*pair] | returning[1][2*pair+1]) begin
        pair_data[pair] <= returning[1][2*pair] ? clear_data[2*pair] : clear_data[2*pair+1];
      end
    end
    for (int channel = 0; channel < 2; channel++) begin
      if (pair_valid[2*channel] | pair_valid[2*channel+1]) begin
        channel_data[channel] <= pair_valid[2*channel] ? pair_data[2*channel] : pair_data[2*channel+1];
      end
    end
  end

  // HUB
  logic hub_reply;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hub_valid <= 1'b0;
      hub_reply <= 1'b0;
      hub_last  <= 1'b0;
    end else begin
      hub_valid <= reply_slot | (|channel_valid);
      hub_reply <= reply_slot;
      hub_last  <= last_stage[3];
    end
  end

  always_ff @(posedge clk) begin
    if (reply_slot | (|channel_valid)) begin
      fifo_write_data <= reply_slot ? reply_word : (channel_valid[0] ? channel_data[0] : channel_data[1]);
    end
  end

  // Words that come back after a display reset are dropped here
  assign fifo_write       = hub_valid & running;
  assign fifo_write_reply = hub_reply;
  assign fifo_write_last  = hub_last;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(reply_slot & (|channel_valid)))
        else $error("reply met a raster word at the hub");
      assert ((clear_request & (clear_request - 8'd1)) == 8'd0)
        else $error("more than one bank request");
      assert (!display_running | (6'(in_flight) + 6'(fifo_used) <= 6'(FIFO_DEPTH)))
        else $error("FIFO reservation exceeded");
    end
  end

endmodule
