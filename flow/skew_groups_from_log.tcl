# ---------------------------------------------------------------------------
# skew_groups_from_log.tcl  Skew group report for a run that lacks one
# ---------------------------------------------------------------------------

# Clock stages older than the skew group report give their gate moves only
# in the log. The report is rebuilt from the moves that the log names and
# the arrivals on that stage's own database under the placement estimate.
set build $::env(BUILD_DIR)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source flow/corners.tcl
source flow/clock_segments.tcl
set_thread_count 4

# ---------------------------------------------------------------------------
# Moves in the log
# ---------------------------------------------------------------------------

set log_file $build/4_2_cts.log
set channel [open $log_file r]
set moved [dict create]
set skew_step 0
while {[gets $channel line] >= 0} {
  if {[string match "useful skew: *" $line]} {
    set skew_step 1
  }
  if {[regexp {^skew (\S+)\s+(\d+) registers (earlier|\d+ buffers later)} $line -> gate count move]} {
    dict set moved $gate $count
  }
}
close $channel

# A log without the skew step would give an empty report, which reads as
# no gate moved
if {!$skew_step} {
  error "skew groups: $log_file has no useful-skew step"
}
puts "skew groups: [dict size $moved] moved gates in $log_file"

# ---------------------------------------------------------------------------
# Arrivals at the end of the clock stage
# ---------------------------------------------------------------------------

read_db $build/4_2_cts.odb
set ::clock_tree_built 1
read_flow_sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

set block [ord::get_db_block]
set group_of [dict create]
foreach gate [dict keys $moved] {
  set inst [$block findInst $gate]
  if {$inst eq "NULL"} {
    error "skew groups: no instance $gate in 4_2_cts.odb"
  }
  set registers [clock_segments::registers_below $inst]
  if {[llength $registers] != [dict get $moved $gate]} {
    error "skew groups: $gate has [llength $registers] registers, the log gives [dict get $moved $gate]"
  }
  foreach register $registers {
    dict set group_of $register $gate
  }
}

lassign [clock_segments::walk clk] segments
set times [dict create]
foreach segment $segments {
  lassign $segment start level end kind
  if {$kind ne "registers"} {
    continue
  }
  set register [lindex [split $end /] 0]
  set group [expr {[dict exists $group_of $register] ? [dict get $group_of $register] : "balanced"}]
  foreach corner {slow fast} {
    dict lappend times [list $group $corner] [clock_segments::arrival $end clk $corner]
  }
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set report [open $build/skew_groups.rpt w]
puts $report "# Skew groups of clk, rebuilt from $log_file and 4_2_cts.odb"
puts $report "# Offset: group mean minus balanced mean at SS, placement estimate, ps"
puts $report [format "# %-38s %9s %9s" gate registers offset]
foreach gate [dict keys $moved] {
  foreach corner {slow fast} {
    set offset($corner) [expr {[mean [dict get $times [list $gate $corner]]] \
      - [mean [dict get $times [list balanced $corner]]]}]
  }
  puts $report [format "%-40s %9d %9.1f" $gate [dict get $moved $gate] $offset(slow)]
  puts [format "skew groups: %-36s %4d registers, offset %7.1f ps slow, %7.1f ps fast" \
    $gate [dict get $moved $gate] $offset(slow) $offset(fast)]
}
close $report
foreach corner {slow fast} {
  set values [dict get $times [list balanced $corner]]
  puts [format "skew groups: balanced %d registers, mean %.1f ps, spread %.1f ps %s" [llength $values] \
    [mean $values] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $corner]
}
