`timescale 1ns/1ps

module port_vcd_tb;

  rast_tb bench ();

  // Only the design's ports go into the file, so that it holds the run's stimulus and replies and nothing else
  string vcd_file = "ports.vcd";

  initial begin
    void'($value$plusargs("vcd=%s", vcd_file));
    $dumpfile(vcd_file);
    $dumpvars(0, bench.dut.clk_acq, bench.dut.rst_acq_n, bench.dut.clk_disp, bench.dut.rst_disp_n,
              bench.dut.rec_valid, bench.dut.rec_ready, bench.dut.rec_header, bench.dut.rec_data,
              bench.dut.out_valid, bench.dut.out_ready, bench.dut.out_data, bench.dut.out_reply, bench.dut.out_last,
              bench.dut.scan_en, bench.dut.scan_mode, bench.dut.scan_in, bench.dut.scan_out);
  end

endmodule
