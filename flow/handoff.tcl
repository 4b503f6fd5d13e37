set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist
set build $::env(FLOW_BUILD)
set handoff $::env(HANDOFF_BUILD)
set step $::env(HANDOFF_STEP)

proc fail {message} {
  puts "HANDOFF-ERROR: $message"
  exit 1
}

# CONSTRAINTS
# Each mode's SDC is written with the project's sourced files inlined, so it reads from any folder. The sign-off command's SDC
# procedures stay sourced from where it is installed.
proc flatten {path} {
  set file [open $path]
  set text ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*source\s+([^/\s]\S*)\s*$} $line -> inner]} {
      append text [flatten $inner]
    } else {
      append text $line \n
    }
  }
  close $file
  return $text
}

if {$step eq "constraints"} {
  # The functional constraints are the speed grade's, and scan shift is the same in every grade
  set sources [dict create func $::env(HANDOFF_FUNC_SDC) shift constraints/rast_shift.sdc]
  foreach mode {func shift} {
    set file [open $handoff/rast_$mode.sdc w]
    puts -nonewline $file [flatten [dict get $sources $mode]]
    close $file

    # The timing models take each mode's constraints without drivers, since a driving cell on the clock ports would
    # count into every arc. The port delays are the chip's side of each path and are left out too.
    set file [open $handoff/rast_${mode}_model.sdc w]
    foreach line [split [string trimright [flatten [dict get $sources $mode]] \n] \n] {
      if {![regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay)\s} $line]} {
        puts $file $line
      }
    }
    close $file
  }
  exit 0
}

# LIBRARIES
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef

# ABSTRACT
if {$step eq "abstract"} {
  read_db $build/final.odb
  write_abstract_lef $handoff/rast.lef
  exit 0
}

# ONE CORNER AND MODE
# Each corner's model is written in a session of its own, so that no clock-to-output of one corner reaches another's.
# The functional session extracts the corner's parasitics, and the shift session reads them.
set libraries [dict create \
  slow [list sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib] \
  typ [list sg13g2_stdcell_typ_1p20V_25C.lib ${sram}_typ_1p20V_25C.lib] \
  fast [list sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib]]
if {[dict exists $libraries $step]} {
  foreach library [dict get $libraries $step] {
    read_liberty $platform/lib/$library
  }
  set mode $::env(HANDOFF_MODE)
  read_db $build/final.odb
  set ::clock_tree_built 1
  tee -variable sdc_messages [list read_sdc $handoff/rast_${mode}_model.sdc]
  if {[regexp {(WARNING|ERROR)} $sdc_messages]} {
    fail "$handoff/rast_${mode}_model.sdc does not read cleanly"
  }
  source $platform/setRC.tcl

  # The model is timed on the parasitics that the hand-off carries. The rules are nominal only, so the slow and
  # fast corners take its capacitance times 1.12 and 0.88, as sign-off does.
  if {$mode eq "func"} {
    set cap_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $step]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $handoff/rast_${step}_nominal.spef
    exec python3 flow/spef_scale.py $handoff/rast_${step}_nominal.spef $cap_scale $handoff/rast_$step.spef
    file delete $handoff/rast_${step}_nominal.spef
  }
  read_spef $handoff/rast_$step.spef

  # Every driver with a load has parasitics. The spare cells' open outputs have none.
  tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    fail "no parasitic annotation report"
  }
  set open 0
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    # A pin on no net gives NULL
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ni {"" NULL} && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 ||
        [llength [get_ports -quiet -of_objects $net]] > 0)} {
      puts "HANDOFF-ERROR: $name drives a net without parasitics"
      incr open
    }
  }
  if {$open > 0} {
    exit 1
  }

  write_timing_model -library_name rast_${mode}_$step $handoff/rast_${mode}_$step.lib
  exit 0
}

if {$step ne "check"} {
  fail "no step $step"
}

