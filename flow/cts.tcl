set stage_input 4_place.odb
source flow/setup.tcl
source flow/report.tcl
set_thread_count $::env(FLOW_THREADS)
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The SRAMs leave clk_acq while the tree is built, so that it balances the registers alone. They are hung on the tree
# afterwards, ahead of their bank registers.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm A_CLK]
  if {[$clock_pin getNet] eq "NULL" || [[$clock_pin getNet] getName] ne "clk_acq"} {
    puts "FLOW-ERROR: [$inst getName]/A_CLK is not on clk_acq"
    exit 1
  }
  $clock_pin disconnect
  lappend srams $inst
}

# SRAM OUTPUTS
# The SRAMs' Liberty view gives their outputs a capacitance limit below any load, so the placement repair put a
# buffer behind each of them. The read access leaves room for the capture flop alone, so these buffers are taken out
# and the output nets are kept as they are from here on.
set output_buffers {}
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
        lappend output_buffers [[$load getInst] getName]
      }
    }
  }
}
if {[llength $output_buffers] > 0} {
  remove_buffers [get_cells $output_buffers]
}
set output_nets 0
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && ![string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
        puts "FLOW-ERROR: [$sram getName]/[[$iterm getMTerm] getName] drives [[$load getInst] getName]"
        exit 1
      }
    }
    [$iterm getNet] setDoNotTouch 1
    incr output_nets
  }
}
puts "FLOW: [llength $output_buffers] buffers taken off the SRAM outputs, $output_nets output nets kept"

# PORT BUFFERS
# Every port that switches gets a buffer of its own beside it
buffer_ports
detailed_placement

# CLOCK TREES
# Leaves drive at most eight sinks, the fanout limit of the cell library
# A list of cells in FLOW_CTS_BUFFERS limits the builder's choice to them, and FLOW_CTS_MAX_SLEW sets the slew that
# it aims at on the clock pins. Left empty, each is the builder's own choice.
estimate_parasitics -placement
set tree_cells {}
foreach {setting option} {FLOW_CTS_BUFFERS -buf_list FLOW_CTS_MAX_SLEW -max_slew} {
  if {[string trim $::env($setting)] ne ""} {
    lappend tree_cells $option $::env($setting)
  }
}
clock_tree_synthesis -sink_clustering_size $::env(FLOW_CTS_CLUSTER) \
  -sink_clustering_max_diameter $::env(FLOW_CTS_DIAMETER) -max_skew $::env(FLOW_CTS_MAX_SKEW) {*}$tree_cells

# TAPS FOR THE SRAM CLOCKS
# Nets reached from clk_acq through buffers and inverters alone, so ahead of every clock gate, with the arrival of the
# rising edge at their driver and its place. Only nets with an even count of inversions are taps. The port's own net
# is left out, since it lies at the far corner.
proc tree_taps {net {inverted 0}} {
  set taps {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && !$inverted} {
    set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set arrival [get_property [get_pins $name] arrival_max_rise]
    set taps [list [list $net $arrival {*}[[$driver getInst] getLocation]]]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || [string match sram_clock_buffer_* [$inst getName]]} {
      continue
    }
    if {[string match sg13g2_buf_* $master]} {
      set next $inverted
    } elseif {[string match sg13g2_inv_* $master]} {
      set next [expr {!$inverted}]
    } else {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend taps {*}[tree_taps [$output getNet] $next]
      }
    }
  }
  return $taps
}

