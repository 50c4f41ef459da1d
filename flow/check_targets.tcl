# ---------------------------------------------------------------------------
# check_targets.tcl  Clock gating, SLVT share and clock arrival targets
# ---------------------------------------------------------------------------

set started [clock seconds]
set build $::env(BUILD_DIR)

# A fault run keeps its own report, so that it leaves the real one alone.
if {[info exists ::env(CHECK_FAULT)]} {
  set report [open $build/targets_fault.rpt w]
} else {
  set report [open $build/targets.rpt w]
}

if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source flow/corners.tcl
source flow/clock_segments.tcl

# The check runs beside the layout runs, so it keeps to two threads.
set_thread_count 2

set database $build/final.odb
if {[info exists ::env(TARGETS_DB)]} {
  set database $::env(TARGETS_DB)
}
read_db $database
set skew_groups_file $build/skew_groups.rpt

if {[info exists ::env(CHECK_FAULT)]} {
  source $::env(CHECK_FAULT)
}

set block [ord::get_db_block]
set failures {}
set verdicts {}
set passed   0

proc show {line} {
  puts $line
  puts $::report $line
}

proc judge {label value limit sense} {
  if {$sense eq "min"} {
    set good [expr {$value >= $limit}]
    set bound [format ">= %.1f" $limit]
  } else {
    set good [expr {$value <= $limit}]
    set bound [format "<= %.1f" $limit]
  }
  set result [expr {$good ? "PASS" : "FAIL"}]
  lappend ::verdicts [format "%-52s %8.1f %9s  %s" $label $value $bound $result]
  if {$good} {
    incr ::passed
  } else {
    lappend ::failures "$label is [format %.1f $value], limit $bound"
  }
}

proc unmeasured {message} {
  lappend ::failures "cannot measure: $message"
}

show "check_targets: database $database"

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# Only a routed database can be extracted. Before routing the clock nets
# take the placement estimate on the flow's clock layer, and a database
# that is routed in part is refused.
set routed   0
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr routed
  } else {
    incr unrouted
  }
}

read_flow_sdc
set_propagated_clock [all_clocks]

if {$routed > 0 && $unrouted == 0} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $build/targets.spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set parasitics "extracted from the routing of $routed nets"
} elseif {$routed == 0} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate, none of $unrouted nets routed"
} else {
  unmeasured "$unrouted of [expr {$routed + $unrouted}] nets have no routing"
  set parasitics "none, $routed nets routed and $unrouted not"
}
show "check_targets: parasitics $parasitics"

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

# Spare cells (spare_*) stand on no clock net with their inputs tied low,
# so their flops are left out of the functional figures and counted apart.
set flop_pins  {}
set sram_pins  {}
set spare_pins {}
foreach pin [all_registers -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins $pin
  } elseif {[string match spare_* [$inst getName]]} {
    lappend spare_pins $pin
  } else {
    lappend flop_pins $pin
  }
}
if {[llength $flop_pins] == 0} {
  unmeasured "no register clock pins"
}
if {[llength $sram_pins] == 0} {
  unmeasured "no SRAM clock pins"
}

# ---------------------------------------------------------------------------
# Skew groups
# ---------------------------------------------------------------------------

# The clock stage lists each gate that it moved for useful skew, with its
# register count and planned offset at SS. A gate missing from the design,
# or a group whose count differs, fails, since its offset would be judged
# on other registers.
set planned [dict create]
if {![file exists $skew_groups_file]} {
  unmeasured "no skew group report $skew_groups_file"
} else {
  set channel [open $skew_groups_file r]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^(\S+)\s+(\d+)\s+([-+]?\d+(?:\.\d*)?)$} $line -> gate count offset]} {
      unmeasured "$skew_groups_file line $number unparsed: $line"
    } elseif {[dict exists $planned $gate]} {
      unmeasured "$skew_groups_file line $number repeats $gate"
    } else {
      dict set planned $gate [list $count $offset]
    }
  }
  close $channel
}

