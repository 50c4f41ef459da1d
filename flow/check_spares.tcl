# ---------------------------------------------------------------------------
# check_spares.tcl  Spare groups against their plan
# ---------------------------------------------------------------------------

set build $::env(BUILD_DIR)
set database $build/final.odb
if {[info exists ::env(SPARES_DB)] && $::env(SPARES_DB) ne ""} {
  set database $::env(SPARES_DB)
}
set map_file $build/spares.rpt
if {[info exists ::env(SPARES_MAP)] && $::env(SPARES_MAP) ne ""} {
  set map_file $::env(SPARES_MAP)
}
source flow/spares.tcl

# Every row site must lie within this Manhattan distance of a group's place.
# The rows are sampled at every 18th site (0.972 um) and at each row end.
set coverage_um   20.0
set sample_sites  18

set passed 0
set failed 0

proc verdict {good item {detail ""}} {
  incr ::[expr {$good ? "passed" : "failed"}]
  puts [string trimright [format "%s %-24s %s" [expr {$good ? "PASS" : "FAIL"}] $item $detail]]
}

proc examples {items} {
  expr {[llength $items] > 5 ? "[join [lrange $items 0 4] {, }] and [expr {[llength $items] - 5}] more" : [join $items {, }]}
}

if {![file readable $database]} {
  verdict 0 "database" "cannot measure: $database is missing"
  puts "check_spares: $passed passed, $failed failed"
  exit 1
}
read_db $database
puts "check_spares: $database"

if {[info exists ::env(CHECK_FAULT)]} {
  source $::env(CHECK_FAULT)
}

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set groups [spare_groups $block]

proc pin_name {pin} {
  return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# ---------------------------------------------------------------------------
# Groups and contents
# ---------------------------------------------------------------------------

set grid [dict create]
foreach {index x y} [spare_grid $block] {
  dict set grid $index [list $x $y]
}
set missing [lmap index [dict keys $grid] {expr {[dict exists $groups $index] ? [continue] : $index}}]
set extra [lmap index [dict keys $groups] {expr {[dict exists $grid $index] ? [continue] : $index}}]
set spare_cells 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spare_cells
  }
}
set detail "[dict size $groups] of [dict size $grid] grid points, $spare_cells cells"
if {[llength $missing] > 0} {
  append detail ", missing: [examples $missing]"
}
if {[llength $extra] > 0} {
  append detail ", off the grid: [examples $extra]"
}
verdict [expr {[dict size $grid] > 0 && [llength $missing] == 0 && [llength $extra] == 0}] "spare groups" $detail
if {[dict size $groups] == 0} {
  verdict 0 "spare cells" "cannot measure: no spare groups in $database"
  puts "check_spares: $passed passed, $failed failed"
  exit 1
}

set roles [lmap {role master count} $spare_contents {set role}]
set wrong {}
dict for {index group} $groups {
  set problems {}
  foreach {role master count} $spare_contents {
    set insts [expr {[dict exists $group $role] ? [dict get $group $role] : {}}]
    set masters [lsort -unique [lmap inst $insts {[$inst getMaster] getName}]]
    if {[llength $insts] != $count || ($count > 0 && $masters ne $master)} {
      lappend problems "$role [llength $insts] [join $masters ,], not $count $master"
    }
  }
  foreach role [dict keys $group] {
    if {$role ni $roles} {
      lappend problems "unknown $role"
    }
  }
  if {[llength $problems] > 0} {
    lappend wrong "$index ([join $problems {; }])"
  }
}
set expected_cells [tcl::mathop::+ {*}[lmap {role master count} $spare_contents {set count}]]
set named [tcl::mathop::+ 0 {*}[lmap group [dict values $groups] {llength [concat {*}[dict values $group]]}]]
verdict [expr {[llength $wrong] == 0 && $named == $spare_cells}] "group contents" \
  [expr {[llength $wrong] ? [examples $wrong] : "$expected_cells cells a group, $named of $spare_cells spare_* cells in groups"}]

# ---------------------------------------------------------------------------
# Ties, loads and protection
# ---------------------------------------------------------------------------

