foreach {name value} $argv {
  set $name $value
}

proc fail {message} {
  puts "SPARE-ERROR: $message"
  exit 1
}

# Reads a table of scripts/spare_map.tcl into a dict of cell name to {group master x y pins}
proc read_table {path} {
  if {![file exists $path]} {
    fail "no spare table $path"
  }
  set file [open $path]
  set cells [dict create]
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "cell"} {
      dict set cells [lindex $fields 2] [lrange $fields 1 end]
    }
  }
  close $file
  if {[dict size $cells] == 0} {
    fail "$path holds no spare cell"
  }
  return $cells
}

# Pins whose net or outside loads differ, or the whole cell where it is missing on one side
proc rewired {before after} {
  if {$before eq "" || $after eq ""} {
    return [expr {$after eq "" ? "removed" : "added"}]
  }
  set old [dict create]
  foreach pin [split [lindex $before 5] " "] {
    dict set old [lindex [split $pin =] 0] $pin
  }
  set changed {}
  foreach pin [split [lindex $after 5] " "] {
    set name [lindex [split $pin =] 0]
    if {![dict exists $old $name] || [dict get $old $name] ne $pin} {
      lappend changed $name
    }
  }
  return $changed
}

proc short {master} {
  return [string map {sg13g2_ ""} $master]
}

# USED CELLS
# A spare is used by a revision when its connections differ from the base
set base_cells [read_table $base]
set revision_cells [read_table $revision]
set change_cells [dict create]
foreach {change path} $changes {
  dict set change_cells $change [read_table $path]
}
set names [lsort -dictionary [lsort -unique [concat [dict keys $base_cells] [dict keys $revision_cells]]]]
set used [dict create]
foreach name $names {
  set before [expr {[dict exists $base_cells $name] ? [dict get $base_cells $name] : ""}]
  set after [expr {[dict exists $revision_cells $name] ? [dict get $revision_cells $name] : ""}]
  set pins [rewired $before $after]
  if {[llength $pins] == 0} {
    continue
  }
  set by {}
  foreach {change cells} $change_cells {
    set single [expr {[dict exists $cells $name] ? [dict get $cells $name] : ""}]
    if {[llength [rewired $before $single]] > 0} {
      lappend by $change
    }
  }
  if {[llength $by] == 0} {
    set by [list revision]
  }
  dict set used $name [list [join $by +] $pins]
}
puts "SPARE: [dict size $used] of [dict size $base_cells] spare cells used"

# A cell that a change used alone and the revision leaves as it was shows that the changes were not merged as made
dict for {change cells} $change_cells {
  foreach name [dict keys $cells] {
    set before [expr {[dict exists $base_cells $name] ? [dict get $base_cells $name] : ""}]
    if {![dict exists $used $name] && [llength [rewired $before [dict get $cells $name]]] > 0} {
      puts "SPARE: $name is used by $change alone but not by the revision"
    }
  }
}

# HAND-OFF MAP
# Every spare cell of the revision, with its place, and the change that used it
if {[info exists map]} {
  set file [open $map w]
  puts $file "# Spare cells of $revision against $base, written by scripts/spare_report.tcl"
  puts $file "# group cell master x_um y_um use rewired_pins"
  dict for {name cell} $revision_cells {
    lassign $cell group cell_name master x y
    set use free
    set pins -
    if {[dict exists $used $name]} {
      lassign [dict get $used $name] use pins
      set pins [join $pins ,]
    }
    puts $file [join [list $group $name $master $x $y $use $pins] \t]
  }
  close $file
  puts "SPARE: $map written"
}
if {![info exists doc]} {
  exit 0
}

# DOCUMENT
# The note keeps its text above the marker, and the tables below it are written again on every run
set marker ".. The tables below are generated"
set file [open $doc]
set text [read $file]
close $file
set cut [string first $marker $text]
if {$cut < 0} {
  fail "$doc has no line starting with '$marker'"
}
set rst [string range $text 0 [expr {$cut - 1}]]
append rst "$marker by scripts/spare_report.tcl from the spare tables that scripts/spare_map.tcl\n"
append rst "   writes of each database (make spare-map). They are not edited by hand.\n\n"

# Used spares
append rst "Used spares\n~~~~~~~~~~~\n\n"
append rst ".. csv-table::\n   :header: \"Change\", \"Cell\", \"Type\", \"x (um)\", \"y (um)\", \"Pins rewired\"\n"
append rst "   :widths: 10 34 14 12 12 18\n\n"
foreach name [lsort -dictionary [dict keys $used]] {
  lassign [dict get $used $name] by pins
  set cell [expr {[dict exists $revision_cells $name] ? [dict get $revision_cells $name] : [dict get $base_cells $name]}]
  lassign $cell group cell_name master x y
  append rst "   $by, $name, [short $master], $x, $y, \"[join $pins {, }]\"\n"
}
append rst \n

# What is left
set placed [dict create]
set left [dict create]
set groups [dict create]
dict for {name cell} $base_cells {
  lassign $cell group cell_name master x y
  dict incr placed $master
  if {![dict exists $used $name]} {
    dict incr left $master
  }
  dict lappend groups $group $name
}
set untouched 0
set hub_gates 0
set hub_flops 0
dict for {group members} $groups {
  set touched 0
  foreach name $members {
    if {[dict exists $used $name]} {
      set touched 1
    } elseif {[string match spare_hub_* $group] && ![string match *_tie* $name]} {
      incr [expr {[string match *_flop* $name] ? "hub_flops" : "hub_gates"}]
    }
  }
  if {!$touched} {
    incr untouched
  }
}
append rst "Left for a later stepping\n~~~~~~~~~~~~~~~~~~~~~~~~~\n\n"
append rst "Of [dict size $groups] groups, $untouched are untouched. "
append rst "The hub cluster keeps $hub_gates gates and $hub_flops flops.\n\n"
append rst ".. list-table::\n   :header-rows: 1\n\n"
append rst "   * - Type\n     - Placed\n     - Used\n     - Left\n"
foreach master [lsort [dict keys $placed]] {
  set count [dict get $placed $master]
  set free [expr {[dict exists $left $master] ? [dict get $left $master] : 0}]
  append rst "   * - [short $master]\n     - $count\n     - [expr {$count - $free}]\n     - $free\n"
}
append rst \n

# Every group
append rst "Spare groups\n~~~~~~~~~~~~\n\n"
append rst "Each group is one row of cells. The place is the lower left corner of its first cell.\n\n"
append rst ".. csv-table::\n   :header: \"Group\", \"x (um)\", \"y (um)\", \"Cells\"\n   :widths: 20 12 12 56\n\n"
foreach group [lsort -dictionary [dict keys $groups]] {
  set x 1e9
  set y 0
  set counts [dict create]
  foreach name [dict get $groups $group] {
    lassign [dict get $base_cells $name] cell_group cell_name master cell_x cell_y
    if {$cell_x < $x} {
      set x $cell_x
      set y $cell_y
    }
    dict incr counts [short $master]
  }
  set cells {}
  dict for {master count} $counts {
    lappend cells [expr {$count > 1 ? "$count $master" : $master}]
  }
  append rst "   $group, $x, $y, \"[join $cells {, }]\"\n"
}

set file [open $doc w]
puts -nonewline $file $rst
close $file
puts "SPARE: $doc written"
