foreach {name value} $argv {
  set $name $value
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist

# LIBRARIES
# The slow corner sets the time unit, so it is read first and the SRAM view last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef
set_thread_count $threads

# CELLS
# Pads, scan flops, delay cells and three-state drivers are placed by hand or by the layout flow. Clock gating is
# not inferred, so the instantiated clock gates are the only ones.
set_dont_use -quiet {sg13g2_IOPad*}
set_dont_use {sg13g2_sdfbbp_1 sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_dfrbp_2}
set_dont_use {sg13g2_dlygate4sd* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_antennanp}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# DESIGN
set parameters {}
if {$depth ne ""} {
  lappend parameters -parameter COALESCER_DEPTH=$depth
}
read_rtl -top rast {*}$parameters $sources
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $sdc

# Synthesis aims 5% beyond the late derate of layout, which leaves room for wires and repair
set_timing_derate -late 1.10 -cell_delay

synthesize -effort high -stages $out/stages

# NETLIST AND REPORTS
write_netlist $out/rast.v

# Reports time against the constraints' own derate
set_timing_derate -late 1.05 -cell_delay
report_cell_usage > $out/cell_usage.txt
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 4 > $out/paths.txt

# CELL COUNT
# Buffers and ties are left out of logic_cells, since layout adds and removes them freely
set logic_cells 0
set buffers 0
set ties 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set area [get_property $cell area]
  if {[get_property $cell is_macro]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[get_property $cell is_buffer]} {
    incr buffers
  } elseif {[string match sg13g2_tie* [get_property $cell ref_name]]} {
    incr ties
  } else {
    incr logic_cells
  }
}

set summary [open $out/summary.txt w]
puts $summary "cells [llength [get_cells *]]"
puts $summary "logic_cells $logic_cells"
puts $summary "buffers $buffers"
puts $summary "ties $ties"
puts $summary "macros $macros"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
# The worst slack reads 1e30 where no path is timed
set worst [worst_slack -max]
puts $summary "setup_wns_ns [expr {$worst > 1e29 ? "none" : [format %.3f $worst]}]"
puts $summary "setup_tns_ns [format %.3f [total_negative_slack -max]]"

# The estimate of the layout lists its latest path first
set estimate [open $out/estimate.txt]
if {![regexp {slack (-?[0-9.]+)} [read $estimate] -> estimate_slack]} {
  set estimate_slack none
}
close $estimate
puts $summary "estimate_slack_ns $estimate_slack"
close $summary
