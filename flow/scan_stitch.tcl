# ---------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by placement
# ---------------------------------------------------------------------------

set build $::env(BUILD_DIR)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source flow/corners.tcl
source flow/mirror.tcl
read_db $build/3_place.odb

set db     [ord::get_db]
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]

# ---------------------------------------------------------------------------
# Flops by clock
# ---------------------------------------------------------------------------

# A gated clock belongs to the clock of its gate, so the trace climbs
# through every gate up to the port.
proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "scan_stitch: clock net [$net getName] is driven by $master"
    }
  }
  error "scan_stitch: clock net [$net getName] is too deep"
}

set flops [dict create clk {} pclk {}]
set wrong_enable {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $scan_master} {
    continue
  }
  if {[[$inst findITerm SE] getNet] ne $scan_enable} {
    lappend wrong_enable [$inst getName]
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "scan_stitch: [$inst getName] is clocked by $clock"
  }
  dict lappend flops $clock $inst
}
if {[llength $wrong_enable] > 0} {
  error "scan_stitch: SE not on scan_en: [lrange $wrong_enable 0 9]"
}

# ---------------------------------------------------------------------------
# Synchronizer pairs
# ---------------------------------------------------------------------------

# Each synchronizer's first stage is followed in its chain by its own
# second stage, so that the first stage feeds one flop and nothing else and
# never ends a chain. The second stage is the one flop whose D the first
# stage reaches through its clear logic.
proc next_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  set found {}
  for {set depth 0} {$depth < 3} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          continue
        }
        set load [$pin getInst]
        if {[$load getMaster] eq $::scan_master} {
          if {[[$pin getMTerm] getName] eq "D"} {
            lappend found $load
          }
        } else {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_nets [$output getNet]
            }
          }
        }
      }
    }
    set nets $next_nets
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    error "scan_stitch: [$inst getName] reaches [llength $found] flops"
  }
  return [lindex $found 0]
}

set second_stage [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $scan_master &&
      [regexp {\.meta(\\\[[0-9]+\\\])?_reg$|reset_sync\.sync\\\[0\\\]_reg$} [$inst getName]]} {
    dict set second_stage $inst [next_stage $inst]
  }
}
set followers [dict values $second_stage]

# ---------------------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A unit is a flop, or a first stage with its second stage, placed at the
# first flop. Second stages are left out of the list and come with theirs.
proc units {insts} {
  set units {}
  foreach inst $insts {
    if {$inst in $::followers} {
      continue
    }
    if {[dict exists $::second_stage $inst]} {
      set members [list $inst [dict get $::second_stage $inst]]
    } else {
      set members [list $inst]
    }
    lappend units [list {*}[centre $inst] $members]
  }
  return $units
}

