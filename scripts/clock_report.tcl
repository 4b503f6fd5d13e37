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
  dict set bank_leads $name [expr {[mean $bank] - $sram_arrival}]
  incr sram_lines
}

# SRAM CLOCK NETS
# Each SRAM clock pin's net, and the tree net that feeds the driver of that net
set dbu [$block getDbUnitsPerMicron]
set sram_liberty $platform/lib/[lindex [dict get $libraries $corner] 1]

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Tree level, the root buffer at 0
proc tree_level {inst} {
  set level 0
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return -1
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return -1
    }
    incr level
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $level
}

# Routed graph of a net, one node for each point on a layer. Segments are split wherever another point of the same
# layer lies on them, because the router writes every segment as a path of its own and joins them end to middle.
proc routed_graph {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set vias {}
  set points [dict create]
  set previous ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set previous ""
      } \
      $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint] x y
        set node [list $x $y [[$decoder getLayer] getName]]
        dict set points $node 1
        if {$previous ne "" && $previous ne $node} {
          lappend segments [list $previous $node]
        }
        set previous $node
      } \
      $odb::dbWireDecoder_VIA - $odb::dbWireDecoder_TECH_VIA {
        if {$previous ne ""} {
          lassign $previous x y
          set node [list $x $y [[$decoder getLayer] getName]]
          dict set points $node 1
          lappend vias [list $previous $node]
          set previous $node
        }
      }
  }

  set edges [dict create]
  set total 0
  foreach segment $segments {
    lassign $segment from to
    lassign $from x1 y1 layer
    lassign $to x2 y2
    set total [expr {$total + abs($x2 - $x1) + abs($y2 - $y1)}]
    set on {}
    foreach node [dict keys $points] {
      lassign $node x y node_layer
      if {$node_layer eq $layer && $x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) &&
          $y <= max($y1, $y2) && ($x1 == $x2 || $y1 == $y2)} {
        lappend on [list [expr {abs($x - $x1) + abs($y - $y1)}] $node]
      }
    }
    set on [lsort -integer -index 0 $on]
    for {set index 1} {$index < [llength $on]} {incr index} {
      lassign [lindex $on $index-1] start_offset start
      lassign [lindex $on $index] end_offset end
      dict lappend edges $start [list $end [expr {$end_offset - $start_offset}]]
      dict lappend edges $end [list $start [expr {$end_offset - $start_offset}]]
    }
  }
  foreach via $vias {
    lassign $via from to
    dict lappend edges $from [list $to 0]
    dict lappend edges $to [list $from 0]
  }
  return [list $total [dict keys $points] $edges]
}

# Routed path between two pins
proc routed_run {graph from_iterm to_iterm} {
  global dbu
  lassign $graph total nodes edges
  set distance [dict create]
  set targets [dict create]
  foreach node $nodes {
    lassign $node x y
    foreach {iterm kind} [list $from_iterm source $to_iterm target] {
      set box [$iterm getBBox]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        if {$kind eq "source"} {
          dict set distance $node 0
        } else {
          dict set targets $node 1
        }
      }
    }
  }
  set done [dict create]
  while {[dict size $distance] > [dict size $done]} {
    set nearest ""
    dict for {node length} $distance {
      if {![dict exists $done $node] && ($nearest eq "" || $length < $nearest_length)} {
        set nearest $node
        set nearest_length $length
      }
    }
    if {[dict exists $targets $nearest]} {
      return [expr {$nearest_length / double($dbu)}]
    }
    dict set done $nearest 1
    if {![dict exists $edges $nearest]} {
      continue
    }
    foreach edge [dict get $edges $nearest] {
      lassign $edge next length
      set length [expr {$nearest_length + $length}]
      if {![dict exists $distance $next] || $length < [dict get $distance $next]} {
        dict set distance $next $length
      }
    }
  }
  return -1
}

proc pin_distance {from_iterm to_iterm} {
  global dbu
  set from [$from_iterm getBBox]
  set to [$to_iterm getBBox]
  return [expr {(abs(([$from xMin] + [$from xMax] - [$to xMin] - [$to xMax]) / 2.0) +
    abs(([$from yMin] + [$from yMax] - [$to yMin] - [$to yMax]) / 2.0)) / $dbu}]
}

# Max slew checks of a net
proc slew_checks {net_name} {
  tee -quiet -variable text [list report_check_types -max_slew -verbose -net $net_name -max_count 1000 -digits 4]
  set checks [dict create]
  foreach {match pin limit slew} [regexp -all -inline {Pin (\S+) [\^v]\s+max slew\s+(\S+)\s+slew\s+(\S+)} $text] {
    dict set checks $pin [list $limit $slew]
  }
  return $checks
}

