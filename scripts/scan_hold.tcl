set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist

proc fail {message} {
  puts "SCANHOLD-ERROR: $message"
  exit 1
}

# INPUTS
foreach name {SCANHOLD_DB SCANHOLD_SPEF SCANHOLD_SDC SCANHOLD_CHAINS SCANHOLD_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $::env(SCANHOLD_DB) $::env(SCANHOLD_SPEF) $::env(SCANHOLD_SDC) $::env(SCANHOLD_CHAINS)] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

# FAST CORNER
# Hold binds at the fast corner, so it is the only one loaded
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $platform/lib/${sram}_fast_1p32V_m55C.lib
read_db $::env(SCANHOLD_DB)
set ::clock_tree_built 1
tee -variable sdc_messages [list read_sdc $::env(SCANHOLD_SDC)]
if {[regexp {(WARNING|ERROR)} $sdc_messages]} {
  fail "$::env(SCANHOLD_SDC) does not read cleanly"
}
tee -variable spef_messages [list read_spef $::env(SCANHOLD_SPEF)]
if {[regexp {(WARNING|ERROR)} $spef_messages]} {
  fail "$::env(SCANHOLD_SPEF) does not read cleanly"
}
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# CHAIN LIST
set insts [dict create]
foreach inst [$block getInsts] {
  dict set insts [string map {\\ {}} [$inst getName]] $inst
}
set chains {}
set file [open $::env(SCANHOLD_CHAINS)]
while {[gets $file line] >= 0} {
  if {[regexp {^chain ([0-9]+) } $line -> index]} {
    lappend chains $index {}
  } elseif {[dict exists $insts $line]} {
    dict lappend chains $index [dict get $insts $line]
  } else {
    fail "$::env(SCANHOLD_CHAINS) names $line, which the database lacks"
  }
}
close $file
if {[dict size $chains] != 8} {
  fail "$::env(SCANHOLD_CHAINS) holds [dict size $chains] chains, not 8"
}

proc pin_of {inst term} {
  set pin [get_pins -quiet [string map {\\ {}} [$inst getName]]/$term]
  if {[llength $pin] != 1} {
    fail "no pin [$inst getName]/$term in the timer"
  }
  return $pin
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Clock tree cells from the flop's leaf up to the port, through buffers, inverters and clock gates
proc clock_branch {flop} {
  set branch {}
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    lappend branch $inst
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $branch
}

# Tree levels from the two leaves up to the first cell that both ends share; 0 on a shared leaf
proc clock_gate {branch} {
  foreach inst $branch {
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return none
}

proc branch_levels {launch_branch capture_branch} {
  set level 0
  foreach inst $capture_branch {
    set upper [lsearch -exact $launch_branch $inst]
    if {$upper >= 0} {
      return [expr {max($level, $upper)}]
    }
    incr level
  }
  return $level
}

# LINKS
# Each SCD pin is traced back through the buffers and delay cells in front of it. The trace must end at the flop
# before it on the chain, or at the chain's scan_in port for the first flop.
set links {}
set port_cells 0
dict for {chain flops} $chains {
  set launch ""
  set index 0
  foreach capture $flops {
    set cells {}
    set net [[$capture findITerm SCD] getNet]
    set source ""
    while {$net ne "NULL"} {
      set driver [driver_of $net]
      if {$driver eq ""} {
        if {[llength [$net getBTerms]] == 1} {
          set source [[lindex [$net getBTerms] 0] getName]
        }
        break
      }
      set inst [$driver getInst]
      if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        set source $inst
        break
      }
      if {[$inst findITerm A] eq "NULL"} {
        break
      }
      lappend cells $inst
      set net [[$inst findITerm A] getNet]
    }
    set expected [expr {$launch eq "" ? "scan_in\[$chain\]" : $launch}]
    if {$source ne $expected} {
      fail "chain $chain link $index: SCD of [$capture getName] is driven from '$source', not from '$expected'"
    }

    set hold {}
    foreach inst $cells {
      if {[string match hold* [$inst getName]]} {
        lappend hold $inst
      }
    }
    if {$launch eq ""} {
      incr port_cells [llength $hold]
    } else {
      lappend links [list $chain $index $launch $capture $hold]
    }
    set launch $capture
    incr index
  }
}

# TABLE
# Clock arrivals are early (hold side) at the CLK pins; the skew is the capture end's minus the launch end's
set table [open $::env(SCANHOLD_TABLE) w]
puts $table "# Scan links with hold cells at the fast corner: $::env(SCANHOLD_DB), $::env(SCANHOLD_SPEF)"
puts $table [format "%-5s %-5s %5s %-26s %7s %7s %7s %7s %-24s %-24s %6s %6s %6s %7s %7s  %s -> %s" chain link cells \
  masters delay launch capture skew "launch leaf" "capture leaf" shared levels gates um slack launch capture]
set skew_edges {0.0 0.025 0.05 0.075 0.1}
foreach group {cells all} {
  set link_count($group) 0
  set hold_count($group) 0
  set shared_count($group) 0
  set skews($group) {}
  set distances($group) {}
  set worst_slack($group) 1e9
  set gate_skews($group,0) {}
  set gate_skews($group,1) {}
}
foreach link $links {
  lassign $link chain index launch capture hold
  set launch_arrival [get_property [pin_of $launch CLK] arrival_min_rise]
  set capture_arrival [get_property [pin_of $capture CLK] arrival_min_rise]
  set skew [expr {$capture_arrival - $launch_arrival}]
  set launch_branch [clock_branch $launch]
  set capture_branch [clock_branch $capture]
  set launch_leaf [lindex $launch_branch 0]
  set capture_leaf [lindex $capture_branch 0]
  set shared [expr {$launch_leaf eq $capture_leaf}]
  set same_gate [expr {[clock_gate $launch_branch] eq [clock_gate $capture_branch]}]
  lassign [centre $launch] launch_x launch_y
  lassign [centre $capture] capture_x capture_y
  set distance [expr {abs($capture_x - $launch_x) + abs($capture_y - $launch_y)}]
  set slack [get_property [pin_of $capture SCD] slack_min]

  set groups [expr {[llength $hold] > 0 ? {cells all} : {all}}]
  foreach group $groups {
    incr link_count($group)
    incr hold_count($group) [llength $hold]
    incr shared_count($group) $shared
    lappend skews($group) $skew
    lappend gate_skews($group,$same_gate) $skew
    lappend distances($group) $distance
    set worst_slack($group) [expr {min($worst_slack($group), $slack)}]
  }
  if {[llength $hold] == 0} {
    continue
  }

  set masters [dict create]
  set delay 0.0
  foreach inst $hold {
    dict incr masters [string map {sg13g2_ {}} [[$inst getMaster] getName]]
    set delay [expr {$delay + [get_property [pin_of $inst X] arrival_min_rise] -
      [get_property [pin_of $inst A] arrival_min_rise]}]
  }
  set master_list [join [lmap {master count} $masters { string cat $count x $master }] ,]
  puts $table [format "%-5d %-5d %5d %-26s %7.3f %7.3f %7.3f %7.3f %-24s %-24s %6s %6d %6s %7.1f %7.3f  %s -> %s" \
    $chain $index [llength $hold] $master_list $delay $launch_arrival $capture_arrival $skew \
    [string map {\\ {}} [$launch_leaf getName]] [string map {\\ {}} [$capture_leaf getName]] \
    [expr {$shared ? "yes" : "no"}] [branch_levels $launch_branch $capture_branch] \
    [expr {$same_gate ? "same" : "apart"}] $distance $slack \
    [string map {\\ {}} [$launch getName]] [string map {\\ {}} [$capture getName]]]
}

# SUMMARY
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Standard deviation
proc spread {values} {
  if {[llength $values] < 2} {
    return 0.0
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + ($value - $mean) ** 2}]
  }
  return [expr {sqrt($sum / [llength $values])}]
}

