set ::clock_tree_built 1
set stage_input 5_cts.odb
source flow/setup.tcl
source flow/report.tcl
set_thread_count $::env(FLOW_THREADS)
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# ANTENNA DIODES AT THE SRAMS
# The SRAM's abstract carries no antenna values, so the checker cannot see a long wire into one of its gates, nor from
# its outputs to a gate outside. Each driven SRAM input gets a diode beside it. Tied inputs and the clock pins are
# left out, since their tie cells and clock buffers stand next to the pins, and so are the outputs, whose capture
# flops stand within 40 um and whose nets are kept as they are.
set diode_master [$db findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master sram_diode_$diodes]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}

foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  set sram_box [$sram getBBox]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [[[$other getInst] getMaster] getName]
      }
    }
    if {[string match sg13g2_tie* $driver]} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_y [$pin yMin]
    set below [expr {$pin_y - [$sram_box yMin] < [$sram_box yMax] - $pin_y}]
    add_diode $net [$pin xMin] [expr {$below ? $pin_y - round(6 * $dbu) : $pin_y + round(3 * $dbu)}]
  }
}
puts "FLOW: $diodes antenna diodes at the SRAMs"
global_connect
detailed_placement
if {[catch {check_placement -verbose -report_file_name $build/6_grt_violations.rpt}]} {
  puts "FLOW-ERROR: illegal placement, see $build/6_grt_violations.rpt"
  exit 1
}
check_supplies

# GLOBAL ROUTE
# Layer adjustments that shortened detailed routing on IHP blocks of this size. The large cut on Metal2 leaves room
# there for pin access.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $build/6_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 6_1_grt

# REPAIR ON GLOBAL ROUTES
# Long wires of the read-return tree break the flops' capacitance limit once the routes are known
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN)
# Delay cells are freed for hold repair alone. One of them takes the place of a chain of four to six buffers in front
# of an SRAM data input.
unset_dont_use [get_lib_cells sg13g2_dlygate4sd*]
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN)
set_dont_use [get_lib_cells sg13g2_dlygate4sd*]
detailed_placement
global_route -end_incremental -congestion_report_file $build/6_grt_congestion_incremental.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 20
global_connect
if {[catch {check_placement -verbose -report_file_name $build/6_grt_violations.rpt}]} {
  puts "FLOW-ERROR: illegal placement, see $build/6_grt_violations.rpt"
  exit 1
}
check_supplies
check_constrained_behind_tree
puts "FLOW: [check_antennas -report_file $build/6_grt_antennas.rpt] antenna violations on global routes"

estimate_parasitics -global_routing
report_stage 6_grt
write_db $build/6_grt.odb