proc size {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

# Units of one chain run north in bands of four rows along the west half
# of the stripe and return south along the east half, so that both ends of
# every chain lie at the south edge beside the scan pins. Each band is
# crossed in turn east and west.
proc serpentine {units north} {
  set band [expr {round(4 * 0.27 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach unit $units {
    set row [expr {[lindex $unit 1] / $band}]
    set x [lindex $unit 0]
    if {($row % 2 == 1) == $north} {
      set x [expr {-$x}]
    }
    lappend keyed [list [expr {$north ? $row : -$row}] $x $unit]
  }
  set order {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend order $item
  }
  set result {}
  foreach item [lsort -integer -index 0 $order] {
    lappend result [lindex $item 2]
  }
  return $result
}

# Neighbours in a chain should share a leaf clock net, since a shift path
# between two clock gates sees their whole skew as a hold miss. The units
# of each leaf net therefore run together, in the order of the serpentine,
# and the nets follow one another by the mean position of their units in
# it.
proc leaf_net {unit} {
  [[lindex [lindex $unit 2] 0] findITerm CLK] getNet
}

proc chain_order {units} {
  set units [lsort -integer -index 0 $units]
  set half  [expr {([size $units] + 1) / 2}]
  set west {}
  set east {}
  foreach unit $units {
    if {[size $west] < $half} {
      lappend west $unit
    } else {
      lappend east $unit
    }
  }
  set groups [dict create]
  set positions [dict create]
  set position 0
  foreach unit [concat [serpentine $west 1] [serpentine $east 0]] {
    set net [[leaf_net $unit] getName]
    dict lappend groups $net $unit
    dict lappend positions $net $position
    incr position
  }
  set keyed {}
  dict for {net members} $groups {
    set indices [dict get $positions $net]
    lappend keyed [list [expr {double([tcl::mathop::+ {*}$indices]) / [llength $indices]}] $net]
  }
  set order {}
  foreach item [lsort -real -index 0 $keyed] {
    foreach unit [dict get $groups [lindex $item 1]] {
      lappend order {*}[lindex $unit 2]
    }
  }
  return $order
}

# The flops of a clock are cut into stripes of equal flop count from west
# to east, one stripe a chain.
proc stripes {insts count} {
  set units [lsort -integer -index 0 [units $insts]]
  set total [size $units]
  set stripes {}
  set current {}
  set done 0
  foreach unit $units {
    lappend current $unit
    incr done [llength [lindex $unit 2]]
    if {$done >= round(double($total) * ([llength $stripes] + 1) / $count)} {
      lappend stripes $current
      set current {}
    }
  }
  if {[llength $current] > 0} {
    lappend stripes $current
  }
  return $stripes
}

set chains {}
foreach stripe [stripes [dict get $flops clk] 8] {
  lappend chains [list clk [chain_order $stripe]]
}
foreach stripe [stripes [dict get $flops pclk] 1] {
  lappend chains [list pclk [chain_order $stripe]]
}
if {[llength $chains] != 9} {
  error "scan_stitch: [llength $chains] chains, expected 9"
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# Each scan input gets a buffer at its pin, as every other input has
set removed_ties 0
set index 0
foreach chain $chains {
  lassign $chain clock members

  set port [$block findBTerm "scan_in\[$index\]"]
  set box  [$port getBBox]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  $buffer setLocation [$box xMin] [$box yMax]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$port getNet]
  set net [odb::dbNet_create $block "scan_in_buffered\[$index\]"]
  [$buffer findITerm Y] connect $net

  foreach inst $members {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $net
    set net [output_net $inst]
  }

  # The output buffer of scan_out takes the last QN in place of its tie
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set out_buffer ""
  foreach pin [$port_net getITerms] {
    if {[$pin isOutputSignal]} {
      set out_buffer [$pin getInst]
    }
  }
  if {$out_buffer eq ""} {
    error "scan_stitch: scan_out\[$index\] has no output buffer"
  }
  set tie_net [[$out_buffer findITerm A] getNet]
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $net
  set loads 0
  foreach pin [$tie_net getITerms] {
    if {![$pin isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
    foreach pin [$tie_net getITerms] {
      odb::dbInst_destroy [$pin getInst]
      incr removed_ties
    }
    odb::dbNet_destroy $tie_net
  }
  incr index
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

set first_stages [dict keys $second_stage]
set index 0
foreach chain $chains {
  lassign $chain clock members
  if {[lindex $members end] in $first_stages} {
    error "scan_stitch: chain $index ends on [[lindex $members end] getName]"
  }
  foreach inst $members {
    if {[clock_root [[$inst findITerm CLK] getNet]] ne $clock} {
      error "scan_stitch: chain $index mixes clocks at [$inst getName]"
    }
  }
  incr index
}
set stitched 0
foreach chain $chains {
  incr stitched [llength [lindex $chain 1]]
}
set total [expr {[llength [dict get $flops clk]] + [llength [dict get $flops pclk]]}]
if {$stitched != $total} {
  error "scan_stitch: $stitched of $total flops stitched"
}

# ---------------------------------------------------------------------------
# Test control ports
# ---------------------------------------------------------------------------

# Placement's port buffering skips inputs under case analysis in the
# functional mode, so scan_en and scan_mode drove their loads straight
# from the port, and the repair below left flops on scan_en's port net
# (run 13). Each takes a buffer at its pin, which drives every former
# load, and the repair then buffers the fanout behind it.
set control_buffers 0
foreach name {scan_en scan_mode} {
  set port [$block findBTerm $name]
  set port_net [$port getNet]
  set loads [$port_net getITerms]
  if {[llength $loads] == 0} {
    error "scan_stitch: $name drives nothing"
  }
  set box [$port getBBox]
  set buffer [odb::dbInst_create $block $buffer_master "${name}_port_buffer"]
  $buffer setLocation [$box xMin] [$box yMax]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_buffered"]
  foreach pin $loads {
    $pin disconnect
    $pin connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  incr control_buffers
}

# ---------------------------------------------------------------------------
# Electrical repair and legalization
# ---------------------------------------------------------------------------

# The flow's own mode leaves scan_en free, so that its fanout of every flop
# and gate gets buffers, and the new port nets are repaired too.
read_flow_sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}

estimate_parasitics -placement
repair_design

source flow/spares.tcl
insert_spares

detailed_placement
mirror_cells
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set report [open $build/scan_chains.rpt w]
puts $report "# Scan chains of ted, from scan_in to scan_out"
puts $report "# SDFHx1 has only QN, so each flop inverts: a chain of L flops"
puts $report "# inverts its data L times between scan_in and scan_out."
puts $report ""
puts $report [format "%-6s %-6s %-12s %-12s %8s %10s" chain clock input output flops "wire (um)"]
set index 0
foreach chain $chains {
  lassign $chain clock members
  set length 0.0
  set previous [centre [$block findBTerm "scan_in\[$index\]"]]
  foreach inst $members {
    set here [centre $inst]
    set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    set previous $here
  }
  puts $report [format "%-6d %-6s %-12s %-12s %8d %10.1f" $index $clock "scan_in\[$index\]" \
    "scan_out\[$index\]" [llength $members] [expr {$length / $micron}]]
  incr index
}
set index 0
foreach chain $chains {
  lassign $chain clock members
  puts $report ""
  puts $report "chain $index clock $clock length [llength $members]"
  set position 0
  foreach inst $members {
    lassign [centre $inst] x y
    puts $report [format "%6d %10.3f %10.3f %s" $position [expr {double($x) / $micron}] \
      [expr {double($y) / $micron}] [$inst getName]]
    incr position
  }
  incr index
}
close $report

estimate_parasitics -placement
set channel [open $build/scan.rpt w]
puts $channel [format "%-28s %10d" "clk flops" [llength [dict get $flops clk]]]
puts $channel [format "%-28s %10d" "pclk flops" [llength [dict get $flops pclk]]]
puts $channel [format "%-28s %10d" "synchronizer pairs" [dict size $second_stage]]
puts $channel [format "%-28s %10d" "tie cells removed" $removed_ties]
puts $channel [format "%-28s %10d" "test control port buffers" $control_buffers]
puts $channel [format "%-28s %10.1f" "WNS, flow mode (ps)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $channel [format "%-28s %10.1f" "TNS, flow mode (ps)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $channel [format "%-28s %10.1f" "worst hold slack (ps)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $channel

finish_spares $build/spares.rpt

# Supplies of the cells that this stage added
global_connect

write_db $build/4_1_scan.odb
