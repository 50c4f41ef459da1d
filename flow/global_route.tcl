# ---------------------------------------------------------------------------
# global_route.tcl  Global routing and repair on its parasitics
# ---------------------------------------------------------------------------

set build $::env(BUILD_DIR)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source flow/corners.tcl
source flow/mirror.tcl
read_db $build/4_2_cts.odb

set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}

proc slack {side corner} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]
}

proc cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
      incr count
    }
  }
  return $count
}

set figures {}
proc record {label} {
  lappend ::figures [list $label [slack max slow] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [slack min slow] \
    [slack min fast] [cell_count] [clock seconds]]
}
set started [clock seconds]
record "clock tree"

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------

# M1 holds the cell pins and followpins, so signals start on M2. Clocks
# start on M4, whose resistance is close to the M5 estimate of the tree.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_iterations 50 \
  -congestion_report_file $build/congestion.rpt -verbose

estimate_parasitics -global_routing
record "global route"

# ---------------------------------------------------------------------------
# Repair on global-route parasitics
# ---------------------------------------------------------------------------

# Run 10 left 26 pins of one buffered net at 0.350 ns of slew against the
# 0.32 ns limit at SS once routed, so the design repair keeps a margin for
# the step from global-route to extracted parasitics. The SRAM inputs get
# their own hold margin in the flow's constraints (corners.tcl).
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 5 -max_buffer_percent 10

global_route -start_incremental
detailed_placement
mirror_cells
global_route -end_incremental -congestion_report_file $build/congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
record "repair"

# Supplies of the cells that this stage added
global_connect

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set report $build/global_route_timing.rpt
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

set channel [open $build/global_route.rpt w]
puts $channel [format "%-16s %10s %12s %12s %12s %8s %8s" step "WNS (ps)" "TNS (ps)" \
  "hold SS (ps)" "hold FF (ps)" cells "time (s)"]
foreach row $figures {
  lassign $row label setup total hold_slow hold_fast cells time
  puts $channel [format "%-16s %10.1f %12.1f %12.1f %12.1f %8d %8d" $label $setup $total \
    $hold_slow $hold_fast $cells [expr {$time - $started}]]
}
close $channel

write_guides $build/5_1_global_route.guide
write_db $build/5_1_global_route.odb