set untied {}
set loaded {}
set bad_ties {}
set touchable {}
dict for {index group} $groups {
  set insts [concat {*}[dict values $group]]
  set tie_net [$block findNet spare_${index}_tie]
  set tie_cell [lindex [expr {[dict exists $group tielo] ? [dict get $group tielo] : {}}] 0]
  if {$tie_net eq "NULL" || $tie_cell eq ""} {
    lappend bad_ties "$index has no tie net or TIELO"
    continue
  }
  if {![$tie_net isDoNotTouch]} {
    lappend touchable [$tie_net getName]
  }
  foreach pin [$tie_net getITerms] {
    if {[$pin isOutputSignal] && [$pin getInst] ne $tie_cell} {
      lappend bad_ties "[$tie_net getName] driven by [pin_name $pin]"
    }
    if {[$pin getInst] ni $insts} {
      lappend bad_ties "[$tie_net getName] reaches [pin_name $pin]"
    }
  }
  if {[llength [$tie_net getBTerms]] > 0} {
    lappend bad_ties "[$tie_net getName] reaches a port"
  }
  foreach inst $insts {
    set flop [string match SDF* [[$inst getMaster] getName]]
    if {[$inst isDoNotTouch] == $flop} {
      lappend touchable "[$inst getName] [expr {$flop ? {is} : {is not}}] dont_touch"
    }
    foreach pin [$inst getITerms] {
      if {[$pin getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$pin getNet]
      if {[$pin isInputSignal]} {
        if {$net ne $tie_net} {
          lappend untied "[pin_name $pin] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        }
      } elseif {$inst eq $tie_cell} {
        if {$net ne $tie_net} {
          lappend bad_ties "[pin_name $pin] does not drive $index's tie net"
        }
      } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        lappend loaded "[pin_name $pin] on [$net getName]"
      }
    }
  }
}
verdict [expr {[llength $bad_ties] == 0}] "tie cells" \
  [expr {[llength $bad_ties] ? [examples $bad_ties] : "each group's TIELO alone drives its tie net, which stays in the group"}]
verdict [expr {[llength $untied] == 0}] "tied inputs" \
  [expr {[llength $untied] ? "[llength $untied] off their group's tie net: [examples $untied]" : "every input on its group's tie net"}]
verdict [expr {[llength $loaded] == 0}] "unloaded outputs" \
  [expr {[llength $loaded] ? "[llength $loaded] loaded: [examples $loaded]" : "no spare output drives a load"}]
verdict [expr {[llength $touchable] == 0}] "dont_touch" \
  [expr {[llength $touchable] ? [examples $touchable] : "gates, ties and tie nets dont_touch, flops free"}]

# ---------------------------------------------------------------------------
# Clock and chain nets
# ---------------------------------------------------------------------------

# Nets from the clock ports through buffers, inverters and gates, up to
# the registers and SRAMs
proc sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDF|DFF|ASYNC|DHL|DLL)} [$master getName]]}
}

set clock_nets [dict create]
set pending {}
foreach name {clk pclk} {
  set port [$block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    verdict 0 "clock nets" "cannot measure: no net on port $name"
    continue
  }
  lappend pending [$port getNet]
}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] $net
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![$pin isInputSignal] || [sequential $inst] || [string match spare_* [$inst getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

# Chain nets are those of the functional flops' scan inputs and enables,
# and of the scan ports
set chain_nets [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  foreach name {SI SE} {
    set net [[$inst findITerm $name] getNet]
    if {$net ne "NULL"} {
      dict set chain_nets [$net getName] 1
    }
  }
}
foreach port [$block getBTerms] {
  if {[string match scan_* [$port getName]] && [$port getNet] ne "NULL"} {
    dict set chain_nets [[$port getNet] getName] 1
  }
}

set on_clock {}
set on_chain {}
dict for {index group} $groups {
  foreach inst [concat {*}[dict values $group]] {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$pin getSigType] in {POWER GROUND}} {
        continue
      }
      if {[dict exists $clock_nets [$net getName]]} {
        lappend on_clock "[pin_name $pin] on [$net getName]"
      }
      if {[dict exists $chain_nets [$net getName]]} {
        lappend on_chain "[pin_name $pin] on [$net getName]"
      }
    }
  }
}
verdict [expr {[dict size $clock_nets] > 2 && [llength $on_clock] == 0}] "clock nets" \
  [expr {[llength $on_clock] ? "[llength $on_clock] spare pins: [examples $on_clock]" : "no spare pin on the [dict size $clock_nets] nets of clk and pclk"}]
verdict [expr {[dict size $chain_nets] > 0 && [llength $on_chain] == 0}] "scan chain nets" \
  [expr {[llength $on_chain] ? "[llength $on_chain] spare pins: [examples $on_chain]" : "no spare pin on the [dict size $chain_nets] scan nets"}]

