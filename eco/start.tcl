set ::clock_tree_built 1
set stage_input final.odb
source flow/setup.tcl
source flow/report.tcl
set build $::env(ECO_BUILD)
set_thread_count $::env(ECO_THREADS)
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# BASE CELLS
# Every cell's master, place and orientation before the change, for the check that nothing moved
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Synthesis names a flop after its register and adds a suffix after a dollar sign, and the layout escapes the
# brackets, so registers are looked up by the name before the suffix
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set cut [string first {$} $name]
  if {$cut > 0 && [[$inst getMaster] isSequential]} {
    dict set registers [string range $name 0 $cut-1] $inst
  }
}

proc eco_error {message} {
  puts "ECO-ERROR: $message"
  exit 1
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    eco_error "no register $name"
  }
  return [dict get $::registers $name]
}

# A register that resets to one is built as a reset flop that holds its complement, and its suffix says so
proc complemented {inst} {
  return [expr {[regexp {\$_S?DFFE?_[NP][NP]1} [$inst getName]] && [$inst findITerm SET_B] eq "NULL"}]
}

proc register_q {name} {
  set inst [register $name]
  if {[complemented $inst]} {
    eco_error "$name holds its complement"
  }
  return [[$inst findITerm Q] getNet]
}

# TOUCHED NETS
# Nets whose pins change lose their wires and are routed again at the end. The nets that the change drives are kept
# apart for the report of its paths.
set touched [dict create]
set new_nets {}

proc new_net {role} {
  set net [odb::dbNet_create $::block "eco_$role"]
  if {$net eq "NULL"} {
    eco_error "net eco_$role exists already"
  }
  dict set ::touched [$net getName] $net
  lappend ::new_nets [$net getName]
  return $net
}

# Moves one pin to a net. Spare gates, their ties and the tie nets are kept from repair, so their flags are lifted
# for the change and set again.
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_error "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  set inst_kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach changed [list $old $net] {
    if {$changed ne "NULL"} {
      if {![dict exists $::kept_nets [$changed getName]]} {
        dict set ::kept_nets [$changed getName] [list $changed [$changed isDoNotTouch]]
      }
      $changed setDoNotTouch 0
      dict set ::touched [$changed getName] $changed
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $inst_kept
  puts "ECO: [$inst getName]/$pin from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$net getName]"
}
set kept_nets [dict create]

proc restore_net_flags {} {
  dict for {name entry} $::kept_nets {
    lassign $entry net kept
    $net setDoNotTouch $kept
  }
}

# SPARES
# A spare is free while its output drives nothing, or for a flop while its data input is tied high
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {[[$inst getMaster] isSequential]} {
      set data [[$inst findITerm D] getNet]
      foreach other [$data getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq "sg13g2_tiehi"} {
          return 1
        }
      }
      return 0
    }
    return [expr {$net eq "NULL"}]
  }
  return 0
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [location $inst] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc nearest {insts point} {
  lassign $point x y
  set best ""
  set best_distance 1e9
  foreach inst $insts {
    lassign [location $inst] inst_x inst_y
    set distance [expr {hypot($inst_x - $x, $inst_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# The clock of a flop's clock pin as the timer sees it
proc clock_of {inst} {
  return [get_full_name [get_property [get_pins [$inst getName]/CLK] clocks]]
}

# Takes the free spare of a master that stands nearest to a point, from the first group pattern that has one
set used {}
proc take_spare {master_name point patterns {clock ""}} {
  foreach pattern $patterns {
    set candidates {}
    foreach inst $::spare_cells {
      if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]] &&
          [lsearch -exact $::used $inst] < 0 && [spare_free $inst] && ($clock eq "" || [clock_of $inst] eq $clock)} {
        lappend candidates $inst
      }
    }
    if {[llength $candidates] > 0} {
      set best [nearest $candidates $point]
      lappend ::used $best
      lassign [location $best] x y
      puts [format "ECO: spare %s (%s) at (%.1f, %.1f) um, %.0f um from (%.0f, %.0f)" [$best getName] $master_name \
        $x $y [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}] {*}$point]
      return $best
    }
  }
  eco_error "no free $master_name among $patterns"
}

set spare_cells {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spare_cells $inst
  }
}

