-DFUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
rtl/rast_tie.sv
rtl/rast_sync.sv
rtl/rast_test_mux.sv
rtl/rast_reset_sync.sv
rtl/rast_clock_gate.sv
rtl/rast_sram.sv
rtl/rast_ingest.sv
rtl/rast_decimator.sv
rtl/rast_vector_fill.sv
rtl/rast_span_expander.sv
rtl/rast_coalescer.sv
rtl/rast_bank.sv
rtl/rast_readout.sv
rtl/rast_cdc_fifo.sv
rtl/rast.sv
model/rast_model.sv
tb/rast_tb.sv
