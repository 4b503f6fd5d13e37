set ::clock_tree_built 1
set stage_input 7_route.odb
source flow/setup.tcl
source flow/report.tcl
set_thread_count $::env(FLOW_THREADS)

# CHECKS OF THE ROUTED BLOCK
if {[catch {check_placement -verbose -report_file_name $build/final_violations.rpt}]} {
  puts "FLOW-ERROR: illegal placement, see $build/final_violations.rpt"
  exit 1
}
check_supplies
check_constrained_behind_tree
if {![design_is_routed -verbose]} {
  puts "FLOW-ERROR: nets are left open"
  exit 1
}
detailed_route -check_only -output_drc $build/final_drc.rpt -verbose 0
puts "FLOW: [detailed_route_num_drvs] routing violations"
puts "FLOW: [check_antennas -report_file $build/final_antennas.rpt] antenna violations"

# FINAL VIEWS
# Written before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/final.v

# Only the supply grid may reach above Metal5
set def [open $build/final.def]
set in_nets 0
set high 0
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {TopMetal} $line]} {
    incr high
  }
}
close $def
if {$high > 0} {
  puts "FLOW-ERROR: $high signal wire segments above Metal5"
  exit 1
}

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage final
