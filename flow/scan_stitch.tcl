set stage_input 4_2_spares.odb
source flow/setup.tcl

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# The first register of a synchronizer (rast_sync, rast_reset_sync) is named stage
proc is_first_stage {name} {
  return [regexp {(^|[./])stage(\\?\[[0-9]+\\?\])?($|\$|_reg)} $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Serpentine order over stripes 30 um high, west to east in even stripes and back in odd ones
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set stripe [expr {int($y / 30.0)}]
    lappend keyed [list $stripe [expr {$stripe % 2 ? -$x : $x}] $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# DOMAINS
# Chains 0 to 6 share the clk_acq flops in equal parts, chain 7 takes the clk_disp flops
set domain [dict create]
foreach clock {clk_acq clk_disp} {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[dict exists $domain $inst]} {
      puts "FLOW-ERROR: [$inst getName] is clocked by both clocks"
      exit 1
    }
    dict set domain $inst $clock
  }
}
set flops [dict create clk_acq {} clk_disp {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $domain $inst]} {
    puts "FLOW-ERROR: scan flop [$inst getName] has no clock"
    exit 1
  }
  dict lappend flops [dict get $domain $inst] $inst
}

set acq_chains 7
set acq_order [serpentine [dict get $flops clk_acq]]
set acq_count [llength $acq_order]
set chains {}
set clocks {}
for {set i 0} {$i < $acq_chains} {incr i} {
  set first [expr {$i * $acq_count / $acq_chains}]
  set last [expr {($i + 1) * $acq_count / $acq_chains - 1}]
  lappend chains [lrange $acq_order $first $last]
  lappend clocks clk_acq
}
lappend chains [serpentine [dict get $flops clk_disp]]
lappend clocks clk_disp

# CHAIN ENDS
# A chain runs from the end nearer its scan_in pin. A synchronizer's first stage never ends a chain, since scan_out
# would then carry a register that may be metastable.
set ordered {}
foreach chain $chains {
  set index [llength $ordered]
  set pin [lindex [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBoxes] 0]
  set pin_x [expr {[$pin xMin] / double($dbu)}]
  set pin_y [expr {[$pin yMin] / double($dbu)}]
  lassign [centre [lindex $chain 0]] head_x head_y
  lassign [centre [lindex $chain end]] tail_x tail_y
  if {abs($tail_x - $pin_x) + abs($tail_y - $pin_y) < abs($head_x - $pin_x) + abs($head_y - $pin_y)} {
    set chain [lreverse $chain]
  }
  if {[is_first_stage [[lindex $chain end] getName]]} {
    set last [llength $chain]
    while {[incr last -1] >= 0 && [is_first_stage [[lindex $chain $last] getName]]} {}
    if {$last < 0} {
      puts "FLOW-ERROR: chain $index holds only first stages of synchronizers"
      exit 1
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
  }
  lappend ordered $chain
}

# Removes a cell whose outputs reach nothing, and then the cells that fed only it
proc remove_dead {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
        return
      }
    }
  }
  set drivers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers [$other getInst]
        }
      }
    }
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  foreach driver [lsort -unique $drivers] {
    remove_dead $driver
  }
}

# STITCH
# Each flop's Q feeds the next one's SCD. The tie that held scan_out low is taken off, and a buffer drives the port.
set scan_out_master [$db findMaster sg13g2_buf_2]
set index -1
foreach chain $ordered {
  incr index
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_term connect $net
  }
  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_q"]
      $q connect $net
    }
  }

  set out_term [$block findBTerm "scan_out\[$index\]"]
  set out_net [$out_term getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_dead $driver
    }
  }
  lassign [centre [lindex $chain end]] x y
  set buffer [odb::dbInst_create $block $scan_out_master "scan_out${index}_buffer"]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out_net
}
global_connect

# CHAIN LIST
# One header line a chain, then its flops from scan_in to scan_out, named as in the netlist
set list [open $build/scan_chains.txt w]
set index 0
foreach chain $ordered clock $clocks {
  puts $list "chain $index clock $clock in scan_in\[$index\] out scan_out\[$index\] length [llength $chain]"
  foreach inst $chain {
    puts $list [string map {\\ {}} [$inst getName]]
  }
  puts "FLOW: chain $index on $clock, [llength $chain] flops"
  incr index
}
close $list

check_constrained
write_db $build/4_3_scan_stitch.odb
