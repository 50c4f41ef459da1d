# ---------------------------------------------------------------------------
# freeze_repair.tcl  Hold and slew repair on the ECO's nets
# ---------------------------------------------------------------------------

set build $::env(BUILD_DIR)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source flow/corners.tcl
read_db $build/7_2_route.odb

set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
source flow/routed_margins.tcl

read_spef -corner slow $build/7_2_route.spef
read_spef -corner fast $build/7_2_route.spef

set block [ord::get_db_block]

set channel [open $build/7_1_logic.nets]
set touched [dict create]
foreach name [split [string trim [read $channel]] \n] {
  dict set touched $name 1
}
close $channel

proc slack {side corner} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]
}

# A path belongs to the ECO when one of its pins is on a touched net
proc eco_path {path} {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$pin eq "NULL"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL" && [dict exists $::touched [get_full_name $net]]} {
      return 1
    }
  }
  return 0
}

proc eco_misses {side margin} {
  set eco {}
  set other 0
  foreach path [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 2000 \
      -endpoint_path_count 1 -sort_by_slack] {
    if {[eco_path $path]} {
      set end [get_property [lindex [get_property $path points] end] pin]
      lappend eco [list [get_full_name $end] [get_property $path slack]]
    } else {
      incr other
    }
  }
  list $eco $other
}

# ---------------------------------------------------------------------------
# Timing before repair
# ---------------------------------------------------------------------------

# The base flow's routed margins hold here too: 10 ps of hold, and 20 ps of
# slew and 10 fF of capacitance below their limits.
set hold_margin 10.0
set report [open $build/7_3_repair.rpt w]
puts $report [format "%-28s %10.1f" "WNS, slow (ps)" [slack max slow]]
puts $report [format "%-28s %10.1f" "worst hold, slow (ps)" [slack min slow]]
puts $report [format "%-28s %10.1f" "worst hold, fast (ps)" [slack min fast]]

lassign [eco_misses min $hold_margin] hold_misses hold_other
lassign [eco_misses max 0.0] setup_misses setup_other
puts $report [format "%-28s %10d" "ECO hold endpoints < 10 ps" [llength $hold_misses]]
puts $report [format "%-28s %10d" "other hold endpoints < 10 ps" $hold_other]
puts $report [format "%-28s %10d" "ECO setup misses" [llength $setup_misses]]
puts $report [format "%-28s %10d" "other setup misses" $setup_other]
foreach miss $hold_misses {
  puts $report [format "  hold %-40s %8.1f" {*}$miss]
}
foreach miss $setup_misses {
  puts $report [format "  setup %-39s %8.1f" {*}$miss]
}

# Slew, capacitance and fanout limits, read from the violator report
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set violators [sta::redirect_string_end]
set slew_misses {}
set other_limits 0
foreach line [split $violators \n] {
  if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net ne "" && [dict exists $touched [get_full_name $net]]} {
      lappend slew_misses $pin
    } else {
      incr other_limits
    }
  }
}
puts $report [format "%-28s %10d" "ECO limit violations" [llength $slew_misses]]
puts $report [format "%-28s %10d" "other limit violations" $other_limits]
if {[llength $setup_misses] > 0 || [llength $slew_misses] > 0} {
  close $report
  puts "freeze_repair: FAIL [llength $setup_misses] setup misses, [llength $slew_misses] slew misses on the ECO's nets"
  exit 1
}

# ---------------------------------------------------------------------------
# Hold buffers
# ---------------------------------------------------------------------------

# A hold miss on a path through the ECO's nets takes a hold buffer ahead
# of its endpoint, sized to the miss. New nets carry no parasitics until
# they are routed, which makes a miss look larger, not smaller.
set new_nets {}
set hold_names {}
set buffers 0
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
for {set round 0} {$round < 4} {incr round} {
  lassign [eco_misses min $hold_margin] misses
  if {[llength $misses] == 0} {
    break
  }
  foreach miss $misses {
    lassign $miss endpoint slack
    set need [expr {$hold_margin - $slack}]
    set cell [expr {$need < 10.0 ? "HB1xp67" : $need < 20.0 ? "HB2xp67" : $need < 30.0 ? "HB3xp67" : "HB4xp67"}]
    set pin [get_pins $endpoint]
    set location [lindex [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]]
    set micron [$block getDbUnitsPerMicron]
    set name freeze_hold[incr buffers]
    insert_buffer -buffer_cell ${cell}_ASAP7_75t_L -load_pins $pin -buffer_name $name \
      -net_name ${name}_out -location [lmap value $location {expr {double($value) / $micron}}]

    # The buffer now drives the endpoint, whatever name the tool gave it
    set output [get_nets -of_objects $pin]
    set buffer [get_cells -of_objects [get_pins -of_objects $output -filter "direction == output"]]
    lappend hold_names [get_full_name $buffer]
    lappend new_nets [get_full_name $output] \
      [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]]
    puts $report [format "  round %d: %s ahead of %s, %.1f ps short" $round $cell $endpoint $need]
  }
}
lassign [eco_misses min 0.0] left
puts $report [format "%-28s %10d" "hold buffers" $buffers]
puts $report [format "%-28s %10d" "ECO hold misses left" [llength $left]]
close $report
if {[llength $left] > 0} {
  puts "freeze_repair: FAIL [llength $left] hold misses left on the ECO's nets"
  exit 1
}

if {$buffers > 0} {
  source eco/freeze_place.tcl
  place_new $hold_names
}
global_route -end_incremental

set channel [open $build/7_3_repair.cells w]
puts -nonewline $channel [join $hold_names \n]
close $channel
set channel [open $build/7_3_repair.nets w]
puts -nonewline $channel [join [lsort -unique $new_nets] \n]
close $channel
write_db $build/7_3_repair.odb
