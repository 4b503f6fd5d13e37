set acq_period 40.0
set disp_period 40.0
source constraints/rast_clocks.sdc

# SCAN SHIFT MODE
# Scan enable is high for the whole shift, so every flop loads its scan input
set_case_analysis 1 [get_ports scan_en]
# Test mode is high in shift, so the reset inputs bypass the synchronizers and clock gates stay open
set_case_analysis 1 [get_ports scan_mode]

source constraints/rast_ports.sdc
