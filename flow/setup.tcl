set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist
set build $::env(FLOW_BUILD)

# LIBRARIES
# Sign-off reads the flow platform's copies of the kit's views. Its technology LEF names other via rules than the
# kit's own, so a layout made from the kit's files cannot be read there.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/${sram}_fast_1p32V_m55C.lib

# DESIGN
# A stage names the database of the stage before it, and the floorplan starts from the netlist
if {$stage_input eq ""} {
  read_verilog $::env(FLOW_NETLIST)
  link_design rast
} else {
  read_db $build/$stage_input
}
set block [ord::get_db_block]

# CONSTRAINTS
# A pattern that matches nothing is only a warning in the timer, so any warning stops the flow
tee -variable sdc_messages [list read_sdc $::env(FLOW_SDC)]
if {[regexp {(WARNING|ERROR)} $sdc_messages]} {
  puts "FLOW-ERROR: $::env(FLOW_SDC) does not read cleanly"
  exit 1
}

# WIRES AND LAYERS
source $platform/setRC.tcl
# The layer range needs tracks, which the floorplan makes
if {$stage_input ne ""} {
  set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS)
}
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd* sg13g2_ebufn_* sg13g2_einvn_*}

# CHECKS OF EVERY STAGE
proc check_constrained {} {
  tee -variable setup_messages {check_setup}
  if {[string trim $setup_messages] ne ""} {
    check_setup -verbose
    puts "FLOW-ERROR: the constraints leave endpoints, ports or clocks open"
    exit 1
  }
}

# Every cell's supply pins must sit on VDD or VSS, and both nets must form one grid with pins. Until the cells are
# legal, only the grid itself is checked (-floorplanning).
proc check_supplies {args} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        puts "FLOW-ERROR: [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        incr open
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$args} message]} {
      puts "FLOW-ERROR: $net grid: $message"
      incr open
    }
  }
  if {$open > 0} {
    exit 1
  }
}
