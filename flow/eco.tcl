# ---------------------------------------------------------------------------
# eco.tcl  Threshold-voltage swaps and buffer repair on the routed database
# ---------------------------------------------------------------------------

set build $::env(BUILD_DIR)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source flow/corners.tcl
read_db $build/5_2_detail_route.odb

set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

source flow/routed_margins.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

proc slack {side corner} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]
}

# A swap through odb leaves the timer's incremental worst slack stale: in
# run 31 five hold swaps read -973.0 ps of WNS, where a fresh session on the
# same netlist and SPEF read 5.5 ps. Arrivals are found again in full before
# the figures are read.
proc figures {} {
  sta::arrivals_invalid
  list [slack max slow] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [slack min slow] [slack min fast]
}

# The routing stage's SPEF is read, since extraction here would drop the
# router's patches from the database that this stage writes. The rules
# have one corner, so the same SPEF serves both, read once for each so
# that the fast corner keeps its own parasitics.
read_spef -corner slow $build/5_2_detail_route.spef
read_spef -corner fast $build/5_2_detail_route.spef

set before [figures]

# ---------------------------------------------------------------------------
# Swaps
# ---------------------------------------------------------------------------

# An LVT, RVT and SLVT cell of one function share their layout, pins and
# blockages, so a swap needs no new placement or routing, only a new GDS.
# Setup misses take SLVT on their data paths. Hold misses at FF then give
# SLVT back where the cell's own worst setup slack can pay for it. Flops
# and clock cells keep their threshold.
proc flavour_master {inst flavour} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> stem current]} {
    return ""
  }
  if {$current eq $flavour} {
    return ""
  }
  return [$::db findMaster $stem$flavour]
}

proc data_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_cells -quiet -of_objects $pin] eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match {SDF*} $master] || [string match {ICG*} $master] ||
        [[$inst getMaster] isBlock] || [string match {clkbuf*} [$inst getName]] ||
        [string match {delaybuf*} [$inst getName]]} {
      continue
    }
    lappend cells [$inst getName]
  }
  # Names, not handles, so that the order does not follow memory addresses
  lsort -unique $cells
}

proc cell_setup_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set setup_swaps 0
for {set round 0} {$round < 8} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 3000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    break
  }
  # Swaps retime the design and free the path objects, so every path is
  # read before the first swap.
  set cells {}
  foreach path $paths {
    lappend cells {*}[data_cells $path]
  }
  set endpoints [llength $paths]
  set swaps 0
  foreach name [lsort -unique $cells] {
    set inst [[ord::get_db_block] findInst $name]
    set faster [flavour_master $inst SL]
    if {$faster ne ""} {
      $inst swapMaster $faster
      incr swaps
    }
  }
  incr setup_swaps $swaps
  puts "eco: setup round $round, $endpoints endpoints, $swaps swaps, WNS [format %.1f [lindex [figures] 0]] ps"
  if {$swaps == 0} {
    break
  }
}

set hold_swaps 0
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 3000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    break
  }
  set needs [dict create]
  foreach path $paths {
    set need [expr {-[get_property $path slack]}]
    foreach name [data_cells $path] {
      if {![dict exists $needs $name] || [dict get $needs $name] < $need} {
        dict set needs $name $need
      }
    }
  }
  set endpoints [llength $paths]
  set swaps 0
  dict for {name need} $needs {
    set inst [[ord::get_db_block] findInst $name]
    set slower [flavour_master $inst L]
    if {$slower eq "" || [cell_setup_slack $inst] < 3 * $need + 20.0} {
      continue
    }
    $inst swapMaster $slower
    incr swaps
  }
  incr hold_swaps $swaps
  puts "eco: hold round $round, $endpoints endpoints, $swaps swaps, hold FF [format %.1f [lindex [figures] 3]] ps"
  if {$swaps == 0} {
    break
  }
}

set swapped [figures]

# ---------------------------------------------------------------------------
# Buffer repair and incremental routing
# ---------------------------------------------------------------------------

# Hold misses that swaps cannot mend, and slew over the limit, take
# buffers. Cells already placed are locked while the new ones are
# legalized, the wires of every net whose pins changed are removed, and
# the router fills in only what is missing.
proc net_signature {net} {
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  lsort $pins
}

set signatures [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set signatures [$net getName] [net_signature $net]
}
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus]]
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
global_route -start_incremental

# The repair reads the routed parasitics, but the reroute below moves
# every wire again, which took one pin from under 0.288 ns to 0.323 ns
# against the 0.32 ns limit at SS (run 11). The margin covers that step.
repair_design -slew_margin 20 -cap_margin 10
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 10 -max_buffer_percent 2
set repaired [figures]
puts "eco: after buffer repair, on the routed parasitics and estimates for new nets: WNS [format %.1f [lindex $repaired 0]], hold SS [format %.1f [lindex $repaired 2]], hold FF [format %.1f [lindex $repaired 3]] ps"

set added 0
foreach inst [$block getInsts] {
  if {[dict exists $old_cells [$inst getName]]} {
    if {[$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    incr added
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_cells $name]} {
    $inst setPlacementStatus [lindex [dict get $old_cells $name] 2]
  }
}

set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
puts "eco: $added cells added, $rerouted nets with new pins"

# An incremental detailed route on run 10's database, with 599 new
# buffers, stopped in its third pass with DRT-1231 (a pin without an
# access point) on a net that had kept its wires. Once cells are added,
# every signal wire is removed and the whole design is routed again on
# the updated guides.
if {$added > 0} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $build/eco_drc.rpt -verbose 1
}
set violations 0
if {$added > 0 && [file exists $build/eco_drc.rpt]} {
  set channel [open $build/eco_drc.rpt]
  foreach line [split [read $channel] \n] {
    if {[string match "*violation type:*" $line]} {
      incr violations
    }
  }
  close $channel
}


# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set channel [open $build/eco.rpt w]
puts $channel [format "%-10s %10s %12s %12s %12s" step "WNS (ps)" "TNS (ps)" "hold SS (ps)" "hold FF (ps)"]
foreach label {before swaps buffers} row [list $before $swapped $repaired] {
  puts $channel [format "%-10s %10.1f %12.1f %12.1f %12.1f" $label {*}$row]
}
puts $channel ""
puts $channel [format "%-24s %10d" "setup swaps to SLVT" $setup_swaps]
puts $channel [format "%-24s %10d" "hold swaps to LVT" $hold_swaps]
puts $channel [format "%-24s %10d" "buffers added" $added]
puts $channel [format "%-24s %10d" "nets with new pins" $rerouted]
puts $channel [format "%-24s %10d" "router violations" $violations]
close $channel

# Timing after the ECO is read from the final stage's extraction, since
# extraction here would drop the router's patches.
write_db $build/6_1_eco.odb
