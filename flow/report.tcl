# Setup and hold of each path group at each corner, and the cell area, into the stage's report and the log. The
# recovery checks of the resets form the group asynchronous.
proc report_stage {name} {
  global build
  set report $build/${name}_timing.rpt
  set file [open $report w]
  foreach corner {slow fast} {
    foreach group {clk_acq clk_disp asynchronous} {
      foreach {check delay} {setup max hold min} {
        set worst ""
        set total 0.0
        set ends 0
        foreach path_end [find_timing_paths -path_group $group -path_delay $delay -scenes $corner \
            -group_path_count 100000 -endpoint_path_count 1] {
          set slack [get_property $path_end slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
          if {$slack < 0} {
            set total [expr {$total + $slack}]
          }
          incr ends
        }
        if {$ends == 0} {
          set line [format "%-5s %-13s %-5s no endpoints" $corner $group $check]
        } else {
          set line [format "%-5s %-13s %-5s WNS %7.3f ns  TNS %9.3f ns  endpoints %d" $corner $group $check $worst \
            $total $ends]
        }
        puts $file $line
        puts "FLOW: $line"
      }
    }
  }
  close $file

  tee -append -file $report {report_design_area}
  tee -quiet -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow}
  foreach corner {slow fast} {
    tee -quiet -append -file $report [list report_checks -path_delay max -scenes $corner -group_path_count 3 \
      -fields {slew cap fanout} -digits 3]
    tee -quiet -append -file $report [list report_checks -path_delay min -scenes $corner -group_path_count 3 -digits 3]
  }
}

# The timer lists an input port that drives nothing as an unconstrained endpoint once its delay counts from a
# register's clock pin. Such a port has no path to constrain, so it is named and passed. Anything else fails.
proc check_constrained_behind_tree {} {
  tee -variable setup_messages {check_setup -verbose}
  set unloaded {}
  set failed 0
  foreach line [split $setup_messages \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Warning: There (are|is) [0-9]+ unconstrained endpoints?\.$} $line]} {
      continue
    }
    set bterm [[ord::get_db_block] findBTerm $line]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL" &&
        [llength [[$bterm getNet] getITerms]] == 0} {
      lappend unloaded $line
      continue
    }
    puts "FLOW-ERROR: $line"
    incr failed
  }
  if {$failed > 0} {
    puts "FLOW-ERROR: the constraints leave endpoints, ports or clocks open"
    exit 1
  }
  if {[llength $unloaded] > 0} {
    puts "FLOW: input ports that drive nothing: $unloaded"
  }
}
