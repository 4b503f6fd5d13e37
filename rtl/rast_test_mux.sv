// Test-mode selection kept as one multiplexer cell, so that it cannot glitch.
module rast_test_mux (
  input  logic test_mode,
  input  logic functional_value,
  input  logic test_value,
  output logic value
);

  sg13g2_mux2_1 u_cell (
    .A0 (functional_value),
    .A1 (test_value),
    .S  (test_mode),
    .X  (value)
  );

endmodule