proc iterm_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Figures of one net and load
proc net_figures {net load} {
  set driver [driver_iterm $net]
  if {$driver eq ""} {
    fail "net [$net getName] has no driver"
  }
  set inst [$driver getInst]
  set level [tree_level $inst]
  if {$level < 0} {
    fail "[$inst getName] is not fed from clk_acq through buffers and inverters alone"
  }
  set checks [slew_checks [$net getName]]
  if {![dict exists $checks [iterm_name $load]]} {
    fail "no max slew check at [iterm_name $load]"
  }
  lassign [dict get $checks [iterm_name $load]] limit slew
  if {$::routed} {
    set graph [routed_graph $net]
    if {[llength $graph] == 0} {
      fail "net [$net getName] has no routed wire"
    }
    set wire [expr {[lindex $graph 0] / double($::dbu)}]
    set run [routed_run $graph $driver $load]
    if {$run < 0} {
      fail "the routed wire of [$net getName] does not join [iterm_name $driver] to [iterm_name $load]"
    }
    set wire [format %.1f $wire]
    set run [format %.1f $run]
  } else {
    set wire -
    set run -
  }
  return [list [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] $level $wire [input_loads $net] $run \
    [format %.1f [pin_distance $driver $load]] $slew $limit]
}

# Liberty limit of A_CLK
set liberty_file [open $sram_liberty]
set liberty [read $liberty_file]
close $liberty_file
if {![regexp {pin\s*\(\s*A_CLK\s*\)\s*\{[^\}]*max_transition\s*:\s*"?([0-9.]+)"?} $liberty match clock_pin_limit]} {
  fail "no max_transition for A_CLK in $sram_liberty"
}

# A database counts as routed here once any SRAM clock net or its feed has a wire, so that one net left unrouted fails
set routed [design_is_routed]
foreach name $srams {
  set clock_net [[[dict get $sram_insts $name] findITerm A_CLK] getNet]
  if {$clock_net eq "NULL" || [driver_iterm $clock_net] eq ""} {
    continue
  }
  set feed [[[driver_iterm $clock_net] getInst] findITerm A]
  foreach net [list $clock_net [expr {$feed eq "NULL" ? "NULL" : [$feed getNet]}]] {
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      set routed 1
    }
  }
}
if {$routed} {
  set lengths "routed wire summed from the database's segments"
} else {
  set lengths "no routed wire at this stage"
}
puts $report ""
puts $report "SRAM clock nets: $lengths, slews from the timer, wires $wires"
puts $report "Lengths in um, slews, limits and leads in ns. Run is the routed path from the driver to the pin named,\
distance the pins' Manhattan distance, level the buffers between the clock port and the driver."
puts $report [format "A_CLK max_transition %.4f ns in %s" $clock_pin_limit [file tail $sram_liberty]]
puts $report ""
puts $report [format "%-32s %-22s %-13s %5s %7s %5s %7s %8s %6s %6s %6s" SRAM "clock pin driver" master level wire \
  loads run distance slew limit lead]
set pin_lines 0
set feeds {}
foreach name [lsort -dictionary $srams] {
  set clock_pin [[dict get $sram_insts $name] findITerm A_CLK]
  if {[$clock_pin getNet] eq "NULL"} {
    fail "$name/A_CLK is unconnected"
  }
  set figures [net_figures [$clock_pin getNet] $clock_pin]
  puts $report [format "%-32s %-22s %-13s %5d %7s %5d %7s %8s %6.3f %6.3f %6.3f" $name {*}$figures \
    [dict get $bank_leads $name]]
  incr pin_lines
  lappend feeds [[driver_iterm [$clock_pin getNet]] getInst]
}

puts $report ""
puts $report [format "%-22s %-24s %-22s %-13s %5s %7s %5s %7s %8s %6s %6s" "SRAM clock pin driver" "fed from" "driver" \
  master level wire loads run distance slew limit]
set feed_lines 0
foreach inst $feeds {
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    fail "[$inst getName] has no input on the clock"
  }
  set figures [net_figures [$input getNet] $input]
  puts $report [format "%-22s %-24s %-22s %-13s %5d %7s %5d %7s %8s %6.3f %6.3f" [$inst getName] \
    [[$input getNet] getName] {*}$figures]
  incr feed_lines
}
close $report

# The report must hold both clocks and all eight SRAMs
if {$clock_lines != 2 || $sram_lines != 8} {
  fail "$report_file holds $clock_lines clocks and $sram_lines SRAMs"
}
if {$pin_lines != 8 || $feed_lines != 8} {
  fail "$report_file holds $pin_lines SRAM clock nets and $feed_lines nets feeding them"
}
set file [open $report_file]
puts [read $file]
close $file
