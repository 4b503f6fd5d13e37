// Digital-phosphor rasterizer of one acquisition channel.
module rast #(
  parameter int COALESCER_DEPTH = 6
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

endmodule
