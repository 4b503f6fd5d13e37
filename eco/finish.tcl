# ROUTING
# Only the touched nets lose their wires. The router's own antenna cure would add diodes, so the change is routed
# with the options that keep it to metal.
restore_net_flags
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $build/final_drc.rpt -verbose 1 \
  {*}$::env(ECO_ROUTE_OPTIONS)

# CHECKS
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    puts "ECO-ERROR: new cell $name"
    incr added
    continue
  }
  lassign [dict get $base_cells $name] master location orient
  if {[[$inst getMaster] getName] ne $master} {
    puts "ECO-ERROR: $name is now [[$inst getMaster] getName], was $master"
    incr resized
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    puts "ECO-ERROR: $name moved"
    incr moved
  }
}
set removed [expr {[dict size $base_cells] - ([llength [$block getInsts]] - $added)}]
puts "ECO: cells added $added, removed $removed, resized $resized, moved $moved, nets rerouted [dict size $touched]"
if {$added + $removed + $resized + $moved > 0} {
  exit 1
}

if {[catch {check_placement -verbose -report_file_name $build/final_violations.rpt}]} {
  eco_error "illegal placement, see $build/final_violations.rpt"
}
check_supplies
check_constrained_behind_tree
if {![design_is_routed -verbose]} {
  eco_error "nets are left open"
}
puts "ECO: routing violations $base_violations before, [detailed_route_num_drvs] after"
puts "ECO: antenna violations $base_antennas before, [check_antennas -report_file $build/final_antennas.rpt] after"

# VIEWS
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage final

# CHANGED PATHS
# The worst path through a net that the change drives, at each corner
set changed [get_nets [lsort -unique $new_nets]]
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set path [find_timing_paths -through $changed -path_delay $delay -scenes $corner]
    if {[llength $path] == 0} {
      puts "ECO: $corner $check no path through the changed nets"
      continue
    }
    puts [format "ECO: %s %s slack %.3f ns through the changed nets, to %s" $corner $check \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    tee -quiet -append -file $build/final_changed.rpt \
      [list report_checks -through $changed -path_delay $delay -scenes $corner -digits 3]
  }
}
