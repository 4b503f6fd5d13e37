// Column boundaries and the masked row minimum and maximum of every column.
module rast_decimator (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // BEATS FROM INGEST
  input  logic            beat_valid,
  output logic            beat_ready,
  input  logic            beat_start,
  input  logic [7:0][6:0] beat_rows,
  input  logic [8:0]      beat_column,
  input  logic [15:0]     ratio,

  // PIPELINE HOLD
  input  logic            hold,
  output logic            busy,

  // CLOSED COLUMNS
  output logic            column_valid,
  output logic [8:0]      column_number,
  output logic [6:0]      column_min,
  output logic [6:0]      column_max,
  output logic [6:0]      column_last,
  output logic            column_first
);

  localparam logic [6:0] ROW_LOW  = 7'd0;
  localparam logic [6:0] ROW_HIGH = 7'd127;

  function automatic logic [6:0] row_min(input logic [6:0] a, input logic [6:0] b);
    return (a < b) ? a : b;
  endfunction

  function automatic logic [6:0] row_max(input logic [6:0] a, input logic [6:0] b);
    return (a > b) ? a : b;
  endfunction

  logic advance;
  logic take;
  logic pipe_enable;
  logic pipe_clk;
  logic sample_valid;
  logic tree_valid;

  assign advance     = !hold;
  assign beat_ready  = advance;
  assign take        = beat_valid & advance;
  assign pipe_enable = advance & (beat_valid | sample_valid | tree_valid);

  // Data registers of all three stages stop on the front hold
  rast_clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (pipe_enable),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  // SAMPLE COUNTER
  logic [15:0] remaining;
  logic [15:0] ratio_less_8;
  logic        closes;

  assign closes = (remaining[15:4] == 12'd0) & (remaining[3:0] <= 4'd8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining    <= 16'd16;
      ratio_less_8 <= 16'd8;
    end else if (take) begin
      if (beat_start) begin
        remaining    <= ratio;
        ratio_less_8 <= ratio - 16'd8;
      end else if (closes) begin
        remaining <= ratio_less_8 + remaining;
      end else begin
        remaining <= remaining - 16'd8;
      end
    end
  end

  // SAMPLE STAGE
  logic            sample_start;
  logic            sample_close;
  logic [3:0]      sample_prefix;
  logic [8:0]      sample_column;
  logic [7:0][6:0] sample_rows;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else if (advance) begin
      sample_valid <= beat_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (beat_valid) begin
      sample_start  <= beat_start;
      sample_close  <= !beat_start & closes;
      sample_prefix <= closes ? remaining[3:0] : 4'd8;
      sample_column <= beat_column;
      sample_rows   <= beat_rows;
    end
  end

  // PREFIX AND SUFFIX MASKS
  logic [7:0]      prefix_mask;
  logic [7:0]      suffix_mask;
  logic [7:0][6:0] prefix_low;
  logic [7:0][6:0] prefix_high;
  logic [7:0][6:0] suffix_low;
  logic [7:0][6:0] suffix_high;
  logic [6:0]      last_row;

  for (genvar sample = 0; sample < 8; sample++) begin : g_mask
    assign prefix_mask[sample] = (4'(sample) < sample_prefix);
    assign suffix_mask[sample] = sample_close & !prefix_mask[sample];
    assign prefix_low[sample]  = prefix_mask[sample] ? sample_rows[sample] : ROW_HIGH;
    assign prefix_high[sample] = prefix_mask[sample] ? sample_rows[sample] : ROW_LOW;
    assign suffix_low[sample]  = suffix_mask[sample] ? sample_rows[sample] : ROW_HIGH;
    assign suffix_high[sample] = suffix_mask[sample] ? sample_rows[sample] : ROW_LOW;
  end

  assign last_row = sample_rows[3'(sample_prefix - 4'd1)];

  // FIRST TREE LEVELS
  logic [1:0][6:0] half_prefix_min;
  logic [1:0][6:0] half_prefix_max;
  logic [1:0][6:0] half_suffix_min;
  logic [1:0][6:0] half_suffix_max;

  for (genvar half = 0; half < 2; half++) begin : g_half
    assign half_prefix_min[half] = row_min(row_min(prefix_low[4*half],   prefix_low[4*half+1]),
                                           row_min(prefix_low[4*half+2], prefix_low[4*half+3]));
    assign half_prefix_max[half] = row_max(row_max(prefix_high[4*half],   prefix_high[4*half+1]),
                                           row_max(prefix_high[4*half+2], prefix_high[4*half+3]));
    assign half_suffix_min[half] = row_min(row_min(suffix_low[4*half],   suffix_low[4*half+1]),
                                           row_min(suffix_low[4*half+2], suffix_low[4*half+3]));
    assign half_suffix_max[half] = row_max(row_max(suffix_high[4*half],   suffix_high[4*half+1]),
                                           row_max(suffix_high[4*half+2], suffix_high[4*half+3]));
  end

  // TREE STAGE
  logic            tree_start;
  logic            tree_close;
  logic [8:0]      tree_column;
  logic [1:0][6:0] tree_prefix_min;
  logic [1:0][6:0] tree_prefix_max;
  logic [1:0][6:0] tree_suffix_min;
  logic [1:0][6:0] tree_suffix_max;
  logic [6:0]      tree_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_valid <= 1'b0;
    end else if (advance) begin
      tree_valid <= sample_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (sample_valid) begin
      tree_start      <= sample_start;
      tree_close      <= sample_close;
      tree_column     <= sample_column;
      tree_prefix_min <= half_prefix_min;
      tree_prefix_max <= half_prefix_max;
      tree_suffix_min <= half_suffix_min;
      tree_suffix_max <= half_suffix_max;
      tree_last       <= last_row;
    end
  end

  // LAST TREE LEVEL AND COLUMN MERGE
  logic [6:0] prefix_min;
  logic [6:0] prefix_max;
  logic [6:0] suffix_min;
  logic [6:0] suffix_max;
  logic [6:0] running_min;
  logic [6:0] running_max;
  logic [6:0] merged_min;
  logic [6:0] merged_max;
  logic [8:0] column;
  logic       first_pending;

  assign prefix_min = row_min(tree_prefix_min[0], tree_prefix_min[1]);
  assign prefix_max = row_max(tree_prefix_max[0], tree_prefix_max[1]);
  assign suffix_min = row_min(tree_suffix_min[0], tree_suffix_min[1]);
  assign suffix_max = row_max(tree_suffix_max[0], tree_suffix_max[1]);
  assign merged_min = row_min(running_min, prefix_min);
  assign merged_max = row_max(running_max, prefix_max);

  // COLUMN STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_min   <= ROW_HIGH;
      running_max   <= ROW_LOW;
      column        <= 9'd0;
      first_pending <= 1'b1;
      column_valid  <= 1'b0;
    end else if (advance) begin
      column_valid <= tree_valid & tree_close;
      if (tree_valid & tree_start) begin
        running_min   <= ROW_HIGH;
        running_max   <= ROW_LOW;
        column        <= tree_column;
        first_pending <= 1'b1;
      end else if (tree_valid & tree_close) begin
        running_min   <= suffix_min;
        running_max   <= suffix_max;
        column        <= column + 9'd1;
        first_pending <= 1'b0;
      end else if (tree_valid) begin
        running_min <= merged_min;
        running_max <= merged_max;
      end
    end
  end

  // CLOSED COLUMN OUTPUT
  always_ff @(posedge pipe_clk) begin
    if (tree_valid & tree_close) begin
      column_number <= column;
      column_min    <= merged_min;
      column_max    <= merged_max;
      column_last   <= tree_last;
      column_first  <= first_pending;
    end
  end

  assign busy = sample_valid | tree_valid | column_valid;

endmodule
