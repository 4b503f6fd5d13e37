set ::clock_tree_built 1
set stage_input 6_grt.odb
source flow/setup.tcl
source flow/report.tcl
set_thread_count $::env(FLOW_THREADS)

# FILL CELLS
# Plain fill cells only, before the route: the decap cells break the kit's Metal1 spacing rule
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
if {[catch {check_placement -verbose -report_file_name $build/7_route_violations.rpt}]} {
  puts "FLOW-ERROR: illegal placement, see $build/7_route_violations.rpt"
  exit 1
}
check_supplies

# DETAILED ROUTE
# Signals stay on Metal2 to Metal5. TopMetal1 and TopMetal2 carry only the grid.
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $build/7_route_drc.rpt \
  -droute_time_limit $::env(FLOW_ROUTE_TIME_LIMIT) -droute_stop_file $build/7_route.stop -verbose 1

# FILL CELLS AGAIN
# The router refills the gaps of the diodes that it inserts with any spacer cell, decap cells included, whose gates
# on the supply break the kit's antenna rules. Every fill cell is placed again, from the plain ones only.
remove_fillers
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
set decaps [lmap inst [$block getInsts] {
  if {![string match sg13g2_decap* [[$inst getMaster] getName]]} continue
  $inst getName
}]
if {[llength $decaps] > 0} {
  puts "FLOW-ERROR: decap cells [lrange $decaps 0 4] remain"
  exit 1
}
if {[catch {check_placement -verbose -report_file_name $build/7_route_violations.rpt}]} {
  puts "FLOW-ERROR: illegal placement after the router's diodes, see $build/7_route_violations.rpt"
  exit 1
}

set violations [detailed_route_num_drvs]
puts "FLOW: $violations routing violations"
puts "FLOW: [check_antennas -report_file $build/7_route_antennas.rpt] antenna violations"
if {![design_is_routed -verbose]} {
  puts "FLOW-ERROR: nets are left open"
  exit 1
}

estimate_parasitics -global_routing
report_stage 7_route
write_db $build/7_route.odb
