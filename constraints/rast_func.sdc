# The 100 MHz block: clk_acq at 10.0 ns
set acq_period 10.0
set disp_period 13.333
source constraints/rast_func_mode.sdc