# Mean late arrival at the registers that drive the SRAM's data inputs. They sit behind the bank's write clock gate,
# later than the rest of the bank, and their outputs reach the pins with no logic between, so they set the hold.
proc bank_arrival {sram} {
  set total 0.0
  set count 0
  foreach iterm [$sram getITerms] {
    if {![string match {A_DIN*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
      }
      set pin [get_pins [string map {\\ {}} [$inst getName]]/CLK]
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  if {$count == 0} {
    puts "FLOW-ERROR: no registers drive the data inputs of [$sram getName]"
    exit 1
  }
  return [expr {$total / $count}]
}

proc sram_arrival {sram} {
  return [get_property [get_pins [string map {\\ {}} [$sram getName]]/A_CLK] arrival_max_rise]
}

# HANGING THE SRAMS
# Each SRAM gets a buffer of its own beside its clock pin. Taps within reach are ranked by their arrival with a rough
# buffer and wire delay, and the timer then tries the best few in turn, at four buffer sizes, and keeps the one whose
# lead comes nearest.
set lead $::env(FLOW_SRAM_CLOCK_LEAD)
set tolerance $::env(FLOW_SRAM_CLOCK_TOLERANCE)
set reach $::env(FLOW_SRAM_TAP_REACH)
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
proc hang_sram {sram buffer} {
  global block dbu lead tolerance reach
  lassign [$buffer getLocation] buffer_x buffer_y
  set target [expr {[bank_arrival $sram] - $lead}]
  set ranked {}
  foreach tap [tree_taps [[$block findBTerm clk_acq] getNet]] {
    lassign $tap tap_net arrival x y
    set distance [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu)}]
    if {$distance <= $reach} {
      lappend ranked [list [expr {abs($arrival + 0.15 + 0.0004 * $distance - $target)}] $tap_net]
    }
  }
  if {[llength $ranked] == 0} {
    puts "FLOW-ERROR: no clock tap within $reach um of [$sram getName]"
    exit 1
  }
  set input [$buffer findITerm A]
  set best {}
  set best_error 1e9
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 11] {
    foreach size {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1} {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect [lindex $candidate 1]
      estimate_parasitics -placement
      set error [expr {abs([bank_arrival $sram] - [sram_arrival $sram] - $lead)}]
      if {$error < $best_error} {
        set best_error $error
        set best [list [lindex $candidate 1] $size]
      }
    }
    if {$best_error < $tolerance / 2} {
      break
    }
  }
  $input disconnect
  $input connect [lindex $best 0]
  $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
}

set clock_buffers {}
foreach sram $srams {
  set pin [[$sram findITerm A_CLK] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set sram_box [$sram getBBox]
  set below [expr {$pin_y - [$sram_box yMin] < [$sram_box yMax] - $pin_y}]
  set buffer_x [expr {$pin_x - [$buffer_master getWidth] / 2}]
  set buffer_y [expr {$below ? $pin_y - round(12 * $dbu) : $pin_y + round(8 * $dbu)}]
  set index [llength $clock_buffers]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  [$sram findITerm A_CLK] connect $net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  lappend clock_buffers $buffer
}

# An SRAM hung later can load a tap that an earlier one uses, so the search is repeated for any SRAM that has drifted
foreach pass {1 2 3} {
  foreach sram $srams buffer $clock_buffers {
    if {[[$buffer findITerm A] getNet] eq "NULL" ||
        abs([bank_arrival $sram] - [sram_arrival $sram] - $lead) > $tolerance / 2} {
      hang_sram $sram $buffer
    }
  }
}

estimate_parasitics -placement
foreach sram $srams buffer $clock_buffers {
  set sram_lead [expr {[bank_arrival $sram] - [sram_arrival $sram]}]
  puts [format "FLOW: %s clock %.3f ns ahead of its bank registers, from %s" [$sram getName] $sram_lead \
    [[[$buffer findITerm A] getNet] getName]]
  if {abs($sram_lead - $lead) > $tolerance} {
    puts "FLOW-ERROR: [$sram getName] clock lead is off by more than $tolerance ns"
    exit 1
  }
  set_dont_touch [$buffer getName]
  set_dont_touch [[[$buffer findITerm X] getNet] getName]
}

# CONSTRAINTS BEHIND THE TREE
# Port delays follow the registers' mean clock arrival once the clocks are propagated
set ::clock_tree_built 1
tee -variable sdc_messages [list read_sdc $::env(FLOW_SDC)]
if {[regexp {(WARNING|ERROR)} $sdc_messages]} {
  puts "FLOW-ERROR: $::env(FLOW_SDC) does not read cleanly behind the tree"
  exit 1
}
estimate_parasitics -placement
report_stage 5_1_tree

# TIMING REPAIR
# Both corners are loaded, so setup and hold are repaired at each. The hold margin of 0.1 ns is what the SRAM data
# and address inputs need to keep hold once the wires are extracted.
repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN)
# Delay cells are freed for hold repair alone. One of them takes the place of a chain of four to six buffers in front
# of an SRAM data input.
unset_dont_use [get_lib_cells sg13g2_dlygate4sd*]
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN)
set_dont_use [get_lib_cells sg13g2_dlygate4sd*]
detailed_placement
if {[catch {check_placement -verbose -report_file_name $build/5_cts_violations.rpt}]} {
  puts "FLOW-ERROR: illegal placement, see $build/5_cts_violations.rpt"
  exit 1
}
check_supplies
check_constrained_behind_tree

estimate_parasitics -placement
report_stage 5_cts
write_db $build/5_cts.odb