set group_of [dict create]
dict for {gate plan} $planned {
  set inst [$block findInst $gate]
  if {$inst eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} {
    unmeasured "skew group gate $gate is not a clock gate of the design"
    dict unset planned $gate
    continue
  }
  set registers [clock_segments::registers_below $inst]
  if {[llength $registers] != [lindex $plan 0]} {
    lappend failures "skew group $gate has [llength $registers] registers, the report gives [lindex $plan 0]"
  }
  foreach register $registers {
    dict set group_of $register $gate
  }
}

# ---------------------------------------------------------------------------
# Clock gating
# ---------------------------------------------------------------------------

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc passes_clock {master} {
  if {![info exists ::passes($master)]} {
    set ::passes($master) 0
    foreach cell [get_lib_cells -quiet */$master] {
      if {[$cell is_buffer] || [$cell is_inverter]} {
        set ::passes($master) 1
      }
    }
  }
  return $::passes($master)
}

# Walks from a clock pin's net toward the ports through buffers, inverters
# and clock gates. Gives the port reached, or what stopped the walk, and
# whether a gate lay on the way.
proc clock_source {net} {
  set gated 0
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gated]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list "undriven net [$net getName]" $gated]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICGx1_ASAP7_75t_* $master]} {
      set gated 1
      set input [$driver findITerm CLK]
    } elseif {[passes_clock $master]} {
      set input [input_of $driver]
    } else {
      return [list "[$driver getName] ($master)" $gated]
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return [list "[$driver getName] with its input open" $gated]
    }
  }
  return [list "a loop at [$net getName]" $gated]
}

set gated_flops [dict create clk 0 pclk 0]
set all_flops   [dict create clk 0 pclk 0]
set stray_flops 0
set stray_examples {}
foreach pin $flop_pins {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    set source [list "open clock pin" 0]
  } else {
    set name [$net getName]
    if {![info exists source_of($name)]} {
      set source_of($name) [clock_source $net]
    }
    set source $source_of($name)
  }
  lassign $source port gated
  if {$port in {clk pclk}} {
    dict incr all_flops $port
    dict incr gated_flops $port $gated
  } else {
    incr stray_flops
    if {[llength $stray_examples] < 5} {
      lappend stray_examples "[get_full_name $pin] at $port"
    }
  }
}

show ""
show "Flops behind clock gates"
show [format "%-12s %8s %8s %8s" clock flops gated share]
set flop_count [llength $flop_pins]
set gated_count 0
foreach clock {clk pclk} {
  set count [dict get $all_flops $clock]
  set gated [dict get $gated_flops $clock]
  incr gated_count $gated
  show [format "%-12s %8d %8d %7.1f%%" $clock $count $gated [expr {$count ? 100.0 * $gated / $count : 0}]]
}
show [format "%-12s %8d" "no port" $stray_flops]
show [format "%-12s %8d %8d %7.1f%%" total $flop_count $gated_count \
  [expr {$flop_count ? 100.0 * $gated_count / $flop_count : 0}]]
set spare_count [llength $spare_pins]
set all_count [expr {$flop_count + $spare_count}]
show [format "%-12s %8d %8d" spare $spare_count 0]
show [format "%-12s %8d %8d %7.1f%%" "with spares" $all_count $gated_count \
  [expr {$all_count ? 100.0 * $gated_count / $all_count : 0}]]
if {$stray_flops > 0} {
  unmeasured "$stray_flops flops not clocked from clk or pclk, such as [join $stray_examples {, }]"
}
if {$flop_count > 0} {
  judge "flops behind clock gates (%)" [expr {100.0 * $gated_count / $flop_count}] 90.0 min
}

# ---------------------------------------------------------------------------
# Threshold voltage
# ---------------------------------------------------------------------------

set excluded [dict create SRAM 0 tap 0 filler 0 decap 0]
set flavours [dict create L 0 R 0 SL 0]
set odd_masters {}
set spare_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match spare_* [$inst getName]]} {
    incr spare_cells
  }
  if {[$master isBlock]} {
    dict incr excluded SRAM
  } elseif {[string match TAPCELL* $name]} {
    dict incr excluded tap
  } elseif {[string match FILLER* $name]} {
    dict incr excluded filler
  } elseif {[string match DECAP* $name]} {
    dict incr excluded decap
  } elseif {[regexp {_(L|R|SL)$} $name -> flavour]} {
    dict incr flavours $flavour
  } elseif {$name ni $odd_masters} {
    lappend odd_masters $name
  }
}