# CHECK OF THE VIEWS
set views {rast.lef rast.v rast.gds rast_func.sdc rast_shift.sdc}
foreach corner {slow typ fast} {
  lappend views rast_func_$corner.lib rast_shift_$corner.lib rast_$corner.spef
}
foreach view $views {
  if {![file exists $handoff/$view] || [file size $handoff/$view] == 0} {
    fail "$handoff/$view is missing or empty"
  }
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# A piece of a large file, counted from its end where start is negative
proc part {path start count} {
  set file [open $path rb]
  seek $file [expr {$start < 0 ? max(0, [file size $path] + $start) : $start}]
  set text [read $file $count]
  close $file
  return $text
}

# Netlist ports, bit by bit
proc netlist_ports {path} {
  set netlist [read_text $path]
  if {![regexp {module rast \(([^;]*)\);} $netlist -> port_list] || ![regexp {endmodule\s*$} $netlist]} {
    fail "$path holds no whole module rast"
  }
  set ports {}
  foreach name [split [string map {, " "} $port_list]] {
    if {$name eq ""} {
      continue
    }
    if {[regexp "\\n\\s*(input|output|inout)\\s+\\\[(\\d+):(\\d+)\\\]\\s+$name;" $netlist -> direction high low]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    } elseif {[regexp "\\n\\s*(input|output|inout)\\s+$name;" $netlist]} {
      lappend ports $name
    } else {
      fail "$path: port $name has no declaration"
    }
  }
  return [lsort $ports]
}
set ports [netlist_ports $handoff/rast.v]
puts "HANDOFF: rast.v has [llength $ports] ports"

proc compare {view names} {
  global ports
  set missing [lmap port $ports { if {$port in $names} continue; set port }]
  set extra [lmap name $names { if {$name in $ports} continue; set name }]
  if {[llength $missing] > 0 || [llength $extra] > 0 || [llength $names] != [llength $ports]} {
    fail "$view: [llength $names] pins against [llength $ports] ports, missing {[lrange $missing 0 4]},\
      extra {[lrange $extra 0 4]}"
  }
}

# LEF pins, their use and layers
set lef [read_text $handoff/rast.lef]
if {![regexp {\nMACRO rast\n.*\nEND rast\n+END LIBRARY\s*$} $lef]} {
  fail "$handoff/rast.lef holds no whole macro rast"
}
if {![regexp {\n  OBS\n} $lef]} {
  fail "$handoff/rast.lef has no obstructions"
}
regexp {\n  SIZE (\S+) BY (\S+) ;} $lef -> width height
set signal_pins {}
set pin_layers {}
set pin ""
foreach line [split $lef \n] {
  if {[regexp {^  PIN (\S+)$} $line -> name]} {
    if {$pin ne ""} {
      fail "$handoff/rast.lef: pin $pin has no end"
    }
    set pin $name
    set use ""
    set layers {}
  } elseif {$pin eq ""} {
    continue
  } elseif {[regexp {^      LAYER (\S+) ;} $line -> layer]} {
    lappend layers $layer
  } elseif {$line eq "  END $pin"} {
    set layers [lsort -unique $layers]
    if {$use in {SIGNAL CLOCK} && [llength $layers] > 0} {
      lappend signal_pins $pin
      foreach layer $layers {
        dict incr pin_layers $layer
        if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
          fail "$handoff/rast.lef: pin $pin lies on $layer"
        }
      }
    } elseif {$layers ne "TopMetal1" || ![dict exists {VDD POWER VSS GROUND} $pin] ||
        [dict get {VDD POWER VSS GROUND} $pin] ne $use} {
      fail "$handoff/rast.lef: pin $pin is $use on {$layers}"
    }
    set pin ""
  } else {
    regexp {^    USE (\S+) ;} $line -> use
  }
}
if {$pin ne ""} {
  fail "$handoff/rast.lef: pin $pin has no end"
}
compare $handoff/rast.lef $signal_pins
puts "HANDOFF: rast.lef is $width by $height um, signal pins on layers: $pin_layers"

