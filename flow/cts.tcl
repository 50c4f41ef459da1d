# ---------------------------------------------------------------------------
# cts.tcl  Clock trees, timing repair at both corners
# ---------------------------------------------------------------------------

set build $::env(BUILD_DIR)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source flow/corners.tcl
source flow/mirror.tcl
source flow/clock_procs.tcl
read_db $build/4_1_scan.odb
read_flow_sdc

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}

set block [ord::get_db_block]

proc count_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
      incr count
    }
  }
  return $count
}
set cells_placed [count_cells]

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, which
# clocks them well before the registers. Their clock pins are taken off
# their gated nets while the tree is built and join them again after, so
# that each SRAM hangs on the register tree behind its own gate.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin [$pin getNet]
    $pin disconnect
  }
}

# The non-default rule on the root nets is left off, since repair after
# the tree can stop on it (ODB-0445).
clock_tree_synthesis \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none

foreach {pin net} $sram_clocks {
  $pin connect $net
}

set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Root gate
# ---------------------------------------------------------------------------

# The tree builder hangs the root gate on a leaf of the port's own tree,
# three buffers below the port, and pads that tree's other loads (free
# registers and capture gates) with delay buffers to the depth of the
# gated core below it (run 11). The gate is moved onto the root buffer's
# output, two levels up, and the branch balance below trims the padding.
set root_gate [$block findInst u_ctrl.u_root_gate.u_icg]
foreach load [loads_of [[$block findBTerm clk] getNet]] {
  if {[string match clkbuf_* [$load getName]]} {
    set root_buffer $load
  }
}
set root_net [[$root_buffer findITerm Y] getNet]
set root_pin [$root_gate findITerm CLK]
puts "root gate: from [[$root_pin getNet] getName] to [$root_net getName]"
$root_pin disconnect
$root_pin connect $root_net
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Branch balance
# ---------------------------------------------------------------------------

# The latency balancer pads the registers beside each clock gate with
# chains of delay buffers, up to the insertion delay that it estimates
# below the gates. Its estimate runs high at every gate, so that the free
# registers came last. Each chain gives up as many buffers as its registers
# lead the rest of the registers below the chain's input, rounded. A chain
# above every clock gate, in the port's own tree, is held to the mean of
# all the clock's registers instead, since the gated core no longer lies
# below its input once the root gate has moved up.
proc is_delay {inst} {
  expr {$inst ne "" && [string match delaybuf_* [$inst getName]]}
}

proc chain_head {inst} {
  while {1} {
    set driver [driver_of [[$inst findITerm A] getNet]]
    if {![is_delay $driver] || [llength [loads_of [[$driver findITerm Y] getNet]]] != 1} {
      return $inst
    }
    set inst $driver
  }
}

proc chain_members {head} {
  set members [list $head]
  while {1} {
    set loads [loads_of [[[lindex $members end] findITerm Y] getNet]]
    if {[llength $loads] != 1 || ![is_delay [lindex $loads 0]]} {
      return $members
    }
    lappend members [lindex $loads 0]
  }
}

