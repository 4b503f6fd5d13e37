# CLOCKS
create_clock -name clk_acq -period $acq_period [get_ports clk_acq]
create_clock -name clk_disp -period $disp_period [get_ports clk_disp]

set_clock_uncertainty -setup 0.3 [get_clocks clk_acq]
set_clock_uncertainty -setup 0.4 [get_clocks clk_disp]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_acq clk_disp}]

# Once the tree is built, every register sees its real clock arrival
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk_acq clk_disp}]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