set cell_count [tcl::mathop::+ {*}[dict values $flavours]]
show ""
show "Standard cells by threshold voltage"
show [format "%-8s %8s %8s" flavour cells share]
foreach {flavour label} {L LVT R RVT SL SLVT} {
  set count [dict get $flavours $flavour]
  show [format "%-8s %8d %7.1f%%" $label $count [expr {$cell_count ? 100.0 * $count / $cell_count : 0}]]
}
show [format "%-8s %8d" total $cell_count]
show "Left out: [join [lmap {kind count} $excluded {format {%d %s} $count $kind}] {, }]"
show "Spare cells in the count above: $spare_cells ($spare_count flops)"
if {[llength $odd_masters] > 0} {
  unmeasured "masters of no threshold voltage: [lrange $odd_masters 0 4]"
}
if {$cell_count == 0} {
  unmeasured "no standard cells"
} else {
  judge "SLVT cells (%)" [expr {100.0 * [dict get $flavours SL] / $cell_count}] 35.0 max
}

# ---------------------------------------------------------------------------
# Clock arrival
# ---------------------------------------------------------------------------

# A chip closed on release 1.2 balanced its own clocks to that release's
# register means, read by this check on its final database, so each mean
# must stay within the limit of them at SS and FF.
set release_means {
  clk  {slow 434.5 fast 254.8}
  pclk {slow 150.6 fast  88.3}
}
set release_limit 10.0

# A pin's arrival is the midpoint of its early and late rise, so the SDC's
# symmetric derate drops out. An inverted branch arrives from the falling
# source edge, whose time is taken off.
proc arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner clock mark]} {
        incr ::odd_tags
        continue
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
      set key [list $clock $corner $side]
      if {[dict exists $found $key]} {
        set time [tcl::mathfunc::$side $time [dict get $found $key]]
      }
      dict set found $key $time
    }
    $paths finish
  }
  set result [dict create]
  dict for {key time} $found {
    lassign $key clock corner side
    set other [expr {$side eq "min" ? "max" : "min"}]
    if {$side eq "min" && [dict exists $found [list $clock $corner $other]]} {
      dict set result $clock $corner [expr {($time + [dict get $found [list $clock $corner $other]]) / 2 * 1e12}]
    }
  }
  return $result
}

# Full timing update
set odd_tags 0
sta::worst_slack_cmd max

set corners {slow fast}
set register_times [dict create]
set group_times [dict create]
set unclocked 0
set partial 0
foreach pin $flop_pins {
  set times [arrivals $pin]
  if {[dict size $times] == 0} {
    incr unclocked
  }
  set register [[[sta::sta_to_db_pin $pin] getInst] getName]
  set group [expr {[dict exists $group_of $register] ? [dict get $group_of $register] : "balanced"}]
  dict for {clock by_corner} $times {
    if {[dict size $by_corner] != [llength $corners]} {
      incr partial
    }
    dict for {corner time} $by_corner {
      dict lappend register_times [list $clock $corner] $time
      if {$clock eq "clk"} {
        dict lappend group_times [list $group $corner] $time
      }
    }
  }
}
foreach pin $sram_pins {
  set name [get_full_name [$pin instance]]
  set sram_times($name) [arrivals $pin]
  if {![dict exists $sram_times($name) clk slow]} {
    unmeasured "no clk arrival at $name at the slow corner"
  }
}
if {$odd_tags > 0} {
  unmeasured "$odd_tags clock arrivals of unknown form"
}
if {$unclocked > 0} {
  unmeasured "$unclocked registers without a propagated clock"
}
if {$partial > 0} {
  unmeasured "$partial register clocks missing a corner"
}

show ""
show "Register clock arrival (ps)"
show [format "%-6s %-6s %8s %9s %9s %9s %9s %9s %9s" clock corner pins earliest mean latest spread \
  "1.2 mean" change]
