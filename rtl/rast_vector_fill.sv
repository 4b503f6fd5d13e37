// Widens each closed column's span to the last row of the column before it.
module rast_vector_fill (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // CLOSED COLUMNS
  input  logic       column_valid,
  input  logic [8:0] column_number,
  input  logic [6:0] column_min,
  input  logic [6:0] column_max,
  input  logic [6:0] column_last,
  input  logic       column_first,

  // PIPELINE HOLD
  output logic       hold,

  // SPANS
  output logic       span_valid,
  input  logic       span_ready,
  output logic [8:0] span_column,
  output logic [6:0] span_lo,
  output logic [6:0] span_hi
);

  logic       load;
  logic       span_clk;
  logic [6:0] previous_last;
  logic [6:0] joined_lo;
  logic [6:0] joined_hi;

  assign hold = span_valid & !span_ready;
  assign load = column_valid & !hold;

  // Open in reset, as the reset value must not rest on the reset's falling edge alone
  rast_clock_gate u_span_gate (
    .clk       (clk),
    .enable    (load | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (span_clk)
  );

  // JOIN
  assign joined_lo = (column_first | (column_min < previous_last)) ? column_min : previous_last;
  assign joined_hi = (column_first | (column_max > previous_last)) ? column_max : previous_last;

  // SPAN REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_valid <= 1'b0;
    end else if (!hold) begin
      span_valid <= column_valid;
    end
  end

  always_ff @(posedge span_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_last <= 7'd0;
    end else begin
      previous_last <= column_last;
    end
  end

  always_ff @(posedge span_clk) begin
    span_column <= column_number;
    span_lo     <= joined_lo;
    span_hi     <= joined_hi;
  end

endmodule
