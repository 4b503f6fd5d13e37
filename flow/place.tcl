set stage_input 3_pdn.odb
source flow/setup.tcl

# GLOBAL PLACEMENT
# Cells fill about a quarter of the free rows, so a higher target density gathers each unit's logic instead of spreading
# it thin
global_placement -timing_driven -density $::env(FLOW_PLACE_DENSITY)

write_db $build/4_1_place.odb
