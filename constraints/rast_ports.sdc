# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set acq [at_mean_arrival clk_acq]
set disp [at_mean_arrival clk_disp]

# CLK_ACQ: RECORD INPUT
set record_inputs [get_ports {rec_valid rec_header rec_data[*]}]
set_input_delay {*}$acq -max 4.0 $record_inputs
set_input_delay {*}$acq -min 0.0 $record_inputs
set_output_delay {*}$acq -max 4.5 [get_ports rec_ready]
set_output_delay {*}$acq -min 0.0 [get_ports rec_ready]

# CLK_ACQ: SCAN CHAINS 0 TO 6
set acq_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set acq_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$acq -max 4.0 $acq_scan_in
set_input_delay {*}$acq -min 0.0 $acq_scan_in
set_output_delay {*}$acq -max 4.5 $acq_scan_out
set_output_delay {*}$acq -min 0.0 $acq_scan_out

# CLK_DISP: READOUT
set readout_outputs [get_ports {out_valid out_data[*] out_reply out_last}]
set_input_delay {*}$disp -max 6.0 [get_ports out_ready]
set_input_delay {*}$disp -min 0.0 [get_ports out_ready]
set_output_delay {*}$disp -max 6.7 $readout_outputs
set_output_delay {*}$disp -min 0.0 $readout_outputs

# CLK_DISP: SCAN CHAIN 7
set_input_delay {*}$disp -max 4.0 [get_ports {scan_in[7]}]
set_input_delay {*}$disp -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$disp -max 4.5 [get_ports {scan_out[7]}]
set_output_delay {*}$disp -min 0.0 [get_ports {scan_out[7]}]

# CROSSINGS
set crossing_bound [expr {min($acq_period, $disp_period)}]
# Write pointer in Gray code, FIFO rows and reset indications into the display side: bounded to the faster period, so
# every bit of a pointer lands inside one cycle and a row is stable before its pointer is seen
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_acq] -to [get_clocks clk_disp]
# Read pointer in Gray code and reset indications into the acquisition side, bounded alike
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_disp] -to [get_clocks clk_acq]
# The clocks are asynchronous, so a hold check between them means nothing. The synchronizers take the capture.
set_false_path -hold -from [get_clocks clk_acq] -to [get_clocks clk_disp]
# Hold between the clocks means nothing in this direction either
set_false_path -hold -from [get_clocks clk_disp] -to [get_clocks clk_acq]

# ASYNCHRONOUS RESETS
set_input_delay {*}$acq -max 4.0 [get_ports rst_acq_n]
set_input_delay {*}$acq -min 0.0 [get_ports rst_acq_n]
set_input_delay {*}$disp -max 4.0 [get_ports rst_disp_n]
set_input_delay {*}$disp -min 0.0 [get_ports rst_disp_n]
# Each reset asserts at once and is released through the reset synchronizer of its own clock, and in test mode it
# reaches the flops directly, so the inputs get a bound in place of recovery
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_acq_n rst_disp_n}]
# Removal is checked at the synchronizer outputs, which are timed in their own clock
set_false_path -hold -from [get_ports {rst_acq_n rst_disp_n}]
