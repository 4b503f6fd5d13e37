set acq_period 10.0
set disp_period 13.333
source constraints/rast_clocks.sdc

# FUNCTIONAL MODE
# Scan enable is low in functional operation, so the flops load their functional data
set_case_analysis 0 [get_ports scan_en]
# Test mode is low in functional operation, so the reset synchronizers drive the resets
set_case_analysis 0 [get_ports scan_mode]

source constraints/rast_ports.sdc