# ---------------------------------------------------------------------------
# Placement and coverage
# ---------------------------------------------------------------------------

set unplaced {}
set places [dict create]
dict for {index group} $groups {
  set insts [concat {*}[dict values $group]]
  foreach inst $insts {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
      lappend unplaced [$inst getName]
    }
  }
  dict set places $index [spare_place $insts]
}
verdict [expr {[llength $unplaced] == 0}] "placed" \
  [expr {[llength $unplaced] ? "[llength $unplaced] not placed: [examples $unplaced]" : "$spare_cells cells"}]

# Worst site of each row: the distance to a group is |dx| + |dy|, so each
# row takes the groups' |dy| once and scans its samples.
set limit [expr {$coverage_um * $micron}]
set worst -1.0
set worst_at {}
set rows 0
set samples 0
foreach row [$block getRows] {
  set site [[$row getSite] getWidth]
  set box  [$row getBBox]
  set y    [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set near {}
  dict for {index place} $places {
    lassign $place gx gy
    set dy [expr {abs($y - $gy)}]
    if {$dy < $limit + 40 * $micron} {
      lappend near $gx $dy
    }
  }
  set last [expr {[$row getSiteCount] - 1}]
  set positions {}
  for {set number 0} {$number < $last} {incr number $sample_sites} {
    lappend positions $number
  }
  lappend positions $last
  foreach number $positions {
    set x [expr {[$box xMin] + ($number + 0.5) * $site}]
    set best 1e12
    foreach {gx dy} $near {
      set distance [expr {abs($x - $gx) + $dy}]
      if {$distance < $best} {
        set best $distance
      }
    }
    if {$best > $worst} {
      set worst $best
      set worst_at [list $x $y]
    }
    incr samples
  }
  incr rows
}
if {$rows == 0 || [dict size $places] == 0} {
  verdict 0 "row coverage" "cannot measure: [llength [$block getRows]] rows, [dict size $places] groups"
} else {
  lassign $worst_at x y
  set detail [format "worst site %.1f um from a group, at %.3f %.3f, limit %.1f um, %d samples in %d rows" \
    [expr {$worst / $micron}] [expr {$x / $micron}] [expr {$y / $micron}] $coverage_um $samples $rows]
  verdict [expr {$worst <= $limit}] "row coverage" $detail
}

# ---------------------------------------------------------------------------
# Spare map
# ---------------------------------------------------------------------------

# The committed map must name the groups, places, ties and cells of this
# database, to the nanometre.
if {![file readable $map_file]} {
  verdict 0 "spare map" "cannot measure: $map_file is missing"
} else {
  set channel [open $map_file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set problems {}
  set listed [dict create]
  if {![string match "# Generated by flow/spares.tcl*" [lindex $lines 0]]} {
    lappend problems "line 1 names no generator"
  }
  set number 0
  foreach line $lines {
    incr number
    if {$line eq "" || [string match #* $line] || [regexp {^group\s+x \(um\)} $line]} {
      continue
    }
    if {![regexp {^(g[0-9]+_[0-9]+)\s+([0-9.]+)\s+([0-9.]+)\s+(\S+)\s+(.+)$} $line -> index x y tie cells]} {
      lappend problems "line $number unparsed"
      continue
    }
    dict set listed $index [list $x $y $tie [lsort $cells]]
  }
  dict for {index entry} $listed {
    lassign $entry x y tie cells
    if {![dict exists $places $index]} {
      lappend problems "$index not in the database"
      continue
    }
    lassign [dict get $places $index] gx gy
    set names [lsort [lmap inst [concat {*}[dict values [dict get $groups $index]]] {$inst getName}]]
    if {abs($x * $micron - $gx) > 1 || abs($y * $micron - $gy) > 1} {
      lappend problems [format "%s at %.3f %.3f in the database" $index [expr {$gx / $micron}] [expr {$gy / $micron}]]
    }
    if {$tie ne "spare_${index}_tie" || $cells ne $names} {
      lappend problems "$index lists other cells or another tie net"
    }
  }
  foreach index [dict keys $groups] {
    if {![dict exists $listed $index]} {
      lappend problems "$index not in the map"
    }
  }
  verdict [expr {[dict size $listed] > 0 && [llength $problems] == 0}] "spare map" \
    [expr {[llength $problems] ? [examples $problems] : "[dict size $listed] groups as in $map_file"}]
}

puts "check_spares: $passed passed, $failed failed, [dict size $groups] groups, $spare_cells cells"
exit [expr {$failed > 0}]
