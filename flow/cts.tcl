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
# Nets reached from clk_acq through buffers and inverters alone, so ahead of every clock gate, with the inversion
# count's parity, the arrival at their driver of the edge that the rising clock edge makes there, and the driver's
# place. A tap with an even count of inversions takes a buffer to an SRAM, one with an odd count an inverter. The
# port's own net is left out, since it lies at the far corner.
proc tree_taps {net {inverted 0}} {
  set taps {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne ""} {
    set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set arrival [get_property [get_pins $name] [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
    set taps [list [list $net $inverted $arrival {*}[[$driver getInst] getLocation]]]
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

# Sinks on a net, which the sign-off fanout limit of the cell library holds to eight
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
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
# Each SRAM gets a driver of its own beside its clock pin: a buffer on a tap with an even count of inversions, an
# inverter on one with an odd count. Taps within reach whose net has a sink to spare under the fanout limit are ranked
# by their arrival with a rough driver and wire delay, and the timer then tries the best few in turn, at four driver
# sizes, and keeps the one whose lead comes nearest. Where FLOW_CTS_MAX_SLEW aims the tree at a slew, trials that keep
# the tap's own slew within it come first, and another is kept only where none of them comes within the tolerance: the
# driver's wire slows every register below its tap. On the base, a weak tap upstream of bank 0's write clock gate put
# the bank's write registers 0.6 ns later, and the SRAM clock, which follows them, behind the bank's read flops.
set lead $::env(FLOW_SRAM_CLOCK_LEAD)
set tolerance $::env(FLOW_SRAM_CLOCK_TOLERANCE)
set reach $::env(FLOW_SRAM_TAP_REACH)
set max_fanout 8
set max_slew [string trim $::env(FLOW_CTS_MAX_SLEW)]
set driver_sizes(0) {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set driver_sizes(1) {sg13g2_inv_8 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_1}

# The driver of the SRAM numbered index, and its pins. set_sram_driver gives it a cell and a tap, and makes it again in
# its place when the cell changes between buffer and inverter, whose output pins differ.
proc sram_driver {index} {
  global block
  return [$block findInst sram_clock_buffer_$index]
}
proc driver_input {driver} {
  return [$driver findITerm A]
}
proc driver_output {driver} {
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}
proc set_sram_driver {index size tap_net} {
  global block driver_place
  set driver [sram_driver $index]
  set master [[ord::get_db] findMaster $size]
  if {[[$driver getMaster] getName] ne $size} {
    if {[string range [[$driver getMaster] getName] 0 10] eq [string range $size 0 10]} {
      $driver swapMaster $master
    } else {
      odb::dbInst_destroy $driver
      set driver [odb::dbInst_create $block $master sram_clock_buffer_$index]
      $driver setLocation {*}$driver_place($index)
      $driver setPlacementStatus PLACED
      [$driver findITerm VDD] connect [$block findNet VDD]
      [$driver findITerm VSS] connect [$block findNet VSS]
      [driver_output $driver] connect [$block findNet sram_clock_$index]
    }
  }
  set input [driver_input $driver]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $tap_net
}

proc sram_lead {sram} {
  return [expr {[bank_arrival $sram] - [sram_arrival $sram]}]
}

# The slew at a tap's driver against the tree's aim; always within it where the tree has no aim
proc tap_slew_ok {tap_net} {
  global max_slew
  if {$max_slew eq ""} {
    return 1
  }
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
      return [expr {[get_property $pin slew_max] <= $max_slew}]
    }
  }
  return 1
}

proc hang_sram {sram index} {
  global block dbu lead tolerance reach max_fanout max_slew driver_sizes driver_place
  lassign $driver_place($index) driver_x driver_y
  set target [expr {[bank_arrival $sram] - $lead}]
  set current [[driver_input [sram_driver $index]] getNet]
  set ranked {}
  foreach tap [tree_taps [[$block findBTerm clk_acq] getNet]] {
    lassign $tap tap_net inverted arrival x y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    set loads [expr {[net_loads $tap_net] - ($tap_net eq $current ? 1 : 0)}]
    if {$distance <= $reach && $loads < $max_fanout} {
      lappend ranked [list [expr {abs($arrival + 0.15 + 0.0004 * $distance - $target)}] $tap_net $inverted]
    }
  }
  if {[llength $ranked] == 0} {
    puts "FLOW-ERROR: no clock tap within $reach um of [$sram getName] with a sink to spare"
    exit 1
  }
  set best(1) {}
  set best_error(1) 1e9
  set best(0) {}
  set best_error(0) 1e9
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 11] {
    lassign $candidate estimate tap_net inverted
    foreach size $driver_sizes($inverted) {
      set_sram_driver $index $size $tap_net
      estimate_parasitics -placement
      set error [expr {abs([sram_lead $sram] - $lead)}]
      set slew_ok [tap_slew_ok $tap_net]
      if {$error < $best_error($slew_ok)} {
        set best_error($slew_ok) $error
        set best($slew_ok) [list $size $tap_net]
      }
    }
    if {$best_error(1) < $tolerance / 2} {
      break
    }
  }
  set_sram_driver $index {*}[expr {$best_error(1) <= $tolerance || $best_error(1) <= $best_error(0) ? $best(1) : $best(0)}]
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set index 0
foreach sram $srams {
  set pin [[$sram findITerm A_CLK] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set sram_box [$sram getBBox]
  set below [expr {$pin_y - [$sram_box yMin] < [$sram_box yMax] - $pin_y}]
  set buffer_x [expr {$pin_x - [$buffer_master getWidth] / 2}]
  set buffer_y [expr {$below ? $pin_y - round(12 * $dbu) : $pin_y + round(8 * $dbu)}]
  set driver_place($index) [list $buffer_x $buffer_y]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  [$sram findITerm A_CLK] connect $net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  incr index
}

# An SRAM hung later can load a tap that an earlier one uses, so the search is repeated for any SRAM that has drifted
foreach pass {1 2 3} {
  set index 0
  foreach sram $srams {
    if {[[driver_input [sram_driver $index]] getNet] eq "NULL" || abs([sram_lead $sram] - $lead) > $tolerance / 2} {
      hang_sram $sram $index
    }
    incr index
  }
}

estimate_parasitics -placement
set index 0
foreach sram $srams {
  set driver [sram_driver $index]
  puts [format "FLOW: %s clock %.3f ns ahead of its bank registers, from %s through %s" [$sram getName] \
    [sram_lead $sram] [[[driver_input $driver] getNet] getName] [[$driver getMaster] getName]]
  if {abs([sram_lead $sram] - $lead) > $tolerance} {
    puts "FLOW-ERROR: [$sram getName] clock lead is off by more than $tolerance ns"
    exit 1
  }
  set_dont_touch [$driver getName]
  set_dont_touch [[[driver_output $driver] getNet] getName]
  incr index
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
