# ---------------------------------------------------------------------------
# final.tcl  Fill, final database, netlist and reports
# ---------------------------------------------------------------------------

set build $::env(BUILD_DIR)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source flow/corners.tcl
read_db $build/6_1_eco.odb

set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
source flow/routed_margins.tcl

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Plain fillers only, since decap cells placed after routing can break
# spacing to the wires. Each threshold has its own implant, so each gets
# its own fillers.
filler_placement [concat {*}[lmap flavour {L R SL} {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Final views
# ---------------------------------------------------------------------------

# Every view is written before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/final.v

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef

proc slack {side corner} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]
}

set report $build/final_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
  -sort_by_slack -format end >> $report
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 \
  -sort_by_slack -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report

set cells 0
set area 0.0
set micron [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

set channel [open $build/final.rpt w]
puts $channel [format "%-28s %10d" "cells (no taps or fill)" $cells]
puts $channel [format "%-28s %10.1f" "cell area (um2)" $area]
puts $channel [format "%-28s %10.1f" "WNS, slow (ps)" [slack max slow]]
puts $channel [format "%-28s %10.1f" "TNS (ps)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $channel [format "%-28s %10.1f" "worst hold, slow (ps)" [slack min slow]]
puts $channel [format "%-28s %10.1f" "worst hold, fast (ps)" [slack min fast]]
close $channel
