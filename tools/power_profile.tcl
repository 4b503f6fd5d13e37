# POWER OF THE WORKLOAD'S PORT TEST
# The test's port VCD replayed on the routed layout at the typical corner, once at zero delay and once with gate
# delays so that glitches count. Inputs come from PROFILE_DB, PROFILE_SPEF, PROFILE_SDC, PROFILE_VCD and
# PROFILE_SCOPE, and each report goes to PROFILE_OUT.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist
set out $::env(PROFILE_OUT)

proc fail {message} {
  puts "PROFILE-ERROR: $message"
  exit 1
}

foreach file [list $::env(PROFILE_DB) $::env(PROFILE_SPEF) $::env(PROFILE_SDC) $::env(PROFILE_VCD)] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

# LAYOUT AT THE TYPICAL CORNER
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/${sram}_typ_1p20V_25C.lib
read_db $::env(PROFILE_DB)
set ::clock_tree_built 1
tee -variable sdc_messages [list read_sdc $::env(PROFILE_SDC)]
if {[regexp {(WARNING|ERROR)} $sdc_messages]} {
  fail "$::env(PROFILE_SDC) does not read cleanly"
}
tee -variable spef_messages [list read_spef $::env(PROFILE_SPEF)]
if {[regexp {ERROR} $spef_messages]} {
  fail "$::env(PROFILE_SPEF) does not read cleanly"
}

# ZERO DELAY, THEN WITH GLITCHES
foreach {name options} {zero_delay {} glitch {-glitch}} {
  set start [clock milliseconds]
  if {[catch {tee -file $out/$name.txt [list report_power_profile -input_vcd $::env(PROFILE_VCD) \
        -scope $::env(PROFILE_SCOPE) -port_nets {*}$options]} message]} {
    fail "report_power_profile $options: $message"
  }
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  tee -file $out/${name}_report_power.txt {report_power}
  puts "PROFILE $name [format %.1f $seconds] s"
}
