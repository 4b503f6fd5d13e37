lassign $argv netlist_file list_file output_file first_chain first_position second_chain second_position

proc fail {message} {
  puts stderr "SCAN-ERROR: $message"
  exit 1
}

# Flop names by chain and position, from scan_in
set chain -1
set input [open $list_file r]
while {[gets $input line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    set flops($chain) {}
  } else {
    lappend flops($chain) $line
  }
}
close $input

set input [open $netlist_file r]
set text [read $input]
close $input

# Start and end of the net name inside the .SCD( ) of a flop
proc scan_input {name} {
  if {![regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    set name "\\$name "
  }
  set start [string first " $name (" $::text]
  if {$start < 0} {
    fail "no instance $name"
  }
  set first [string first ".SCD(" $::text $start]
  if {$first < 0} {
    fail "$name has no SCD pin"
  }
  incr first 5
  return [list $first [expr {[string first ")" $::text $first] - 1}]]
}

# SWAP
# The two flops take each other's scan input, so each chain's head runs on into the other's tail
lassign [scan_input [lindex $flops($first_chain) $first_position]] first_start first_end
lassign [scan_input [lindex $flops($second_chain) $second_position]] second_start second_end
set first_net [string range $text $first_start $first_end]
set second_net [string range $text $second_start $second_end]
if {$first_start > $second_start} {
  set text [string replace $text $first_start $first_end $second_net]
  set text [string replace $text $second_start $second_end $first_net]
} else {
  set text [string replace $text $second_start $second_end $first_net]
  set text [string replace $text $first_start $first_end $second_net]
}

set output [open $output_file w]
puts -nonewline $output $text
close $output
puts "swapped scan inputs '$first_net' and '$second_net'"
