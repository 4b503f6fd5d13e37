// Asynchronous FIFO from the readout hub to the display output stage.
module rast_cdc_fifo (
  input  logic        clk_acq,
  input  logic        rst_acq_n,
  input  logic        clk_disp,
  input  logic        rst_disp_n,
  input  logic        scan_en,

  // WRITE SIDE
  input  logic        write_clear,
  input  logic        write_valid,
  input  logic [63:0] write_data,
  input  logic        write_reply,
  input  logic        write_last,
  output logic [4:0]  write_used,

  // READ SIDE
  input  logic        acq_running,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_reply,
  output logic        out_last
);

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] value);
    logic [4:0] result;
    result[4] = value[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index+1] ^ value[bit_index];
    end
    return result;
  endfunction

  // WRITE POINTER
  logic [4:0] write_pointer;
  logic [4:0] write_gray;
  logic [4:0] write_pointer_next;

  assign write_pointer_next = write_pointer + 5'd1;

  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      write_pointer <= 5'd0;
      write_gray    <= 5'd0;
    end else if (write_clear) begin
      write_pointer <= 5'd0;
      write_gray    <= 5'd0;
    end else if (write_valid) begin
      write_pointer <= write_pointer_next;
      write_gray    <= to_gray(write_pointer_next);
    end
  end

  // ROWS
  logic [15:0][65:0] row;

  for (genvar index = 0; index < 16; index++) begin : g_row
    logic        row_clk;
    logic [65:0] row_data;

    rast_clock_gate u_row_gate (
      .clk       (clk_acq),
      .enable    (write_valid & (write_pointer[3:0] == 4'(index))),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_data <= {write_reply, write_last, write_data};
    end

    assign row[index] = row_data;
  end

  // RELEASE POINTER INTO CLK_ACQ
  logic [4:0] release_gray;
  logic [4:0] release_gray_synced;
  logic [4:0] release_gray_seen;

  rast_sync #(
    .WIDTH (5)
  ) u_release_sync (
    .clk      (clk_acq),
    .rst_n    (rst_acq_n),
    .data_in  (release_gray),
    .data_out (release_gray_synced)
  );

  // One more stage, so that a pointer cleared by the display reset arrives after the request
  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      release_gray_seen <= 5'd0;
    end else begin
      release_gray_seen <= release_gray_synced;
    end
  end

  assign write_used = write_pointer - from_gray(release_gray_seen);

  // WRITE POINTER INTO CLK_DISP
  logic [4:0] write_gray_synced;
  logic [4:0] write_gray_seen;

  rast_sync #(
    .WIDTH (5)
  ) u_write_sync (
    .clk      (clk_disp),
    .rst_n    (rst_disp_n),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  // One more stage, so that a pointer cleared by the acquisition reset arrives after the request
  always_ff @(posedge clk_disp or negedge rst_disp_n) begin
    if (!rst_disp_n) begin
      write_gray_seen <= 5'd0;
    end else if (!acq_running) begin
      write_gray_seen <= 5'd0;
    end else begin
      write_gray_seen <= write_gray_synced;
    end
  end

  // READ CONTROL
  logic [4:0] read_pointer;
  logic [4:0] release_pointer;
  logic       cut_pending;
  logic       frame_open;
  logic       pointer_hold;
  logic       empty;
  logic       stage_free;
  logic       pop;
  logic       marker_load;
  logic       transfer;
  logic       out_marker;

  assign pointer_hold = !acq_running | cut_pending;
  assign empty        = (to_gray(read_pointer) == write_gray_seen);
  assign stage_free   = !out_valid | out_ready;
  assign pop          = !pointer_hold & !empty & stage_free;
  assign marker_load  = cut_pending & !out_valid & frame_open;
  assign transfer     = out_valid & out_ready;
  assign out_marker   = out_reply & out_last;

  // An acquisition reset stops pops and waits until the offered beat is taken
  always_ff @(posedge clk_disp or negedge rst_disp_n) begin
    if (!rst_disp_n) begin
      cut_pending <= 1'b1;
    end else begin
      cut_pending <= !acq_running | (cut_pending & out_valid);
    end
  end

  // Frame open from its first raster word out until its last
  always_ff @(posedge clk_disp or negedge rst_disp_n) begin
    if (!rst_disp_n) begin
      frame_open <= 1'b0;
    end else if (marker_load) begin
      frame_open <= 1'b0;
    end else if (transfer & !out_reply) begin
      frame_open <= !out_last;
    end
  end

  // A row is released when its beat leaves the block
  always_ff @(posedge clk_disp or negedge rst_disp_n) begin
    if (!rst_disp_n) begin
      read_pointer    <= 5'd0;
      release_pointer <= 5'd0;
      release_gray    <= 5'd0;
    end else if (pointer_hold) begin
      read_pointer    <= 5'd0;
      release_pointer <= 5'd0;
      release_gray    <= 5'd0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 5'd1;
      end
      if (transfer & !out_marker) begin
        release_pointer <= release_pointer + 5'd1;
        release_gray    <= to_gray(release_pointer + 5'd1);
      end
    end
  end

  // OUTPUT STAGE
  always_ff @(posedge clk_disp or negedge rst_disp_n) begin
    if (!rst_disp_n) begin
      out_valid <= 1'b0;
      out_reply <= 1'b0;
      out_last  <= 1'b0;
      out_data  <= 64'd0;
    end else if (pop) begin
      out_valid <= 1'b1;
      {out_reply, out_last, out_data} <= row[read_pointer[3:0]];
    end else if (marker_load) begin
      out_valid <= 1'b1;
      out_reply <= 1'b1;
      out_last  <= 1'b1;
      out_data  <= 64'd0;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

endmodule