proc above_gates {inst} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver [driver_of [[$inst findITerm A] getNet]]
    if {$driver eq ""} {
      return 1
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

proc balance_branches {corner} {
  set heads [dict create]
  set net_sum [dict create]
  set head_sum [dict create]
  set head_clock [dict create]
  set clock_sum [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set latency [expr {[dict get $corners $corner] * 1e12}]
      dict lappend clock_sum $clock $latency
      set net [[sta::sta_to_db_pin $pin] getNet]
      set seen {}
      for {set depth 0} {$depth < 200} {incr depth} {
        dict lappend net_sum [$net getName] $latency
        set driver [driver_of $net]
        if {$driver eq ""} {
          break
        }
        if {[is_delay $driver]} {
          set name [$driver getName]
          if {![dict exists $heads $name]} {
            dict set heads $name [chain_head $driver]
          }
          set head [dict get $heads $name]
          if {$head ni $seen} {
            lappend seen $head
            dict lappend head_sum [$head getName] $latency
            dict set head_clock [$head getName] $clock
          }
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
          set net [[$driver findITerm CLK] getNet]
        } else {
          set net [[$driver findITerm A] getNet]
        }
      }
    }
  }

  set removed 0
  # Heads in name order, not in the memory order of their handles
  foreach head_name [lsort -unique [lmap head [dict values $heads] {$head getName}]] {
    set head [[ord::get_db_block] findInst $head_name]
    if {![dict exists $head_sum [$head getName]]} {
      continue
    }
    set members [chain_members $head]
    set input [[$head findITerm A] getNet]
    set own [dict get $head_sum [$head getName]]
    set all [dict get $net_sum [$input getName]]
    set others [expr {[llength $all] - [llength $own]}]
    set own_mean [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
    if {[above_gates $head]} {
      set every [dict get $clock_sum [dict get $head_clock [$head getName]]]
      set other_mean [expr {[tcl::mathop::+ {*}$every] / [llength $every]}]
    } elseif {$others > 0} {
      set other_mean [expr {([tcl::mathop::+ {*}$all] - [tcl::mathop::+ {*}$own]) / $others}]
    } else {
      continue
    }
    set step [expr {([pin_latency [[lindex $members end] getName]/Y $corner] \
      - [pin_latency [$head getName]/A $corner]) / [llength $members]}]
    set count [expr {min([llength $members], max(0, round(($own_mean - $other_mean) / $step)))}]
    if {$count == 0} {
      continue
    }
    puts [format "branch %-22s %3d buffers %4d registers %7.1f against %7.1f ps, %5.1f ps a buffer, remove %d" \
      [$head getName] [llength $members] [llength $own] $own_mean $other_mean $step $count]
    foreach inst [lrange $members 0 [expr {$count - 1}]] {
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      foreach pin [$output getITerms] {
        if {[$pin getInst] ne $inst} {
          $pin disconnect
          $pin connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  return $removed
}

set delay_removed 0
for {set pass 0} {$pass < 3} {incr pass} {
  set removed [balance_branches slow]
  estimate_parasitics -placement
  incr delay_removed $removed
  if {$removed == 0} {
    break
  }
}

# ---------------------------------------------------------------------------
# Early gates
# ---------------------------------------------------------------------------

# The branch balance only takes buffers away, so the registers that the
# tree builder clocks early stay early: in the first trial of run 12 the
# balanced registers spread over 101 ps at SS, from 41 ps ahead of the
# mean. A gate of the core clock with no SRAM below it, whose registers
# (those of the gates below it too) lead the mean of all registers, takes
# one BUFx12 at its clock input for each 24 ps of lead (a delay buffer's
# step), at most four.
#
# The gates are taken from the root down, so that a gate below a padded
# one is judged with its new arrival. Up to run 26 a gate with a gate
# below it was never padded, so u_atan's registers, above a gate that
# synthesis inferred, led the mean by 59 ps after routing.
proc pad_early_gates {corner tag} {
  sta::worst_slack_cmd max
  set mean [mean_clock_arrival clk $corner]
  set gates {}
  foreach gate [clock_gates clk] {
    lappend gates [list $gate [pin_latency [$gate getName]/CLK $corner]]
  }

  set padded 0
  foreach entry [lsort -real -index 1 $gates] {
    set gate [lindex $entry 0]
    set name [$gate getName]
    lassign [gate_registers $gate] direct below
    set registers [concat $direct $below]
    if {[llength $registers] == 0} {
      continue
    }
    set lead [expr {$mean - [mean_latency $registers $corner]}]
    set count [expr {min(4, int(round($lead / 24.0)))}]
    if {$count <= 0} {
      continue
    }
    for {set index 0} {$index < $count} {incr index} {
      add_gate_buffer $gate "${name}_${tag}_$index"
    }
    puts [format "early %-40s %4d registers %5.1f ps ahead, %d buffers" \
      $name [llength $registers] $lead $count]
    incr padded $count
  }
  return $padded
}

set gates_padded [pad_early_gates slow pad]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Long leaf nets
# ---------------------------------------------------------------------------

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock nets driven by a buffer whose loads are registers only, the tree
# builder's dummy loads aside, each as net, driver and register pins
proc leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set sinks {}
    set registers 1
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal] || [string match clkload* [[$pin getInst] getName]]} {
        continue
      }
      set master [[[$pin getInst] getMaster] getName]
      if {![string match SDF* $master] && ![string match DFF* $master]} {
        set registers 0
        break
      }
      lappend sinks $pin
    }
    if {$registers && [llength $sinks] > 0} {
      lappend leaves $net $driver $sinks
    }
  }
  return $leaves
}

