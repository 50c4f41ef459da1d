# ---------------------------------------------------------------------------
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ---------------------------------------------------------------------------

set build $::env(BUILD_DIR)
read_db $build/3_place.odb

if {[info exists ::env(CHECK_FAULT)]} {
  source $::env(CHECK_FAULT)
}

set db     [ord::get_db]
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]

set failures {}
set passed   0

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    incr ::passed
  } else {
    lappend ::failures $message
  }
}

# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------

set ratio [expr {double([$die dy]) / [$die dx]}]
expect {abs($ratio - 1.4) <= 0.014} "die height / width is [format %.4f $ratio], not 1.4"

# Starting utilization takes the synthesized cells after the scan swap,
# whose area the floorplan recorded, and the SRAMs and core of this layout.
set property [odb::dbDoubleProperty_find $block scan_cell_area]
if {$property eq "NULL"} {
  lappend failures "the floorplan recorded no cell area"
} else {
  set area [$property getValue]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set area [expr {$area + double([$box getDX]) * [$box getDY] / $micron / $micron}]
    }
  }
  set start [expr {100 * $area / ([$core dx] * [$core dy] / double($micron) / $micron)}]
  expect {abs($start - 54.0) <= 1.0} "starting utilization is [format %.2f $start]%, not 54%"
}

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------

# West column mirrored to face the channel, lower SRAMs mirrored in y, both
# columns flush with the north edge and their own side edge.
set expected {
  u_mem_ax MY   west upper
  u_mem_ay R180 west lower
  u_mem_bx R0   east upper
  u_mem_by MX   east lower
}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend srams $inst
  }
}
expect {[llength $srams] == 4} "[llength $srams] SRAMs, not 4"

set m4    [[$db getTech] findLayer M4]
set grid  [$block findTrackGrid $m4]
set track [lindex [$grid getGridY] 0]
set pitch [expr {[lindex [$grid getGridY] 1] - $track}]

foreach {name orient side level} $expected {
  set inst {}
  foreach candidate $srams {
    if {[string match *${name}* [$candidate getName]]} {
      set inst $candidate
    }
  }
  if {$inst eq {}} {
    lappend failures "no SRAM $name"
    continue
  }
  set box [$inst getBBox]
  expect {[$inst getOrient] eq $orient} "$name is [$inst getOrient], not $orient"
  if {$side eq "west"} {
    expect {[$box xMin] == [$core xMin]} "$name is not flush with the west core edge"
  } else {
    expect {[$box xMax] == [$core xMax]} "$name is not flush with the east core edge"
  }
  if {$level eq "upper"} {
    expect {[$box yMax] == [$core yMax]} "$name is not flush with the north core edge"
  }
  set box_of($name) $box

  set off_track 0
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$pin getBBox]
    set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {($centre - $track) % $pitch != 0} {
      incr off_track
    }
  }
  expect {$off_track == 0} "$name has $off_track pins off the M4 tracks"
}

if {[info exists box_of(u_mem_ax)] && [info exists box_of(u_mem_ay)]} {
  expect {[$box_of(u_mem_ay) yMax] <= [$box_of(u_mem_ax) yMin]} "u_mem_ay is not below u_mem_ax"
}
if {[info exists box_of(u_mem_bx)] && [info exists box_of(u_mem_by)]} {
  expect {[$box_of(u_mem_by) yMax] <= [$box_of(u_mem_bx) yMin]} "u_mem_by is not below u_mem_bx"
}

