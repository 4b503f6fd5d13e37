set stage_input 4_3_scan_stitch.odb
source flow/setup.tcl

# RESET TREES
if {$::env(FLOW_RESET_TREE)} {
  source flow/reset_tree.tcl
}

# REPAIR
# scan_en is held by case analysis in the functional constraints, and still needs its buffer tree
estimate_parasitics -placement
repair_design -case_ports

# LEGAL PLACEMENT
detailed_placement
if {[catch {check_placement -verbose -report_file_name $build/4_place_violations.rpt}]} {
  puts "FLOW-ERROR: illegal placement, see $build/4_place_violations.rpt"
  exit 1
}
check_supplies
check_constrained

# ROUTABILITY
# A global route of a copy, for the congestion estimate only, with layer adjustments that shortened detailed routing on
# IHP blocks of this size
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set routable [check_routability -report_file $build/4_place_congestion.rpt]
puts "FLOW: routability estimate [expr {$routable ? {clean} : {congested}}]"

# TIMING AT THE SLOW CORNER
# The constraints carry the 5% derates and the uncertainties, clocks are still ideal. Each clock is a path group, and
# the recovery checks of the resets are another (asynchronous).
estimate_parasitics -placement
set report $build/4_place_timing.rpt
set file [open $report w]
foreach group {clk_acq clk_disp asynchronous} {
  set worst 0.0
  set total 0.0
  set ends 0
  foreach path_end [find_timing_paths -path_group $group -path_delay max -scenes slow -group_path_count 100000 \
      -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$ends == 0 || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
    incr ends
  }
  puts $file [format "%-14s setup WNS %8.3f ns  TNS %10.3f ns  endpoints %d" $group $worst $total $ends]
  puts [format "FLOW: %s setup WNS %.3f ns, TNS %.3f ns over %d endpoints" $group $worst $total $ends]
}
close $file
report_wns >> $report
report_tns >> $report
report_wns -min >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report

write_db $build/4_place.odb
write_def $build/4_place.def
write_verilog $build/4_place.v
