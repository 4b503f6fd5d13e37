// Reset synchronizer: asserts at once, releases two clock edges after the input rises.
module rast_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n,
  output logic running    // released state, for the other domain's request synchronizer
);

  logic stage;
  logic released;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage    <= 1'b0;
      released <= 1'b0;
    end else begin
      stage    <= 1'b1;
      released <= stage;
    end
  end

  // Test mode hands the reset straight to the tester. The selection is one cell, since a selection built of
  // gates in front of asynchronous clears can pulse.
  rast_test_mux u_bypass (
    .test_mode        (scan_mode),
    .functional_value (released),
    .test_value       (rst_in_n),
    .value            (rst_out_n)
  );

  assign running = released;

endmodule