# Drives a new net from a spare's output and returns the net
proc drive {inst role} {
  set net [new_net $role]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      connect $inst [[$iterm getMTerm] getName] $net
      return $net
    }
  }
}

# The flop's output net, which already runs along its scan chain
proc flop_output {inst} {
  set net [[$inst findITerm Q] getNet]
  dict set ::touched [$net getName] $net
  lappend ::new_nets [$net getName]
  return $net
}

proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

# RESET NETS
# A spare flop takes its reset from the register beside it. Where that net's buffer already drives the library's
# fanout limit of eight, as the leaves of a reset tree do, the flop takes the nearest other net of the same buffer
# tree that has a load to spare.
set fanout_limit 8

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc buffer_of {net} {
  set found [drivers $net]
  if {[llength $found] == 1 && [string match sg13g2_buf* [[[lindex $found 0] getMaster] getName]]} {
    return [lindex $found 0]
  }
  return ""
}

proc reset_net {inst net} {
  if {[loads $net] < $::fanout_limit} {
    return $net
  }
  set root $net
  while {[set buffer [buffer_of $root]] ne ""} {
    set root [[$buffer findITerm A] getNet]
  }
  set tree {}
  set front [list $root]
  while {[llength $front] > 0} {
    set next {}
    foreach tree_net $front {
      lappend tree $tree_net
      foreach iterm [$tree_net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf* [[$load getMaster] getName]]} {
          lappend next [[$load findITerm X] getNet]
        }
      }
    }
    set front $next
  }
  lassign [location $inst] x y
  set best ""
  set best_distance 1e9
  foreach tree_net $tree {
    set buffer [buffer_of $tree_net]
    if {$buffer eq "" || [loads $tree_net] >= $::fanout_limit} {
      continue
    }
    lassign [location $buffer] buffer_x buffer_y
    set distance [expr {hypot($buffer_x - $x, $buffer_y - $y)}]
    if {$distance < $best_distance} {
      set best $tree_net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    eco_error "no net of the reset tree of [$net getName] has a load to spare"
  }
  puts [format "ECO: reset of %s from %s, %.0f um away, since %s drives %d loads" [$inst getName] [$best getName] \
    $best_distance [$net getName] [loads $net]]
  return $best
}

# READ PATH
# The registers that a pin reaches through logic, by their names before the suffix
proc reached_registers {iterm} {
  set reached {}
  set front [list [$iterm getInst]]
  set seen [list [$iterm getInst]]
  for {set depth 0} {$depth < 12 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach inst $front {
      if {[[$inst getMaster] isSequential]} {
        set name [string map {\\ ""} [$inst getName]]
        lappend reached [string range $name 0 [string first {$} $name]-1]
        continue
      }
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
          continue
        }
        foreach load [[$out getNet] getITerms] {
          set load_inst [$load getInst]
          if {[$load isInputSignal] && [lsearch -exact $seen $load_inst] < 0} {
            lappend seen $load_inst
            lappend next $load_inst
          }
        }
      }
    }
    set front $next
  }
  return [lsort -unique $reached]
}

# The read-path pin that a tie of the revision field or the reserved status bit feeds into one reply bit
proc tied_read_pin {bit} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![string match {u_revision*} [$inst getName]] && ![string match {u_saturated*} [$inst getName]]} {
      continue
    }
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
        continue
      }
      foreach load [[$out getNet] getITerms] {
        if {[$load isInputSignal] && [reached_registers $load] eq [list "u_readout.reply_word\[$bit\]"]} {
          lappend found $load
        }
      }
    }
  }
  if {[llength $found] != 1} {
    eco_error "[llength $found] tied pins reach reply bit $bit, one expected"
  }
  return [lindex $found 0]
}

# BASE ROUTING AND TIMING
detailed_route -check_only -output_drc $build/base_drc.rpt -verbose 0
set base_violations [detailed_route_num_drvs]
set base_antennas [check_antennas -report_file $build/base_antennas.rpt]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage base

# ROUTING SESSION
# The base's global-route adjustments, so that the new routes see the same room
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental
