# FUNCTIONAL MODE OF EVERY SPEED GRADE
# The grade's file sets acq_period and disp_period first; this file holds everything else, so that the grades differ
# in the clk_acq period alone
source constraints/rast_clocks.sdc

# Scan enable is low in functional operation, so the flops load their functional data
set_case_analysis 0 [get_ports scan_en]
# Test mode is low in functional operation, so the reset synchronizers drive the resets
set_case_analysis 0 [get_ports scan_mode]

source constraints/rast_ports.sdc