# Liberty pins
foreach corner {slow typ fast} {
  foreach mode {func shift} {
    set model $handoff/rast_${mode}_$corner.lib
    set liberty [read_text $model]
    if {[regexp -all {\{} $liberty] != [regexp -all {\}} $liberty] || ![regexp {\}\s*$} $liberty] ||
        ![regexp "cell \\(\"rast\"\\)" $liberty] || ![regexp "\nlibrary \\(rast_${mode}_$corner\\)" $liberty]} {
      fail "$model holds no whole cell rast in library rast_${mode}_$corner"
    }
    set pins [lmap {match name} [regexp -all -inline {\n\s*pin\("([^"]+)"\)} $liberty] { set name }]
    compare $model $pins
    if {![regexp {pg_pin\("VDD"\)} $liberty] || ![regexp {pg_pin\("VSS"\)} $liberty]} {
      fail "$model: no supply pins"
    }
  }
}
puts "HANDOFF: each model lists the [llength $ports] ports"

# Parasitics and layout are whole
foreach corner {slow typ fast} {
  if {![regexp {\*DESIGN "rast"} [part $handoff/rast_$corner.spef 0 256]] ||
      ![regexp {\n\*END\s*$} [part $handoff/rast_$corner.spef -256 256]]} {
    fail "$handoff/rast_$corner.spef is not whole"
  }
}
if {[string first "\x00\x04\x04\x00" [part $handoff/rast.gds -4096 4096]] < 0} {
  fail "$handoff/rast.gds has no end of library"
}
foreach mode {func shift} {
  set sdc [read_text $handoff/rast_$mode.sdc]
  if {[regexp {\n\s*source\s+[^/\s]} $sdc] || ![regexp {create_clock -name clk_acq} $sdc]} {
    fail "$handoff/rast_$mode.sdc still sources project files or has no clocks"
  }
}

# The text of each LEF pin, by name
proc lef_pins {path} {
  set pins [dict create]
  set pin ""
  foreach line [split [read_text $path] \n] {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
      dict set pins $pin ""
    } elseif {$pin ne ""} {
      dict append pins $pin $line\n
      if {$line eq "  END $pin"} {
        set pin ""
      }
    }
  }
  return $pins
}

# REVISION AGAINST THE BASE
# A revision keeps the base's ports and pin shapes, is clean in the XOR below Metal1 and has rewired spares
set base ""
if {[info exists ::env(HANDOFF_BASE)]} {
  set base $::env(HANDOFF_BASE)
}
if {$base ne ""} {
  foreach view {rast_xor.txt rast_spares.txt} {
    if {![file exists $handoff/$view] || [file size $handoff/$view] == 0} {
      fail "$handoff/$view is missing or empty"
    }
    lappend views $view
  }
  if {[netlist_ports $base/rast.v] ne $ports} {
    fail "$handoff/rast.v has other ports than $base/rast.v"
  }
  set base_pins [lef_pins $base/rast.lef]
  if {[dict size $base_pins] == 0 || [lef_pins $handoff/rast.lef] ne $base_pins} {
    fail "$handoff/rast.lef has other pins than $base/rast.lef"
  }
  puts "HANDOFF: ports and [dict size $base_pins] LEF pins as in $base"

  set xor [read_text $handoff/rast_xor.txt]
  if {![regexp {\nXOR: CLEAN below Metal1 [^\n]*} $xor clean] || [regexp {\nXOR-} $xor]} {
    fail "$handoff/rast_xor.txt is no clean XOR against the base"
  }
  puts "HANDOFF: [string trim $clean]"

  set used [dict create]
  foreach line [split [read_text $handoff/rast_spares.txt] \n] {
    set fields [split $line \t]
    if {[llength $fields] == 7 && [lindex $fields 5] ne "free"} {
      dict incr used [lindex $fields 5]
    }
  }
  if {[dict size $used] == 0} {
    fail "$handoff/rast_spares.txt shows no used spare"
  }
  puts "HANDOFF: spares used by change: $used"
}

foreach view $views {
  puts [format "HANDOFF: %-16s %12d bytes" $view [file size $handoff/$view]]
}
puts "HANDOFF: views consistent"
