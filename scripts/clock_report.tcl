set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist
set build $::env(FLOW_BUILD)
set stage $::env(FLOW_CLOCK_STAGE)
set corner $::env(FLOW_CLOCK_CORNER)
set fanout_limit 8

proc fail {message} {
  puts "CLOCK-ERROR: $message"
  exit 1
}

# ONE CORNER
# Each corner is timed in a session of its own, so no arrival mixes two corners
set libraries [dict create \
  slow [list sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib] \
  fast [list sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib]]
if {![dict exists $libraries $corner]} {
  fail "no corner $corner"
}
foreach library [dict get $libraries $corner] {
  read_liberty $platform/lib/$library
}
if {![file exists $build/$stage.odb]} {
  fail "no database $build/$stage.odb"
}
read_db $build/$stage.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# A routed block is extracted, a placed one estimated
if {[design_is_routed]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires "estimated from the placement"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# CLOCK NETWORK
# Every net from the clock port to the registers drives at most the library's fanout limit. A clock without a tree
# fails here.
proc network_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master] &&
        ![string match sg13g2_*lgcp* $master]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[network_nets [$output getNet]]
      }
    }
  }
  return $nets
}

set report_file $build/clock_report_${stage}_${corner}.txt
set report [open $report_file w]
puts $report "Clock report of $stage at the $corner corner, wires $wires, derates included"
puts $report ""
puts $report [format "%-9s %6s %6s %8s %8s %8s %8s %8s %8s %8s" clock sinks nets "late min" "mean" "max" skew \
  "early min" "max" skew]
set clock_lines 0
foreach clock_name {clk_acq clk_disp} {
  set clock [get_clocks -quiet $clock_name]
  if {[llength $clock] != 1} {
    fail "clock $clock_name is missing"
  }
  set port [$block findBTerm $clock_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "clock port $clock_name is missing or unconnected"
  }
  set nets [network_nets [$port getNet]]
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > $fanout_limit} {
      fail "$clock_name net [$net getName] drives $loads pins, over $fanout_limit: no clock tree"
    }
  }

  set late {}
  set early {}
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} {
      continue
    }
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  if {[llength $late] == 0} {
    fail "clock $clock_name reaches no register"
  }
  set late_min [tcl::mathfunc::min {*}$late]
  set late_max [tcl::mathfunc::max {*}$late]
  set early_min [tcl::mathfunc::min {*}$early]
  set early_max [tcl::mathfunc::max {*}$early]
  puts $report [format "%-9s %6d %6d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $clock_name [llength $late] \
    [llength $nets] $late_min [mean $late] $late_max [expr {$late_max - $late_min}] $early_min $early_max \
    [expr {$early_max - $early_min}]]
  incr clock_lines
}

# SRAM CLOCKS
# The lead of each SRAM clock pin over the mean late arrival at the registers that drive its data inputs, through
# hold buffers and delay cells, and over its bank pipeline's registers
proc data_registers {sram} {
  set registers {}
  foreach iterm [$sram getITerms] {
    if {![string match {A_DIN*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[string match sg13g2_sdf* $master]} {
        lappend registers [string map {\\ {}} [$driver getName]]
        break
      }
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return $registers
}

puts $report ""
puts $report [format "%-40s %8s %8s %8s %8s %8s" SRAM "clock" "write" lead "bank" lead]
set sram_lines 0
set srams {}
set sram_insts [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [string map {\\ {}} [$inst getName]]
    dict set sram_insts [lindex $srams end] $inst
  }
}
foreach name [lsort -dictionary $srams] {
  set prefix [string range $name 0 [string first u_sram $name]-1]
  set bank {}
  foreach pin [all_registers -clock clk_acq -edge_triggered -clock_pins] {
    set cell_name [get_full_name [get_property $pin instance]]
    if {[string first $prefix $cell_name] == 0 && ![string match *u_coalescer* $cell_name] &&
        ![[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} {
      lappend bank [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $bank] == 0} {
    fail "no bank registers for $name"
  }
  set write {}
  foreach register [data_registers [dict get $sram_insts $name]] {
    lappend write [get_property [get_pins $register/CLK] arrival_max_rise]
  }
  if {[llength $write] != 64} {
    fail "[llength $write] registers found behind the 64 data inputs of $name"
  }
  set sram_arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
  puts $report [format "%-40s %8.3f %8.3f %8.3f %8.3f %8.3f" $name $sram_arrival [mean $write] \
    [expr {[mean $write] - $sram_arrival}] [mean $bank] [expr {[mean $bank] - $sram_arrival}]]
  incr sram_lines
}
close $report

# The report must hold both clocks and all eight SRAMs
if {$clock_lines != 2 || $sram_lines != 8} {
  fail "$report_file holds $clock_lines clocks and $sram_lines SRAMs"
}
set file [open $report_file]
puts [read $file]
close $file
