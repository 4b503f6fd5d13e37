# The 125 MHz speed grade: clk_acq at 8.0 ns, everything else as in the 100 MHz block
set acq_period 8.0
set disp_period 13.333
source constraints/rast_func_mode.sdc
