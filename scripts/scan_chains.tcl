lassign $argv list_file include_file

# Chains 0 to 6 on clk_acq, chain 7 on clk_disp
set chain_count 8
set clocks {clk_acq clk_acq clk_acq clk_acq clk_acq clk_acq clk_acq clk_disp}

proc fail {message} {
  puts stderr "SCAN-ERROR: $message"
  exit 1
}

if {[catch {open $list_file r} input]} {
  fail "cannot read $list_file"
}

# PARSE
set chain -1
set line_number 0
while {[gets $input line] >= 0} {
  incr line_number
  if {[regexp {^chain (\d+) clock (\S+) in scan_in\[(\d+)\] out scan_out\[(\d+)\] length (\d+)$} $line \
      -> index clock in_index out_index length]} {
    if {$index != $chain + 1 || $in_index != $index || $out_index != $index} {
      fail "$list_file:$line_number: chain $index out of order or on the wrong ports"
    }
    if {$index >= $chain_count || $clock ne [lindex $clocks $index]} {
      fail "$list_file:$line_number: chain $index on $clock"
    }
    set chain $index
    set listed($chain) $length
    set flops($chain) {}
  } elseif {$chain >= 0 && [regexp {^\S+$} $line]} {
    lappend flops($chain) $line
  } else {
    fail "$list_file:$line_number: cannot parse '$line'"
  }
}
close $input

if {$chain != $chain_count - 1} {
  fail "$list_file holds [expr {$chain + 1}] chains, not $chain_count"
}
for {set index 0} {$index < $chain_count} {incr index} {
  if {[llength $flops($index)] != $listed($index)} {
    fail "chain $index lists [llength $flops($index)] flops under a length of $listed($index)"
  }
}

# INCLUDE
# Lengths and clocks as parameters, and the output of every flop in chain order, so that the bench can read the
# loaded chains
set lengths {}
set domains {}
set longest 0
for {set index 0} {$index < $chain_count} {incr index} {
  lappend lengths $listed($index)
  lappend domains [expr {[lindex $clocks $index] eq "clk_disp"}]
  set longest [expr {max($longest, $listed($index))}]
}

set output [open $include_file w]
puts $output "localparam int CHAIN_COUNT = $chain_count;"
puts $output "localparam int LONGEST_CHAIN = $longest;"
puts $output "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
puts $output "localparam bit CHAIN_ON_DISP \[CHAIN_COUNT\] = '{[join $domains {, }]};"
puts $output "wire \[LONGEST_CHAIN-1:0\] chain_state \[CHAIN_COUNT\];"
for {set index 0} {$index < $chain_count} {incr index} {
  set position 0
  foreach name $flops($index) {
    if {![regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
      set name "\\$name "
    }
    puts $output "assign chain_state\[$index\]\[$position\] = dut.$name.Q;"
    incr position
  }
}
close $output
puts "scan chains: [join $lengths { }] flops"
