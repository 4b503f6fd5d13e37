source eco/start.tcl

# The lattice groups only, since the hub cluster is kept for the saturation flag
set lattice {spare_[0-9]*}

# CREDIT TERM
# One free entry or none: bits 3 to 1 of the count are zero. Bits that reset to one are held as their complement,
# and an AND-OR-invert used as a NAND of them gives their OR. The NOR's unused inputs stay on their tie-low net.
set credit_low {}
set credit_gates {}
for {set bank 0} {$bank < 8} {incr bank} {
  set plain {}
  set inverse {}
  foreach bit {3 2 1} {
    set flop [register u_expander.credit_count\[[expr {4 * $bank + $bit}]\]]
    if {[complemented $flop]} {
      lappend inverse $flop
    } else {
      lappend plain $flop
    }
  }
  set inputs [lmap flop $plain {[$flop findITerm Q] getNet}]
  if {[llength $inverse] > 2} {
    eco_error "bank $bank holds more than two count bits as their complement"
  }
  if {[llength $inverse] > 0} {
    set gate [take_spare sg13g2_a22oi_1 [centre $inverse] $lattice]
    connect $gate A1 [[[lindex $inverse 0] findITerm Q] getNet]
    connect $gate A2 [[[lindex $inverse end] findITerm Q] getNet]
    lappend inputs [drive $gate credit_high_$bank]
  }
  set gate [take_spare sg13g2_nor4_1 [centre [concat $plain $inverse]] $lattice]
  foreach pin [lrange {A B C D} 0 [llength $inputs]-1] net $inputs {
    connect $gate $pin $net
  }
  lappend credit_low [drive $gate credit_low_$bank]
  lappend credit_gates $gate
}

set credit_ok {}
foreach half {0 1} {
  set inputs [lrange $credit_low [expr {4 * $half}] [expr {4 * $half + 3}]]
  set gate [take_spare sg13g2_nor4_1 [centre [lrange $credit_gates [expr {4 * $half}] [expr {4 * $half + 3}]]] $lattice]
  foreach pin {A B C D} net $inputs {
    connect $gate $pin $net
  }
  lappend credit_ok [drive $gate credit_ok_$half]
}

# HOLD TERM
# The request line is the OR of the bank requests, and three spare flops on clk_acq keep its last three cycles.
# They take the acquisition reset from the request register beside them.
set requests {}
set request_lines {}
for {set bank 0} {$bank < 8} {incr bank} {
  lappend requests [register u_readout.clear_request\[$bank\]]
  lappend request_lines [register_q u_readout.clear_request\[$bank\]]
}

set request_none {}
set request_gates {}
foreach half {0 1} {
  set gate [take_spare sg13g2_nor4_1 [centre [lrange $requests [expr {4 * $half}] [expr {4 * $half + 3}]]] $lattice]
  foreach pin {A B C D} net [lrange $request_lines [expr {4 * $half}] [expr {4 * $half + 3}]] {
    connect $gate $pin $net
  }
  lappend request_none [drive $gate request_none_$half]
  lappend request_gates $gate
}

# The AND-OR-invert acts as a NAND of its first pair, the second pair staying tied low
set pending_gate [take_spare sg13g2_a22oi_1 [centre $request_gates] $lattice]
connect $pending_gate A1 [lindex $request_none 0]
connect $pending_gate A2 [lindex $request_none 1]
set request_pending [drive $pending_gate request_pending]

set history {}
set history_flops {}
set source $request_pending
set previous $pending_gate
for {set stage 0} {$stage < 3} {incr stage} {
  set flop [take_spare sg13g2_sdfrbpq_1 [location $previous] $lattice clk_acq]
  connect $flop D $source
  connect $flop RESET_B [reset_net $flop [[[nearest $requests [location $flop]] findITerm RESET_B] getNet]]
  set source [flop_output $flop]
  lappend history $source
  lappend history_flops $flop
  set previous $flop
}

set gate [take_spare sg13g2_nor4_1 [centre [concat $history_flops [list $pending_gate]]] $lattice]
foreach pin {A B C D} net [concat [list $request_pending] $history] {
  connect $gate $pin $net
}
set port_free [drive $gate port_free]

# LONG WIRE TO THE READY FLOP
# A NOR4 of the smallest size cannot drive much more than 800 um within the library's slew limit at the slow corner.
# Where ECO_REPEAT_DISTANCE is above 0 and the NOR stands farther than that from the ready flop, two spare inverters
# near the middle of the way repeat its output. With 0 the net is one wire.
set ready [register u_ingest.rec_ready]
set repeat_distance $::env(ECO_REPEAT_DISTANCE)
lassign [location $gate] gate_x gate_y
lassign [location $ready] ready_x ready_y
set distance [expr {abs($gate_x - $ready_x) + abs($gate_y - $ready_y)}]
if {$repeat_distance > 0 && $distance > $repeat_distance} {
  set middle [list [expr {($gate_x + $ready_x) / 2.0}] [expr {($gate_y + $ready_y) / 2.0}]]
  foreach stage {0 1} {
    set inverter [take_spare sg13g2_inv_2 $middle $lattice]
    connect $inverter A $port_free
    set port_free [drive $inverter port_free_$stage]
  }
  puts [format "ECO: port_free repeated by two spare inverters, %.0f um from the NOR to the ready flop" $distance]
}

# READY INPUT
# The base stall stays as synthesis built it, and a NAND and an inverter beside the ready flop add both terms
if {[complemented $ready]} {
  eco_error "the ready flop holds its complement"
}
set ready_input [[$ready findITerm D] getNet]
set gate [take_spare sg13g2_nand4_1 [location $ready] $lattice]
foreach pin {A B C D} net [list $ready_input [lindex $credit_ok 0] [lindex $credit_ok 1] $port_free] {
  connect $gate $pin $net
}
set ready_low [drive $gate ready_low]
set inverter [take_spare sg13g2_inv_2 [location $ready] $lattice]
connect $inverter A $ready_low
connect $ready D [drive $inverter ready_next]

source eco/finish.tcl