# Keep-outs
# No standard cell may lie within 2.16 um of an SRAM in x or 1.08 um in y.
set halo_x [expr {round(2.16 * $micron) - 1}]
set halo_y [expr {round(1.08 * $micron) - 1}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach sram $srams {
    set keep [$sram getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x
        && [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      incr intruders
    }
  }
}
expect {$intruders == 0} "$intruders cells inside the SRAM keep-outs"

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set column_bottom [$core yMax]
foreach sram $srams {
  set column_bottom [expr {min($column_bottom, [[$sram getBBox] yMin])}]
}

proc edge_of {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

set misplaced {}
set high_pins 0
set m7_level [[[$db getTech] findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
    if {[[$box getTechLayer] getRoutingLevel] > $m7_level} {
      incr high_pins
    }
  }
  set edge [edge_of $bterm]
  if {[string match sp_* $name]} {
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    set beside [expr {[$pin_box yMax] > $column_bottom}]
    set good [expr {$edge eq "west" && [$layer getName] eq ($beside ? "M6" : "M4")}]
  } elseif {[string match tp_* $name]} {
    set good [expr {$edge eq "east" && [$pin_box yMax] <= $column_bottom}]
  } elseif {$name eq "clk"} {
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set good [expr {$edge eq "south" && abs(([$pin_box xMin] + [$pin_box xMax]) / 2 - $middle) <= 2 * $micron}]
  } else {
    set good [expr {$edge eq "south"}]
  }
  if {!$good} {
    lappend misplaced "$name ($edge)"
  }
}
expect {[llength $misplaced] == 0} "pins off their edge: [lrange $misplaced 0 9]"
expect {$high_pins == 0} "$high_pins signal pin shapes above M7"

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

set top_level [$block getMaxRoutingLayer]
expect {$top_level > 0 && $top_level <= $m7_level} "signal routing reaches level $top_level, above M7"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Spare flops, which the scan stage adds tied off, are counted apart
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops  0
set spare_flops 0
set plain_flops 0
set loose_pins  0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    if {[regexp {^(SDF|DFF|ASYNC)} $master]} {
      incr spare_flops
    }
  } elseif {[string match SDFH* $master]} {
    incr scan_flops
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
      incr loose_pins
    }
  } elseif {[string match ICG* $master]} {
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
      incr loose_pins
    }
  } elseif {[string match DFF* $master] || [string match ASYNC* $master]} {
    incr plain_flops
  }
}
set property [odb::dbIntProperty_find $block synthesized_flops]
if {$property eq "NULL"} {
  lappend failures "the floorplan recorded no flop count"
} else {
  set synthesized [$property getValue]
  expect {$scan_flops == $synthesized} "$scan_flops scan flops for $synthesized synthesized flops"
}
expect {$plain_flops == 0} "$plain_flops flops without scan"
expect {$loose_pins == 0} "$loose_pins test enables not on scan_en"

# ---------------------------------------------------------------------------
# Macro legality
# ---------------------------------------------------------------------------

# Inside the core, on the manufacturing grid, and clear of each other
set grid_step [[$db getTech] getManufacturingGrid]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box  [$inst getBBox]
  set name [$inst getName]
  expect {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} \
    "$name lies outside the core"
  set origin [$inst getLocation]
  expect {[lindex $origin 0] % $grid_step == 0 && [lindex $origin 1] % $grid_step == 0} \
    "$name is off the manufacturing grid at $origin"
  foreach {other other_box} $macro_boxes {
    set apart [expr {[$box xMax] <= [lindex $other_box 0] || [$box xMin] >= [lindex $other_box 2] ||
                     [$box yMax] <= [lindex $other_box 1] || [$box yMin] >= [lindex $other_box 3]}]
    expect {$apart} "$name overlaps $other"
  }
  lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

# Every supply pin of every instance on a net of its kind, and each supply
# net with block pins to feed it
set loose_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend loose_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
expect {[llength $loose_supplies] == 0} "supply pins not on a supply net: [lrange $loose_supplies 0 4]"
foreach kind {POWER GROUND} {
  set nets [lmap net [$block getNets] {expr {[$net getSigType] eq $kind ? $net : [continue]}}]
  expect {[llength $nets] == 1} "[llength $nets] $kind nets, not 1"
  foreach net $nets {
    expect {[llength [$net getBTerms]] > 0} "[$net getName] has no block pin"
  }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

foreach failure $failures {
  puts "check_floorplan: FAIL $failure"
}
puts "check_floorplan: $passed passed, [llength $failures] failed, $scan_flops scan flops, $spare_flops spare flops"
if {[llength $failures] > 0} {
  exit 1
}
