set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist
set corner $::env(PATHS_CORNER)
set role $::env(PATHS_ROLE)

proc fail {message} {
  puts "PATHS-ERROR: $message"
  exit 1
}

# INPUTS
# The revision's session finds the changed nets and their endpoints; the layout's own session then times the same
# endpoints and nets on the unchanged database and writes the joined tables
set libraries [dict create \
  slow [list sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib] \
  fast [list sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib]]
if {![dict exists $libraries $corner]} {
  fail "no corner $corner"
}
set inputs [list $::env(PATHS_DB) $::env(PATHS_SPEF) $::env(PATHS_SDC) $::env(PATHS_MAP)]
if {$role eq "revision"} {
  lappend inputs {*}$::env(PATHS_LOGS)
} elseif {$role eq "layout"} {
  lappend inputs $::env(PATHS_FOUND)
} else {
  fail "no role $role"
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
foreach library [dict get $libraries $corner] {
  read_liberty $platform/lib/$library
}
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
tee -variable sdc_messages [list read_sdc $::env(PATHS_SDC)]
if {[regexp {(WARNING|ERROR)} $sdc_messages]} {
  fail "$::env(PATHS_SDC) does not read cleanly"
}
tee -variable spef_messages [list read_spef $::env(PATHS_SPEF)]
if {[regexp {ERROR} $spef_messages]} {
  fail "$::env(PATHS_SPEF) does not read cleanly"
}
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]

proc routed_length {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return 0.0
  }
  return [expr {[[$net getWire] getLength] / double($::dbu)}]
}

proc endpoint_slack {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $name]
  }
  if {[llength $pins] != 1} {
    return none
  }
  set slack [get_property $pins slack_$::delay]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return none
  }
  return [format %.3f $slack]
}

# USED SPARES
set used {}
set file [open $::env(PATHS_MAP)]
while {[gets $file line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  lassign [split $line \t] group cell master x y use pins
  if {$use ne "free"} {
    lappend used [list $cell $group $master $use]
  }
}
close $file
if {[llength $used] == 0} {
  fail "$::env(PATHS_MAP) lists no used spare"
}

if {$role eq "revision"} {
  # SPARE DISTANCES
  # Each change's log gives the point that a spare joins, the centre of the logic that it is wired to
  set distance [dict create]
  foreach log $::env(PATHS_LOGS) {
    set file [open $log]
    foreach line [split [read $file] \n] {
      if {[regexp {^ECO: spare (\S+) \(\S+\) at .* um, ([0-9.]+) um from} $line -> cell away]} {
        dict set distance $cell $away
      }
    }
    close $file
  }

  # CHANGED NETS
  # Every signal net on a used spare's pins, other than the ties that its free inputs keep
  set nets [dict create]
  set drivers [dict create]
  foreach entry $used {
    lassign $entry cell group master use
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      fail "no spare $cell in $::env(PATHS_DB)"
    }
    if {![dict exists $distance $cell]} {
      fail "no change log places $cell"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match *_tie* [$net getName]]} {
        continue
      }
      dict lappend nets [$net getName] $cell
      if {[$iterm isOutputSignal]} {
        dict set drivers [$net getName] $cell
      }
    }
  }

  # PATHS
  set found [open $::env(PATHS_FOUND) w]
  foreach entry $used {
    lassign $entry cell group master use
    puts $found [join [list spare $cell $group $master $use [dict get $distance $cell]] \t]
  }
  dict for {name cells} $nets {
    set driver [expr {[dict exists $drivers $name] ? [dict get $drivers $name] : "-"}]
    puts $found [join [list net $name [format %.1f [routed_length $name]] [join [lsort -unique $cells] ,] $driver] \t]
  }
  set ends 0
  foreach path_end [find_timing_paths -through [get_nets [dict keys $nets]] -path_delay $delay \
      -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path_end endpoint]]
    puts $found [join [list path $check $end [format %.3f [get_property $path_end slack]] [endpoint_slack $end] \
      [get_full_name [get_property $path_end startpoint]]] \t]
    incr ends
  }
  close $found
  if {$ends == 0} {
    fail "no $check path through the changed nets"
  }
  puts "PATHS: $corner $check, [llength $used] used spares, [dict size $nets] changed nets, $ends endpoints"
  exit 0
}

# THE LAYOUT'S FIGURES
# Spares, net lengths and endpoints as the revision found them, beside the unchanged layout's
set spares {}
set lengths [dict create]
set paths {}
set file [open $::env(PATHS_FOUND)]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    spare {
      lappend spares [lrange $fields 1 end]
    }
    net {
      lassign $fields kind name length cells driver
      dict set lengths $name [list $length [split $cells ,] $driver]
    }
    path {
      lappend paths [lrange $fields 1 end]
    }
    default {
      fail "unparsed line in $::env(PATHS_FOUND): $line"
    }
  }
}
close $file

set report [open $::env(PATHS_REPORT) w]
puts $report "# $check at the $corner corner through the nets that revision B changes: the revision's slack through them"
puts $report "# and the endpoint's worst slack in the revision, against the same endpoint's worst slack on the unchanged"
puts $report "# layout ($::env(PATHS_DB))"
puts $report [join {check endpoint through_ns revision_ns layout_ns change_ns startpoint} \t]
set worst 1e9
foreach path [lsort -real -index 2 $paths] {
  lassign $path path_check end slack overall start
  set before [endpoint_slack $end]
  set change [expr {$before eq "none" || $overall eq "none" ? "-" : [format %.3f [expr {$overall - $before}]]}]
  puts $report [join [list $path_check $end $slack $overall $before $change $start] \t]
  set worst [expr {min($worst, $slack)}]
}

# WIRE ADDED
# Each changed net's length against the same net on the unchanged layout, where a new net has none. A spare takes
# what its output net gained, and a share of what its input nets gained.
if {$corner eq "slow"} {
  puts $report ""
  puts $report [join {spare group master change from_logic_um output_wire_um input_wire_um} \t]
  foreach spare $spares {
    lassign $spare cell group master use away
    set output 0.0
    set input 0.0
    dict for {name entry} $lengths {
      lassign $entry length cells driver
      if {[lsearch -exact $cells $cell] < 0} {
        continue
      }
      set added [expr {$length - [routed_length $name]}]
      if {$driver eq $cell} {
        set output [expr {$output + $added}]
      } else {
        set input [expr {$input + $added / [llength $cells]}]
      }
    }
    puts $report [join [list $cell $group $master $use $away [format %.1f $output] [format %.1f $input]] \t]
  }
}
close $report
puts [format "PATHS: %s %s, %d endpoints, worst %.3f ns through the changed nets" $corner $check [llength $paths] $worst]
