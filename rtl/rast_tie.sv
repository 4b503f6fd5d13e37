// Constant driven by tie cells, so that a metal-only stepping can change it.
module rast_tie #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  output logic [WIDTH-1:0] value
);

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    if (VALUE[bit_index]) begin : g_high
      sg13g2_tiehi u_cell (
        .L_HI (value[bit_index])
      );
    end else begin : g_low
      sg13g2_tielo u_cell (
        .L_LO (value[bit_index])
      );
    end
  end

endmodule
