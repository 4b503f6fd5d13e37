foreach {name value} $argv {
  set $name $value
}

# INPUTS
# eqcheck reads its inputs from a folder below the one it runs in, never through a link
set folder [file normalize $folder]
file mkdir $folder/in
file delete -force $folder/in/stages
file copy $stages $folder/in/stages

# Ports that only the layout drives, such as the scan outputs, become plain wires in the copy of the netlist
set source [open $netlist]
set text [read $source]
close $source
set header [string first "module $top" $text]
if {$header < 0} {
  error "$netlist has no module $top"
}
set open [string first ( $text $header]
set close [string first ) $text $open]
set ports [string map {, " "} [string range $text $open+1 $close-1]]
foreach port $remove {
  set ports [lsearch -all -inline -not -exact $ports $port]
  if {![regsub -line [format {^(\s*)output(\s[^;]*\m%s)\s*;} $port] $text {\1wire\2;} text]} {
    error "$netlist has no output $port"
  }
}
set text [string replace $text $open+1 $close-1 [join $ports ", "]]
set copy [open $folder/in/net.v w]
puts -nonewline $copy $text
close $copy

# JOB
# An x that the reference writes may take any value only where its findings show one
set golden_x free
set found [open $findings]
foreach line [split [read $found] \n] {
  if {[lindex [split $line " "] 0] in {x undriven full_case parallel_case}} {
    set golden_x dont_care
  }
}
close $found
proc quoted {words} {
  return "\[[join [lmap word $words {string cat ' $word '}] {, }]\]"
}
set job [open $folder/job.yaml w]
puts $job {input_paths:}
puts $job {  - ['in/ref.v', 'in/ref.v.boxes']}
puts $job {  - ['in/net.v', 'in/ref.v.boxes']}
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [quoted $libs]"
puts $job {mode: replace}
puts $job "golden_x: $golden_x"
puts $job {coarse_cells: true}
puts $job "clock: [quoted $clocks]"
puts $job {control_rule: off}
puts $job "constants: {[join [lmap {port value} $constants {string cat $port ": " $value}] {, }]}"
puts $job {hints: ['in/stages']}
puts $job "budget_wall_s: $budget"
puts $job "threads: $threads"
puts $job {report_json: 'report.json'}
puts $job {log_file: 'eqcheck.log'}
close $job
