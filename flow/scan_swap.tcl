set stage_input 1_floorplan.odb
source flow/setup.tcl

set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  puts "FLOW-ERROR: no scan_en net"
  exit 1
}

# MUX-D TWINS
# The flop's pins keep their nets under the same names on the twin, and its scan enable goes to scan_en at once, so
# placement times the functional path alone. The database cannot change a master whose pins differ, so each flop is
# rebuilt under its own name.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regsub {^sg13g2_df} $master_name sg13g2_sdf twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    puts "FLOW-ERROR: $master_name has no scan twin"
    exit 1
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  $scan_flop setDoNotTouch $dont_touch
  incr swapped
}
puts "FLOW: $swapped flops swapped for their scan twins"

# Every edge-triggered register but the SRAMs must now have a scan input
set plain 0
foreach register [all_registers -edge_triggered -cells] {
  set master_name [get_property [get_property $register liberty_cell] name]
  if {$master_name ne $sram && ![string match sg13g2_sdf* $master_name]} {
    puts "FLOW-ERROR: [get_full_name $register] ($master_name) has no scan input"
    incr plain
  }
}
if {$plain > 0} {
  exit 1
}

write_db $build/2_scan_swap.odb