proc skew_counts {skews edges} {
  set counts [lrepeat [expr {[llength $edges] + 1}] 0]
  foreach skew $skews {
    set bin 0
    while {$bin < [llength $edges] && $skew >= [lindex $edges $bin]} {
      incr bin
    }
    lset counts $bin [expr {[lindex $counts $bin] + 1}]
  }
  return $counts
}

set bins [list "<0"]
foreach low [lrange $skew_edges 0 end-1] high [lrange $skew_edges 1 end] {
  lappend bins "[expr {round($low * 1000)}]-[expr {round($high * 1000)}]"
}
lappend bins ">=[expr {round([lindex $skew_edges end] * 1000)}]"

set lines [list "hold cells on SCD pins: $hold_count(cells) on flop links, $port_cells behind scan_in ports"]
foreach group {cells all} title {"links with hold cells" "all flop links"} {
  set links $link_count($group)
  if {$links == 0} {
    lappend lines "$title: none"
    continue
  }
  set apart [expr {$links - $shared_count($group)}]
  lappend lines [format "%s: %d, ends on different leaves %d (%.1f%%), worst hold slack %.3f ns" $title $links \
    $apart [expr {100.0 * $apart / $links}] $worst_slack($group)]
  lappend lines [format "%s: skew mean %.3f median %.3f max %.3f ns, by ps %s: %s" $title \
    [expr {[tcl::mathop::+ {*}$skews($group)] / $links}] [median $skews($group)] \
    [tcl::mathfunc::max {*}$skews($group)] [join $bins " "] [join [skew_counts $skews($group) $skew_edges] " "]]
  set apart_skews $gate_skews($group,0)
  set same_skews $gate_skews($group,1)
  lappend lines [format "%s: ends behind different clock gates %d (%.1f%%), skew spread %.3f ns there, %.3f ns behind one gate" \
    $title [llength $apart_skews] [expr {100.0 * [llength $apart_skews] / $links}] [spread $apart_skews] \
    [spread $same_skews]]
  lappend lines [format "%s: distance mean %.1f median %.1f max %.1f um" $title \
    [expr {[tcl::mathop::+ {*}$distances($group)] / $links}] [median $distances($group)] \
    [tcl::mathfunc::max {*}$distances($group)]]
}
puts $table ""
foreach line $lines {
  puts $table "# $line"
  puts "SCANHOLD: $line"
}
close $table