foreach clock {clk pclk} {
  foreach corner $corners {
    set key [list $clock $corner]
    if {![dict exists $register_times $key]} {
      unmeasured "no register arrivals for $clock at the $corner corner"
      continue
    }
    set times [dict get $register_times $key]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set register_mean($clock,$corner) $mean
    set release [dict get $release_means $clock $corner]
    show [format "%-6s %-6s %8d %9.1f %9.1f %9.1f %9.1f %9.1f %+9.1f" $clock $corner [llength $times] \
      $earliest $mean $latest [expr {$latest - $earliest}] $release [expr {$mean - $release}]]
    if {$clock eq "clk" && $corner eq "slow"} {
      judge "clk mean insertion delay, slow (ps)" $mean 550.0 max
    }
    judge "$clock mean off release 1.2, $corner (ps)" [expr {abs($mean - $release)}] $release_limit max
  }
}
show "The clk spread above holds the useful-skew offsets and is judged by group below."

# Each group's spread is held to the tree budget, and each moved group's
# offset from the balanced group to its plan within skew_bound. Routing
# and the ECO shifted run 11's offsets by up to 15.5 ps, and one BUFx12
# in a delay chain gave at least 22.5 ps at SS in its clock stage, so the
# bound sits between the two and still catches a buffer level gained or lost.
set skew_budget 80.0
set skew_bound  20.0
show ""
show "clk skew groups (ps)"
show [format "%-28s %-6s %9s %9s %9s %9s %9s %9s %9s" group corner registers earliest mean latest spread offset planned]
foreach group [concat balanced [dict keys $planned]] {
  foreach corner $corners {
    set key [list $group $corner]
    if {![dict exists $group_times $key]} {
      unmeasured "no clk arrivals in skew group $group at the $corner corner"
      continue
    }
    set times [dict get $group_times $key]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set spread [expr {$latest - $earliest}]
    set group_mean($group,$corner) $mean
    set offset ""
    set plan ""
    if {$group ne "balanced" && [info exists group_mean(balanced,$corner)]} {
      set offset [format %.1f [expr {$mean - $group_mean(balanced,$corner)}]]
      if {$corner eq "slow"} {
        set plan [format %.1f [lindex [dict get $planned $group] 1]]
      }
    }
    show [format "%-28s %-6s %9d %9.1f %9.1f %9.1f %9.1f %9s %9s" $group $corner [llength $times] \
      $earliest $mean $latest $spread $offset $plan]
    if {$corner eq "slow"} {
      judge "clk $group spread, slow (ps)" $spread $skew_budget max
      if {$plan ne ""} {
        judge "$group offset off plan, slow (ps)" [expr {abs($offset - $plan)}] $skew_bound max
      }
    }
  }
}

show ""
show "SRAM clock arrival against the register mean (ps)"
show [format "%-24s %-6s %-6s %9s %9s" SRAM clock corner arrival offset]
foreach name [lsort [array names sram_times]] {
  dict for {clock by_corner} $sram_times($name) {
    foreach corner $corners {
      if {![dict exists $by_corner $corner] || ![info exists register_mean($clock,$corner)]} {
        unmeasured "no $clock arrival at $name at the $corner corner"
        continue
      }
      set time [dict get $by_corner $corner]
      set offset [expr {$time - $register_mean($clock,$corner)}]
      show [format "%-24s %-6s %-6s %9.1f %9.1f" $name $clock $corner $time $offset]
      if {$clock eq "clk" && $corner eq "slow"} {
        judge "$name off clk mean, slow (ps)" [expr {abs($offset)}] 40.0 max
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Insertion delay by segment
# ---------------------------------------------------------------------------

show ""
show "clk insertion delay by segment, slow"
if {[catch {clock_segments::table clk slow} lines]} {
  unmeasured "clock segments: $lines"
} else {
  foreach line $lines {
    show $line
  }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

show ""
show "Targets"
show [format "%-52s %8s %9s  %s" target value limit result]
foreach line $verdicts {
  show $line
}
show ""
foreach failure $failures {
  show "check_targets: FAIL $failure"
}
show "check_targets: $passed passed, [llength $failures] failed, run time [expr {[clock seconds] - $started}] s"
close $report
if {[llength $failures] > 0} {
  exit 1
}
