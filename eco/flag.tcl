source eco/start.tcl

# The hub cluster first, and the lattice groups only if it runs short
set cluster {spare_hub_* spare_[0-9]*}

# LANES AT 255
# Lanes 0 to 4 take two NAND4 each, lanes 5 and 6 four AND-OR-inverts as NAND2 (second pair tied low), and lane 7
# two of those and two AND-ORs as AND2 (third input tied low) behind inverters. A NOR over each lane's NANDs is
# high when the lane is all ones.
set lane_full {}
set lane_gates {}
for {set lane 0} {$lane < 8} {incr lane} {
  set bits {}
  set data {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend bits [register u_readout.fifo_write_data\[[expr {8 * $lane + $bit}]\]]
    lappend data [register_q u_readout.fifo_write_data\[[expr {8 * $lane + $bit}]\]]
  }
  set nand_nets {}
  if {$lane < 5} {
    foreach half {0 1} {
      set gate [take_spare sg13g2_nand4_1 [centre [lrange $bits [expr {4 * $half}] [expr {4 * $half + 3}]]] $cluster]
      foreach pin {A B C D} net [lrange $data [expr {4 * $half}] [expr {4 * $half + 3}]] {
        connect $gate $pin $net
      }
      lappend nand_nets [drive $gate lane_${lane}_part_$half]
    }
  } else {
    for {set pair 0} {$pair < 4} {incr pair} {
      set flops [lrange $bits [expr {2 * $pair}] [expr {2 * $pair + 1}]]
      set nets [lrange $data [expr {2 * $pair}] [expr {2 * $pair + 1}]]
      if {$lane < 7 || $pair < 2} {
        set gate [take_spare sg13g2_a22oi_1 [centre $flops] $cluster]
        connect $gate A1 [lindex $nets 0]
        connect $gate A2 [lindex $nets 1]
        lappend nand_nets [drive $gate lane_${lane}_part_$pair]
        continue
      }
      set gate [take_spare sg13g2_a21o_1 [centre $flops] $cluster]
      connect $gate A1 [lindex $nets 0]
      connect $gate A2 [lindex $nets 1]
      set both [drive $gate lane_${lane}_both_$pair]
      set inverter [take_spare sg13g2_inv_2 [location $gate] $cluster]
      connect $inverter A $both
      lappend nand_nets [drive $inverter lane_${lane}_part_$pair]
    }
  }
  set gate [take_spare sg13g2_nor4_1 [centre [concat {*}[lmap net $nand_nets {drivers $net}]]] $cluster]
  foreach pin [lrange {A B C D} 0 [llength $nand_nets]-1] net $nand_nets {
    connect $gate $pin $net
  }
  lappend lane_full [drive $gate lane_${lane}_full]
  lappend lane_gates $gate
}

# ANY LANE, RASTER WORDS ONLY
# Two NORs over the lanes are low when some lane is full, and inverters make that a hit of each half. A raster word
# is a valid hub word that is no reply.
set half_hit {}
foreach half {0 1} {
  set gates [lrange $lane_gates [expr {4 * $half}] [expr {4 * $half + 3}]]
  set gate [take_spare sg13g2_nor4_1 [centre $gates] $cluster]
  foreach pin {A B C D} net [lrange $lane_full [expr {4 * $half}] [expr {4 * $half + 3}]] {
    connect $gate $pin $net
  }
  set none [drive $gate lanes_none_$half]
  set inverter [take_spare sg13g2_inv_2 [location $gate] $cluster]
  connect $inverter A $none
  lappend half_hit [drive $inverter lanes_hit_$half]
}

set hub_valid [register u_readout.hub_valid]
set hub_reply [register u_readout.hub_reply]
set inverter [take_spare sg13g2_inv_2 [location $hub_reply] $cluster]
connect $inverter A [register_q u_readout.hub_reply]
set raster_word_gate [take_spare sg13g2_a21o_1 [centre [list $hub_valid $inverter]] $cluster]
connect $raster_word_gate A1 [register_q u_readout.hub_valid]
connect $raster_word_gate A2 [drive $inverter hub_raster]
set raster_word [drive $raster_word_gate hub_raster_word]

set gate [take_spare sg13g2_a21o_1 [location $raster_word_gate] $cluster]
connect $gate A1 [lindex $half_hit 1]
connect $gate A2 $raster_word
set hit_high [drive $gate saturation_high]
set set_gate [take_spare sg13g2_a21o_1 [location $gate] $cluster]
connect $set_gate A1 [lindex $half_hit 0]
connect $set_gate A2 $raster_word
connect $set_gate B1 $hit_high
set saturation_seen [drive $set_gate saturation_seen]

# STICKY FLAG
# A read of STATUS clears the sticky bits with one net, the AND term that each sticky bit's next state shares with
# its own output. The flag's next state is set | (flag & that net), in one more AND-OR.
proc keep_term {sticky} {
  set flop [register $sticky]
  set own [register_q $sticky]
  set gate [drivers [[$flop findITerm D] getNet]]
  if {[llength $gate] != 1 || ![string match sg13g2_a21o_* [[$gate getMaster] getName]]} {
    eco_error "$sticky is not fed by one AND-OR"
  }
  foreach {pin other} {A1 A2 A2 A1} {
    if {[[$gate findITerm $pin] getNet] eq $own} {
      return [[$gate findITerm $other] getNet]
    }
  }
  eco_error "$sticky does not feed back into its AND-OR"
}
set keep [keep_term u_ingest.aborted_sticky]
if {$keep ne [keep_term u_ingest.flushed_sticky]} {
  eco_error "the sticky status bits do not share their clear"
}

set flag [take_spare sg13g2_sdfrbpq_1 [location $set_gate] {spare_hub_flops* spare_[0-9]*} clk_acq]
set flag_gate [take_spare sg13g2_a21o_1 [location $flag] $cluster]
connect $flag_gate A1 [flop_output $flag]
connect $flag_gate A2 $keep
connect $flag_gate B1 $saturation_seen
connect $flag D [drive $flag_gate saturated_next]
connect $flag RESET_B [reset_net $flag [[$hub_valid findITerm RESET_B] getNet]]

# READ PATH
# STATUS bit 8 takes the flag in place of its tie, and REVISION bit 4 moves to a tie-high net of the same field
set status_pin [tied_read_pin 8]
connect [$status_pin getInst] [[$status_pin getMTerm] getName] [flop_output $flag]

set revision_pin [tied_read_pin 4]
set high_ties {}
foreach inst [$block getInsts] {
  if {[string match {u_revision*} [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_tiehi"} {
    lappend high_ties $inst
  }
}
set tie [nearest $high_ties [location [$revision_pin getInst]]]
connect [$revision_pin getInst] [[$revision_pin getMTerm] getName] [[$tie findITerm L_HI] getNet]

source eco/finish.tcl
