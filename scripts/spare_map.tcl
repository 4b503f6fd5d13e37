set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_db $::env(SPARE_DATABASE)

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set table [open $::env(SPARE_TABLE) w]

proc microns {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

# OUTLINE AND MACROS
set outline {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lappend outline [microns [lindex $point 0]] [microns [lindex $point 1]]
}
puts $table [join [list outline {*}$outline] \t]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $table [join [list macro [$inst getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] \
      [microns [$box yMax]]] \t]
  }
}

# SPARE CELLS
# A spare is named after its group and role (spare_12_nand40, spare_hub_flops_flop3). Each signal pin is written with
# its net, and each output also with the loads that lie outside the group, since a tie or a gate that is used in a
# change gains loads there.
set spares 0
foreach inst [$block getInsts] {
  if {![regexp {^(spare_.+)_[a-z]+[0-9]+$} [$inst getName] -> group]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend pins "[[$iterm getMTerm] getName]=-"
      continue
    }
    set pin "[[$iterm getMTerm] getName]=[$net getName]"
    if {[$iterm isOutputSignal]} {
      set loads {}
      foreach load [$net getITerms] {
        set name [[$load getInst] getName]
        if {![string match ${group}_* $name]} {
          lappend loads $name/[[$load getMTerm] getName]
        }
      }
      foreach port [$net getBTerms] {
        lappend loads [$port getName]
      }
      if {[llength $loads] > 0} {
        append pin ">[join [lsort $loads] ,]"
      }
    }
    lappend pins $pin
  }
  lassign [$inst getLocation] x y
  puts $table [join [list cell $group [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] \
    [join [lsort $pins] " "]] \t]
  incr spares
}
close $table

if {$spares == 0} {
  puts "SPARE-ERROR: $::env(SPARE_DATABASE) holds no spare cell"
  exit 1
}
puts "SPARE: $spares spare cells of $::env(SPARE_DATABASE) written to $::env(SPARE_TABLE)"