proc sink_centre {sinks} {
  set sum_x 0
  set sum_y 0
  foreach pin $sinks {
    lassign [inst_centre [$pin getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
}

# Run 10 gave 71 ps of clock slew at TT, against 60 ps, on 11 capture
# registers whose leaf net spanned 9 by 57 um. A leaf net whose registers
# span more than 40 um (half the perimeter of their box) is split across
# its long side: a copy of its buffer, on the same input and so at the
# same depth, drives the upper half of the registers from their centre.
proc split_long_leaves {limit} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set split 0
  foreach {net driver sinks} [leaf_nets] {
    if {[llength $sinks] < 4} {
      continue
    }
    set xs {}
    set ys {}
    foreach pin $sinks {
      lassign [inst_centre [$pin getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $limit * $micron} {
      continue
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach pin $sinks {
      lappend keyed [list [lindex [inst_centre [$pin getInst]] $axis] $pin]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set far [lmap entry [lrange $keyed [expr {[llength $keyed] / 2}] end] {lindex $entry 1}]
    set name "[$driver getName]_split"
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    $copy setLocation {*}[sink_centre $far]
    $copy setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $output
    foreach pin $far {
      $pin disconnect
      $pin connect $output
    }
    puts [format "leaf %-44s %3d registers over %5.1f by %5.1f um, %d moved to a copy" \
      [$net getName] [llength $sinks] [expr {double($width) / $micron}] \
      [expr {double($height) / $micron}] [llength $far]]
    incr split
  }
  return $split
}

# Run 11 gave 143 ps of clock slew at TT on three leaf nets of the first
# capture gate. Their registers lay within 20 um of each other, but their
# buffers stood on the tree builder's H-tree taps, up to 56 um away. Every
# leaf buffer further than the limit from the centre of its registers is
# moved there, so that the long wire is the one above it, which has few
# loads and is routed on M4 to M7.
proc centre_leaf_buffers {limit} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set moved {}
  foreach {net driver sinks} [leaf_nets] {
    lassign [sink_centre $sinks] x y
    lassign [inst_centre $driver] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $limit * $micron} {
      continue
    }
    set master [$driver getMaster]
    $driver setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    lappend moved $driver
  }
  return $moved
}

# Widest leaf net, its buffer included, in um
proc widest_leaf {} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set widest 0
  set widest_net ""
  foreach {net driver sinks} [leaf_nets] {
    lassign [inst_centre $driver] x y
    set xs [list $x]
    set ys [list $y]
    foreach pin $sinks {
      lassign [inst_centre [$pin getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    set size [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$size > $widest} {
      set widest $size
      set widest_net [$net getName]
    }
  }
  list [expr {double($widest) / $micron}] $widest_net
}

set leaves_split [split_long_leaves 40]
set leaves_centred [llength [centre_leaf_buffers 10]]
estimate_parasitics -placement

# A centred leaf buffer lengthens the wire above it, and a split adds a
# load there, so the registers below come later than the balance left
# them. In run 14 the first capture gate's registers, which take the
# spectrum port, came 48 ps after the register mean at SS on the clock
# stage's estimate, against 47.05 ps of port skew. The balance runs again
# on the tree as it now stands.
set delay_removed_late 0
for {set pass 0} {$pass < 2} {incr pass} {
  set removed [balance_branches slow]
  estimate_parasitics -placement
  incr delay_removed_late $removed
  if {$removed == 0} {
    break
  }
}
incr delay_removed $delay_removed_late

# The balance trims the chains above the padded gates, so those gates lead
# again: in run 23 the gate of the loop filter, padded at 45.2 ps of lead,
# led by 30.4 ps at the end of the stage, and its 25 timing-word registers
# came 49.9 ps ahead of the mean once routed, against 47.05 ps of port
# skew. The early gates are padded again on the trimmed tree.
set gates_repadded [pad_early_gates slow repad]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Port gates
# ---------------------------------------------------------------------------

# Registers on port paths must arrive within 5% of the period of the
# register mean. A chain above several gates cannot bring one of them back
# alone: in run 14 the first capture gate shared its chain with three
# other capture gates, whose registers stood within 12 ps of the mean,
# while its own came 48 ps after it through a deeper tree below the gate.
# A gate of clk whose own registers (those it clocks through buffers
# alone) include one on a port path and lag the mean by more than half the
# step of the buffer that drives the gate moves up the tree one buffer at a
# time, at most four, while no register below it comes more than 40 ps
# ahead of the mean. In run 18 a gate with gates below it (u_det's, with
# the last flop of a scan chain) stayed 53.6 ps late once routed, since the
# move then took only gates without a gate below.
proc align_port_gates {corner} {
  set ports [port_registers]
  set mean [mean_clock_arrival clk $corner]
  set hoisted 0
  foreach gate [clock_gates clk] {
    set name [$gate getName]
    lassign [gate_registers $gate] registers below
    set on_port 0
    foreach register $registers {
      if {[dict exists $ports $register]} {
        set on_port 1
        break
      }
    }
    if {!$on_port} {
      continue
    }
    for {set move 0} {$move < 4} {incr move} {
      set lag [expr {[mean_latency $registers $corner] - $mean}]
      set earliest $mean
      foreach register $below {
        set earliest [expr {min($earliest, [pin_latency $register/CLK $corner])}]
      }
      set driver [driver_of [[$gate findITerm CLK] getNet]]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set driver_name [$driver getName]
      set step [expr {[pin_latency $driver_name/Y $corner] - [pin_latency $driver_name/A $corner]}]
      if {$lag <= $step / 2.0 || $mean - ($earliest - $step) > 40.0} {
        break
      }
      hoist_gate $gate
      estimate_parasitics -placement
      incr hoisted
      puts [format "port gate %-40s %4d registers, %4d below, %5.1f ps after the mean, up past %s" \
        $name [llength $registers] [llength $below] $lag $driver_name]
    }
  }
  return $hoisted
}

set port_gate_moves [align_port_gates slow]

# ---------------------------------------------------------------------------
# SRAM clocks
# ---------------------------------------------------------------------------

# The tree builder saw each SRAM's gate without a load, so the gate drives
# the SRAM's clock pin, up to 95 um away, unbuffered. A BUFx12 beside the
# gate drives that wire, and more of them in series bring the SRAM to
# within one buffer below the registers' mean arrival, as the register
# paths into the SRAM need 50 ps of hold. The first buffer drives the wire
# and the second gives the step.
set register_mean [mean_clock_arrival clk slow]
set sram_buffers 0
foreach round {0 1} {
  foreach {pin net} $sram_clocks {
    add_clock_buffer $net "[[$pin getInst] getName]_clock_$round"
    incr sram_buffers
  }
  estimate_parasitics -placement
  foreach {pin net} $sram_clocks {
    dict set arrival $round $pin [pin_latency [[$pin getInst] getName]/clk slow]
  }
}
# A branch that comes more than half a step after the mean loses its
# second buffer: in runs 13, 14 and 18, u_mem_ax's gate stood late in the
# tree and 119 um from its SRAM, and the branch came 41.9 to 45.7 ps after
# the mean with two buffers, against the 40 ps of specification 8.5.
set sram_late_drops 0
foreach {pin net} $sram_clocks {
  set sram [[$pin getInst] getName]
  set latency [dict get $arrival 1 $pin]
  set step [expr {$latency - [dict get $arrival 0 $pin]}]
  set count [expr {max(0, int(floor(($register_mean - $latency) / $step)))}]
  for {set index 2} {$index < $count + 2} {incr index} {
    add_clock_buffer $net "${sram}_clock_$index"
    incr sram_buffers
  }
  set dropped 0
  if {$latency - $register_mean > $step / 2.0} {
    drop_clock_buffer "${sram}_clock_1"
    incr sram_buffers -1
    incr sram_late_drops
    set dropped 1
  }
  puts [format "%-22s clock at %6.1f ps with 2 buffers, %4.1f ps a buffer, %d more, %d dropped, register mean %6.1f ps" \
    $sram $latency $step $count $dropped $register_mean]
}
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Root trim
# ---------------------------------------------------------------------------

# A chip closed on release 1.2 balanced its clocks to that release's
# register means, so each clock's mean must stay within 10 ps of them at
# SS and FF, as the target check reads them on the final database. The
# trim only adds delay at the root; a mean that would end long is reported.
set release_means {
  clk  {slow 434.5 fast 254.8}
  pclk {slow 150.6 fast  88.3}
}
set release_window 10.0

# The later steps of this stage and routing take the means below this
# estimate. On run 34's input the stage reads 462.8, 269.6, 158.7 and
# 91.9 ps here (clk and pclk, SS and FF), where run 34's final target check
# read 434.4, 254.8, 150.5 and 88.3 ps.
set routed_offsets {
  clk  {slow -28.4 fast -14.8}
  pclk {slow  -8.2 fast  -3.6}
}
set trim_masters {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

set trim_before [dict create]
set trim_cells  [dict create]
set trim_after  [dict create]
set trim_misses {}
foreach clock {clk pclk} {
  dict set trim_before $clock [clock_means $clock]
  set cells [trim_clock_root $clock [dict get $release_means $clock] \
    [dict get $routed_offsets $clock] $release_window $trim_masters]
  dict set trim_cells $clock [llength $cells]
  dict set trim_after $clock [clock_means $clock]
  foreach corner {slow fast} {
    set routed [expr {[dict get $trim_after $clock $corner] + [dict get $routed_offsets $clock $corner]}]
    set change [expr {$routed - [dict get $release_means $clock $corner]}]
    if {abs($change) > $release_window} {
      lappend trim_misses [format "%s %s mean %.1f ps once routed, %+.1f ps from release 1.2, beyond %.0f ps" \
        $clock $corner $routed $change $release_window]
    }
  }
}
foreach miss $trim_misses {
  puts "root trim: $miss"
}

detailed_placement
mirror_cells
set cells_tree [count_cells]

# ---------------------------------------------------------------------------
# Constraints on the built tree
# ---------------------------------------------------------------------------

# The port budgets count from the mean register arrival, so the SDC is read
# again once the tree exists.
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement

set wns_tree  [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns_tree  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tree [sta::time_sta_ui [sta::worst_slack_cmd min]]

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

repair_timing -setup -setup_margin 10
set cells_setup [count_cells]

# ---------------------------------------------------------------------------
# Useful skew at leaf clock gates
# ---------------------------------------------------------------------------

source flow/useful_skew.tcl

repair_timing -setup -setup_margin 10
set cells_skew [count_cells]


# Hold is repaired in the flow's mode, where scan_en is free, so the shift
# paths from QN to SI are fixed with the functional paths, at both corners.
# The delay cells, which the ban on weak cells holds back, are freed here,
# since one of them replaces several buffers on a short path.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
set cells_hold [count_cells]

# The SRAM inputs draw their hold buffers into the full channel, so the
# legalizer may look further than its default for a free site.
detailed_placement -max_displacement {1000 200}
mirror_cells

# A leaf buffer that the legalizer moved away from its registers goes back
# to their centre, and only the moved buffers are legalized again.
set recentred [centre_leaf_buffers 10]
if {[llength $recentred] > 0} {
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {$inst ni $recentred && [$inst getPlacementStatus] eq "PLACED"} {
      dict set statuses [$inst getName] PLACED
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement {1000 200}
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
}
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement

set report $build/cts_timing.rpt
report_clock_skew -setup > $report
report_clock_skew -hold >> $report
report_clock_latency -clocks {clk pclk} >> $report
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -format end >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report

proc slack {side corner} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]
}

proc latency_range {clock corner} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    lappend times [expr {[dict get $corners $corner] * 1e12}]
  }
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# Registers of the balanced tree and of each gate that useful skew moved,
# with their arrivals
proc skew_groups {moved corner} {
  set group_of [dict create]
  foreach gate $moved {
    foreach register [leaf_registers [[ord::get_db_block] findInst $gate]] {
      dict set group_of $register $gate
    }
  }
  set groups [dict create balanced {}]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] && ![string match DFF* $master]} {
      continue
    }
    set group balanced
    if {[dict exists $group_of [$inst getName]]} {
      set group [dict get $group_of [$inst getName]]
    }
    dict lappend groups $group [expr {[dict get $corners $corner] * 1e12}]
  }
  return $groups
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set groups [skew_groups $skew_moved slow]
set balanced_mean [mean [dict get $groups balanced]]
set channel [open $build/skew_groups.rpt w]
puts $channel "# gate, registers below it, planned offset at SS from the balanced mean (ps)"
foreach gate $skew_moved {
  set times [dict get $groups $gate]
  puts $channel [format "%-40s %6d %8.1f" $gate [llength $times] [expr {[mean $times] - $balanced_mean}]]
}
close $channel

set leaf_slew 0.0
foreach {net driver sinks} [leaf_nets] {
  foreach pin $sinks {
    set slew [get_property [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] slew_max]
    if {$slew > $leaf_slew} {
      set leaf_slew $slew
    }
  }
}
lassign [widest_leaf] widest widest_net

# Port registers against the mean, the sign-off port skew on the estimate
set mean [mean_clock_arrival clk slow]
set port_lead 0.0
set port_lag  0.0
foreach register [lsort [dict keys [port_registers]]] {
  set pin [get_pins -quiet $register/CLK]
  if {$pin eq "" || ![string match *DF* [get_property [get_cells $register] ref_name]]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  if {[dict keys [::clock_arrival::at_vertex $vertex rise]] ne "clk"} {
    continue
  }
  set latency [pin_latency $register/CLK slow]
  set port_lead [expr {max($port_lead, $mean - $latency)}]
  set port_lag  [expr {max($port_lag, $latency - $mean)}]
}

set channel [open $build/cts.rpt w]
puts $channel [format "%-38s %10d" "cells after placement" $cells_placed]
puts $channel [format "%-38s %10d" "clock tree cells" [expr {$cells_tree - $cells_placed}]]
puts $channel [format "%-38s %10d" "setup repair cells" [expr {$cells_setup - $cells_tree}]]
puts $channel [format "%-38s %10d" "skew and second repair cells" [expr {$cells_skew - $cells_setup}]]
puts $channel [format "%-38s %10d" "hold buffers" [expr {$cells_hold - $cells_skew}]]
puts $channel [format "%-38s %10d" "cells (no taps)" [count_cells]]
puts $channel [format "%-38s %10d" "delay buffers removed" $delay_removed]
puts $channel [format "%-38s %10d" "of them after the leaf moves" $delay_removed_late]
puts $channel [format "%-38s %10d" "port gate moves up" $port_gate_moves]
puts $channel [format "%-38s %10d" "buffers ahead of early gates" $gates_padded]
puts $channel [format "%-38s %10d" "of them after the balance" $gates_repadded]
puts $channel [format "%-38s %10d" "SRAM clock buffers" $sram_buffers]
puts $channel [format "%-38s %10d" "late SRAM branches, buffer dropped" $sram_late_drops]
puts $channel [format "%-38s %10d" "long leaf nets split" $leaves_split]
puts $channel [format "%-38s %10d" "leaf buffers centred" $leaves_centred]
puts $channel [format "%-38s %10d" "leaf buffers centred again" [llength $recentred]]
puts $channel [format "%-38s %10.1f" "widest leaf net (um)" $widest]
puts $channel [format "%-38s %10.1f" "worst register clock slew, slow (ps)" $leaf_slew]
puts $channel [format "%-38s %10d" "useful-skew gate moves up" $skew_hoists]
puts $channel [format "%-38s %10d" "useful-skew buffers" $skew_buffers]
lassign [latency_range clk slow] earliest latest
puts $channel [format "%-38s %10.1f" "clk earliest register, slow (ps)" $earliest]
puts $channel [format "%-38s %10.1f" "clk mean arrival, slow (ps)" [mean_clock_arrival clk slow]]
puts $channel [format "%-38s %10.1f" "clk latest register, slow (ps)" $latest]
puts $channel [format "%-38s %10.1f" "clk mean arrival, fast (ps)" [mean_clock_arrival clk fast]]
puts $channel [format "%-38s %10.1f" "port register lead, slow (ps)" $port_lead]
puts $channel [format "%-38s %10.1f" "port register lag, slow (ps)" $port_lag]
puts $channel [format "%-38s %10.1f" "pclk mean arrival, slow (ps)" [mean_clock_arrival pclk slow]]
puts $channel [format "%-38s %10.1f" "pclk mean arrival, fast (ps)" [mean_clock_arrival pclk fast]]
foreach clock {clk pclk} {
  puts $channel [format "%-38s %10d" "$clock root trim cells" [dict get $trim_cells $clock]]
  foreach corner {slow fast} {
    puts $channel [format "%-38s %10.1f" "$clock mean before trim, $corner (ps)" [dict get $trim_before $clock $corner]]
    puts $channel [format "%-38s %10.1f" "$clock mean after trim, $corner (ps)" [dict get $trim_after $clock $corner]]
  }
}
puts $channel [format "%-38s %10d" "means off release 1.2 once routed" [llength $trim_misses]]
puts $channel [format "%-38s %10.1f" "WNS after tree (ps)" $wns_tree]
puts $channel [format "%-38s %10.1f" "TNS after tree (ps)" $tns_tree]
puts $channel [format "%-38s %10.1f" "hold after tree (ps)" $hold_tree]
puts $channel [format "%-38s %10.1f" "WNS, slow (ps)" [slack max slow]]
puts $channel [format "%-38s %10.1f" "TNS (ps)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $channel [format "%-38s %10.1f" "worst hold, slow (ps)" [slack min slow]]
puts $channel [format "%-38s %10.1f" "worst hold, fast (ps)" [slack min fast]]
foreach miss $trim_misses {
  puts $channel $miss
}
close $channel
puts "widest leaf net: $widest_net"

# Supplies of the cells that this stage added
global_connect

write_db $build/4_2_cts.odb
