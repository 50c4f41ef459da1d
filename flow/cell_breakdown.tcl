# ---------------------------------------------------------------------------
# cell_breakdown.tcl  Final cell count by origin and repair step
# ---------------------------------------------------------------------------

set build $::env(BUILD_DIR)
if {[info exists ::env(PLACE_REPORT)] && $::env(PLACE_REPORT) ne ""} {
  set place_report $::env(PLACE_REPORT)
} else {
  set place_report $build/place.rpt
}
set output $build/cell_breakdown.rpt
file delete $output

proc fail {message} {
  puts "cell_breakdown: FAIL $message"
  exit 1
}

# ---------------------------------------------------------------------------
# Report rows
# ---------------------------------------------------------------------------

proc read_lines {file} {
  if {![file readable $file]} {
    fail "$file is missing"
  }
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

# A row is its label, then one number
proc report_value {file label} {
  foreach line [read_lines $file] {
    if {[string first $label $line] != 0} {
      continue
    }
    set rest [string trim [string range $line [string length $label] end]]
    if {$rest eq "" || [string index $line [string length $label]] ne " "} {
      continue
    }
    if {![string is double -strict $rest]} {
      fail "$file, row '$label' is not a number: '$rest'"
    }
    return $rest
  }
  fail "$file has no row '$label'"
}

# A table row is its label, then columns of numbers
proc table_value {file label column} {
  foreach line [read_lines $file] {
    if {[string first "$label " $line] != 0} {
      continue
    }
    set value [lindex [string range $line [string length $label] end] $column]
    if {![string is double -strict $value]} {
      fail "$file, row '$label' column $column is not a number: '$value'"
    }
    return $value
  }
  fail "$file has no row '$label'"
}

proc log_value {file pattern} {
  foreach line [read_lines $file] {
    if {[regexp $pattern $line -> value]} {
      return $value
    }
  }
  fail "$file has no line matching '$pattern'"
}

# ---------------------------------------------------------------------------
# Databases
# ---------------------------------------------------------------------------

# Taps, fillers, decaps and SRAMs are left out, as in the final report
proc counted {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"
        && ![string match DECAP* [$master getName]]}
}

proc stage_cells {file} {
  if {![file readable $file]} {
    fail "$file is missing"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set names [dict create]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    if {[counted $inst]} {
      dict set names [$inst getName] 1
    }
  }
  list $db $names
}

# The database before placement keeps the synthesized netlist and its net
# names, so it stays open to name the nets that buffers were put on.
set stages {2_3_pdn 3_place 4_1_scan 4_2_cts 5_1_global_route 6_1_eco}
foreach stage $stages {
  lassign [stage_cells $build/$stage.odb] db names
  dict set stage_names $stage $names
  if {$stage eq "2_3_pdn"} {
    set pdn_block [[$db getChip] getBlock]
  } else {
    odb::dbDatabase_destroy $db
  }
}

if {![file readable $build/final.odb]} {
  fail "$build/final.odb is missing"
}
read_db $build/final.odb
set block [ord::get_db_block]
set final_names [dict create]
foreach inst [$block getInsts] {
  if {[counted $inst]} {
    dict set final_names [$inst getName] $inst
  }
}

# ---------------------------------------------------------------------------
# Origin of each cell
# ---------------------------------------------------------------------------

# Stage from the first database that holds the name, kind from the name
# that OpenROAD or the flow gave the cell
proc first_stage {name} {
  foreach stage $::stages {
    if {[dict exists $::stage_names $stage $name]} {
      return $stage
    }
  }
  return final
}

proc name_kind {name} {
  foreach {pattern kind} {
    {^clkbuf_.*_split$}           split
    {^clkbuf_}                    tree
    {^clkload[0-9]+$}             load
    {^delaybuf_}                  delay
    {_ram_clock_[0-9]+$}          sram_clock
    {_skew_[0-9]+$}               skew
    {_(re)?pad_[0-9]+$}           pad
    {_root_trim_[0-9]+$}          trim
    {^hold[0-9]+$}                hold
    {^rebuffer[0-9]+$}            rebuffer
    {^split[0-9]*$}               rebuffer
    {^clone[0-9]+$}               clone
    {^(load_slew|wire|max_cap|fanout|max_length)[0-9]+$} electrical
    {^place[0-9]+$}               global
    {^(input|output)[0-9]+$}      port
    {^scan_in_buffer_[0-9]+$}     scan_in
    {^scan_(en|mode)_port_buffer$} scan_control
    {^spare_}                     spare
  } {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  return unknown
}

proc name_number {name} {
  if {[regexp {([0-9]+)$} $name -> number]} {
    return [scan $number %d]
  }
  return -1
}

# Global placement's own repair and the stage's repair_design both name
# their buffers wire* and load_slew*. The counter that numbers them runs
# on through the stage, so the port buffers, inserted between the two,
# mark the boundary.
set port_numbers {}
dict for {name value} [dict get $stage_names 3_place] {
  if {[name_kind $name] eq "port"} {
    lappend port_numbers [name_number $name]
  }
}
if {[llength $port_numbers] == 0} {
  fail "no port buffers in 3_place.odb, so placement repair cannot be told from global placement"
}
set port_first [tcl::mathfunc::min {*}$port_numbers]
set port_last  [tcl::mathfunc::max {*}$port_numbers]

proc step_of {name} {
  set stage [first_stage $name]
  if {$stage eq "2_3_pdn"} {
    return synthesis
  }
  set kind [name_kind $name]
  if {$stage eq "3_place" && $kind eq "electrical"} {
    set number [name_number $name]
    if {$number < $::port_first} {
      set kind global
    } elseif {$number <= $::port_last} {
      fail "$name is numbered among the port buffers"
    }
  }
  return $stage.$kind
}

set added [dict create]
set kept [dict create]
dict for {stage names} $stage_names {
  if {$stage eq "2_3_pdn"} {
    continue
  }
  dict for {name value} $names {
    if {[first_stage $name] eq $stage} {
      dict incr added [step_of $name]
    }
  }
}
set unknown {}
dict for {name inst} $final_names {
  set step [step_of $name]
  dict incr kept $step
  if {[string match *.unknown $step] || [string match final.* $step]} {
    lappend unknown $name
  }
}
if {[llength $unknown] > 0} {
  fail "[llength $unknown] cells of unknown origin, for example [lrange $unknown 0 4]"
}

proc count {dictionary step} {
  if {[dict exists $dictionary $step]} {
    return [dict get $dictionary $step]
  }
  return 0
}

# ---------------------------------------------------------------------------
# Checks against the stage reports
# ---------------------------------------------------------------------------

proc stage_size {stage} {
  dict size [dict get $::stage_names $stage]
}

proc stage_change {earlier later} {
  set new 0
  set gone 0
  dict for {name value} [dict get $::stage_names $later] {
    if {![dict exists $::stage_names $earlier $name]} {
      incr new
    }
  }
  dict for {name value} [dict get $::stage_names $earlier] {
    if {![dict exists $::stage_names $later $name]} {
      incr gone
    }
  }
  list $new $gone
}

set mismatches {}
proc expect {what measured reported} {
  if {$measured != $reported} {
    lappend ::mismatches "$what: $measured in the databases, $reported in the report"
  }
}

set synthesized [expr {[log_value $build/synth_cells.rpt {^\s+([0-9]+) cells$}] \
  - [log_value $build/synth_cells.rpt {^\s+([0-9]+)\s+fakeram7_64x256$}]}]
set final_cells [report_value $build/final.rpt "cells (no taps or fill)"]
expect "final cells" [dict size $final_names] $final_cells
expect "placed cells" [stage_size 3_place] [report_value $build/place.rpt "placed cells (no taps)"]
expect "cells after scan stitching" [stage_size 4_1_scan] \
  [report_value $build/cts.rpt "cells after placement"]
expect "cells after the clock stage" [stage_size 4_2_cts] \
  [report_value $build/cts.rpt "cells (no taps)"]
expect "cells after global-route repair" [stage_size 5_1_global_route] \
  [table_value $build/global_route.rpt repair 4]
expect "clock-stage hold buffers" [count $added 4_2_cts.hold] \
  [report_value $build/cts.rpt "hold buffers"]
expect "clock tree cells" [expr {[count $added 4_2_cts.tree] + [count $added 4_2_cts.load] \
  + [count $added 4_2_cts.delay] + [count $added 4_2_cts.sram_clock] \
  + [count $added 4_2_cts.split] + [count $added 4_2_cts.pad] + [count $added 4_2_cts.trim]}] \
  [report_value $build/cts.rpt "clock tree cells"]
expect "SRAM clock buffers" [count $added 4_2_cts.sram_clock] \
  [report_value $build/cts.rpt "SRAM clock buffers"]
expect "leaf split copies" [count $added 4_2_cts.split] \
  [report_value $build/cts.rpt "long leaf nets split"]
# The clock stage pads early gates twice, before and after the branch
# balance, and its report gives the second pass on a row of its own.
expect "early gate buffers" [count $added 4_2_cts.pad] \
  [expr {[report_value $build/cts.rpt "buffers ahead of early gates"] +
         [report_value $build/cts.rpt "of them after the balance"]}]
expect "useful-skew buffers" [count $added 4_2_cts.skew] \
  [report_value $build/cts.rpt "useful-skew buffers"]
expect "ECO cells" [lindex [stage_change 5_1_global_route 6_1_eco] 0] \
  [report_value $build/eco.rpt "buffers added"]
expect "scan control port buffers" [count $added 4_1_scan.scan_control] \
  [report_value $build/scan.rpt "test control port buffers"]
expect "scan-stitch tie cells removed" [lindex [stage_change 3_place 4_1_scan] 1] \
  [report_value $build/scan.rpt "tie cells removed"]
expect "synthesized cells" [expr {$synthesized - [stage_size 2_3_pdn]}] \
  [report_value $build/scan_swap.rpt "tie cells removed"]
if {[llength $mismatches] > 0} {
  fail "the databases and reports disagree: [join $mismatches {; }]"
}

# Slew, capacitance and fanout classes of the placement repair come from
# the instrumented placement stage. They may come from another placement
# run of the same inputs, which the report then names.
set repair_classes {}
foreach class {fanout capacitance slew other} {
  lappend repair_classes $class [report_value $place_report "repair buffers, $class"]
}
set class_nets {}
foreach class {fanout capacitance slew} {
  lappend class_nets $class [report_value $place_report "nets over max $class"]
}
set repair_total [tcl::mathop::+ {*}[dict values $repair_classes]]
set other_ports [report_value $place_report "port buffers"]
set same_run [expr {[file normalize $place_report] eq [file normalize $build/place.rpt]}]
if {$same_run} {
  expect "placement repair buffers" [count $added 3_place.electrical] $repair_total
  expect "port buffers" [count $added 3_place.port] $other_ports
  expect "placement setup repair cells" \
    [expr {[count $added 3_place.rebuffer] + [count $added 3_place.clone]}] \
    [report_value $place_report "timing repair added"]
  if {[llength $mismatches] > 0} {
    fail "the databases and $place_report disagree: [join $mismatches {; }]"
  }
}

# Violations that global placement's own repair found, and those that
# the repair after it found, from the stage log. The port buffers
# (RSZ-0027) come between the two.
set global_found [dict create slew 0 capacitance 0 fanout 0 "long wire" 0]
set repair_found [dict create slew 0 capacitance 0 fanout 0 "long wire" 0]
set iterations 0
set ports_seen 0
foreach line [read_lines $build/3_place.log] {
  if {[string match "*RSZ-0027*" $line]} {
    set ports_seen 1
  }
  if {[string match "*RSZ-0094*" $line] && $ports_seen} {
    break
  }
  if {[string match "*GPL-0100*" $line]} {
    incr iterations
  }
  foreach {pattern class} {
    {RSZ-0034\] Found ([0-9]+) slew}        slew
    {RSZ-0036\] Found ([0-9]+) capacitance} capacitance
    {RSZ-0035\] Found ([0-9]+) fanout}      fanout
    {RSZ-0037\] Found ([0-9]+) long wires}  {long wire}
  } {
    if {[regexp $pattern $line -> found]} {
      if {$ports_seen} {
        dict incr repair_found $class $found
      } else {
        dict incr global_found $class $found
      }
    }
  }
}
if {$iterations == 0 || !$ports_seen} {
  fail "$build/3_place.log lacks the timing-driven iterations or the port buffers"
}

# ---------------------------------------------------------------------------
# Buffers traced to their original nets
# ---------------------------------------------------------------------------

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_added {name} {
  expr {![dict exists $::stage_names 2_3_pdn $name]}
}

proc input_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      return [$pin getNet]
    }
  }
  return ""
}

proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      return [$pin getNet]
    }
  }
  return ""
}

set driver_cache [dict create]
proc net_driver {net} {
  set name [$net getName]
  if {[dict exists $::driver_cache $name]} {
    return [dict get $::driver_cache $name]
  }
  set driver [list port ""]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [list [$pin getInst] [[$pin getMTerm] getName]]
      break
    }
  }
  if {[lindex $driver 0] eq "port"} {
    foreach port [$net getBTerms] {
      set driver [list port [$port getName]]
    }
  }
  dict set ::driver_cache $name $driver
  return $driver
}

# The original driver, through every buffer that the flow added
proc origin {inst} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set net [input_net $inst]
    if {$net eq ""} {
      return [list "" ""]
    }
    lassign [net_driver $net] driver pin
    if {$driver eq "port"} {
      return [list port $pin]
    }
    set name [$driver getName]
    if {![is_added $name] || ![is_buffer $driver]} {
      return [list $name $pin]
    }
    set inst $driver
  }
  fail "buffer chain above [$inst getName] is longer than 200"
}

# Net name, load count and main load pins before placement
proc net_summary {driver pin} {
  if {$driver eq "port"} {
    set port [$::pdn_block findBTerm $pin]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set label "port $pin"
  } else {
    set inst [$::pdn_block findInst $driver]
    if {$inst eq "NULL"} {
      return [list "(added cell)" "$driver/$pin" "" 0]
    }
    set net [[$inst findITerm $pin] getNet]
    set label "$driver/$pin"
  }
  if {$net eq "NULL" || $net eq ""} {
    return [list "(none)" $label "" 0]
  }
  set pins [dict create]
  set total 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      dict incr pins [[$load getMTerm] getName]
      incr total
    }
  }
  set sorted [lsort -integer -decreasing -stride 2 -index 1 $pins]
  set main [lmap {name number} [lrange $sorted 0 3] {format "%s %d" $name $number}]
  list [$net getName] $label "$total: [join $main {, }]" $total
}

# Bus bits and arrayed registers fold into one name. A synthesized net
# has no name of its own, so its driver stands for it.
proc family {net driver} {
  set name [expr {[regexp {^_[0-9]+_$} $net] ? $driver : $net}]
  regsub -all {\\\[[0-9]+\\\]|\[[0-9]+\]} $name {[*]} name
  return $name
}

# Endpoint kinds behind a hold buffer, through the buffers that follow it
# and up to four logic cells
proc load_kinds {inst depth} {
  set kinds [dict create]
  set net [output_net $inst]
  if {$net eq ""} {
    return $kinds
  }
  if {[$net getBTerms] ne ""} {
    dict set kinds "output port" 1
  }
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set load [$pin getInst]
    set master [[$load getMaster] getName]
    set port [[$pin getMTerm] getName]
    if {[[$load getMaster] isBlock]} {
      dict set kinds "SRAM input" 1
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      dict set kinds [dict get {SI "scan input (SI)" D "register data (D)"} $port] 1
    } elseif {[string match ICG* $master]} {
      dict set kinds "clock gate" 1
    } elseif {[is_added [$load getName]] && [is_buffer $load]} {
      set kinds [dict merge $kinds [load_kinds $load $depth]]
    } elseif {$depth == 0} {
      dict set kinds "deeper logic" 1
    } else {
      set kinds [dict merge $kinds [load_kinds $load [expr {$depth - 1}]]]
    }
  }
  return $kinds
}

proc endpoint_class {inst} {
  set kinds [load_kinds $inst 4]
  if {[dict size $kinds] == 0} {
    return "no load"
  }
  if {[dict size $kinds] > 1} {
    return "mixed"
  }
  return [dict keys $kinds]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

# Global placement's buffers are named place*, and its repair's wire* and
# load_slew*, numbered before the port buffers, count with them
set rows {
  3_place.global      "Placement, timing-driven global placement"
  3_place.port        "Placement, port buffers (input*, output*)"
  3_place.electrical  "Placement, repair_design (wire*, load_slew*)"
  3_place.rebuffer    "Placement, setup repair, rebuffering (rebuffer*)"
  3_place.clone       "Placement, setup repair, cloning (clone*)"
  4_1_scan.scan_in    "Scan stitching, scan input buffers"
  4_1_scan.scan_control "Scan stitching, scan_en and scan_mode port buffers"
  4_1_scan.electrical "Scan stitching, repair_design (wire*, load_slew*)"
  4_2_cts.tree        "Clock stage, tree buffers (clkbuf_*)"
  4_2_cts.load        "Clock stage, dummy loads (clkload*)"
  4_2_cts.delay       "Clock stage, latency buffers (delaybuf_*)"
  4_2_cts.sram_clock  "Clock stage, SRAM clock buffers (*_ram_clock_N)"
  4_2_cts.pad         "Clock stage, early-gate pads (*_pad_N, *_repad_N)"
  4_2_cts.split       "Clock stage, leaf split copies (*_split)"
  4_2_cts.trim        "Clock stage, root trim cells (*_root_trim_N)"
  4_2_cts.skew        "Clock stage, useful-skew buffers (*_skew_N)"
  4_2_cts.rebuffer    "Clock stage, setup repair, rebuffering"
  4_2_cts.clone       "Clock stage, setup repair, cloning"
  4_2_cts.hold        "Clock stage, hold repair (hold*)"
  5_1_global_route.electrical "Global route, repair_design (slew)"
  5_1_global_route.rebuffer   "Global route, setup repair, rebuffering"
  5_1_global_route.clone      "Global route, setup repair, cloning"
  5_1_global_route.hold       "Global route, hold repair"
  6_1_eco.electrical  "ECO, repair_design (slew)"
  6_1_eco.hold        "ECO, hold repair"
}

set known_steps [concat synthesis [dict keys $rows] 4_1_scan.spare]
dict for {step number} $kept {
  if {$step ni $known_steps} {
    fail "cells of step $step have no row in the report"
  }
}

set lines {}
lappend lines "Cell breakdown of $build/final.odb"
lappend lines "Cells exclude taps, fillers, decaps and the SRAMs, as in final.rpt."
lappend lines ""
lappend lines [format "%-56s %8s %8s" origin added final]
lappend lines [string repeat - 74]

lassign [stage_change 2_3_pdn 3_place] new gone_place
set synthesis_kept [count $kept synthesis]
lappend lines [format "%-56s %8d %8s" "Synthesis, cells in synth_cells.rpt" $synthesized ""]
lappend lines [format "%-56s %8d %8s" "Synthesis, tie cells removed by scan insertion" \
  [expr {-($synthesized - [stage_size 2_3_pdn]) - [lindex [stage_change 3_place 4_1_scan] 1]}] ""]
lappend lines [format "%-56s %8d %8s" "Synthesis, cells removed by placement" -$gone_place ""]
set removed_later [expr {[stage_size 2_3_pdn] - $gone_place - [lindex [stage_change 3_place 4_1_scan] 1] - $synthesis_kept}]
lappend lines [format "%-56s %8d %8s" "Synthesis, cells removed after placement" -$removed_later ""]
lappend lines [format "%-56s %8s %8d" "Synthesis, cells in the final database" "" $synthesis_kept]

set total $synthesis_kept
dict for {step label} $rows {
  lappend lines [format "%-56s %8d %8d" $label [count $added $step] [count $kept $step]]
  incr total [count $kept $step]
}
lappend lines [string repeat - 74]
lappend lines [format "%-56s %8s %8d" "Functional cells" "" $total]

# Spare groups lie outside the logic and count apart
lappend lines [format "%-56s %8d %8d" "Scan stitching, spare cells (spare_*)" \
  [count $added 4_1_scan.spare] [count $kept 4_1_scan.spare]]
incr total [count $kept 4_1_scan.spare]
lappend lines [string repeat - 74]
lappend lines [format "%-56s %8s %8d" "Total" "" $total]
if {$total != $final_cells} {
  fail "rows add up to $total, final.rpt gives $final_cells"
}

lappend lines ""
lappend lines "Placement repair_design by the class of the net it was put on"
lappend lines "(first of fanout, capacitance, slew), from $place_report"
if {!$same_run} {
  lappend lines "This is a separate placement run of the same inputs, not the run of the"
  lappend lines "final database. It gave $repair_total repair buffers and $other_ports port buffers,"
  lappend lines "the final database's run [count $added 3_place.electrical] and [count $added 3_place.port]."
}
lappend lines [format "%-40s %8s %8s %8s" class "nets" "nets" buffers]
lappend lines [format "%-40s %8s %8s" "" "checked" "repair"]
foreach class {fanout capacitance slew "long wire" other} {
  set nets [expr {[dict exists $class_nets $class] ? [dict get $class_nets $class] : "-"}]
  set found [expr {[dict exists $repair_found $class] ? [dict get $repair_found $class] : "-"}]
  set buffers [expr {[dict exists $repair_classes $class] ? [dict get $repair_classes $class] : "-"}]
  lappend lines [format "%-40s %8s %8s %8s" $class $nets $found $buffers]
}
lappend lines "Checked nets are those that the timing check listed before the repair."
lappend lines "Repair nets are those that repair_design reported (3_place.log), judged"
lappend lines "with its own estimate. Other buffers sit on nets that only the repair"
lappend lines "found over a limit. Long wires have no check of their own, so their"
lappend lines "buffers fall under other."
lappend lines ""
lappend lines "Nets that global placement's own repair found over a limit, over"
lappend lines "its $iterations timing-driven iterations (3_place.log). Its rebuffering then"
lappend lines "rebuilt the trees for timing, so its buffers carry no class."
dict for {class found} $global_found {
  lappend lines [format "%-40s %8d" $class $found]
}

# Top nets of each step that adds buffers
set traced {
  3_place.global 3_place.electrical 3_place.rebuffer 4_1_scan.electrical
  4_2_cts.rebuffer 4_2_cts.hold 5_1_global_route.electrical
  5_1_global_route.rebuffer 5_1_global_route.hold 6_1_eco.electrical 6_1_eco.hold
}
proc tally {variable step key} {
  upvar 1 $variable counts
  if {[dict exists $counts $step $key]} {
    dict set counts $step $key [expr {[dict get $counts $step $key] + 1}]
  } else {
    dict set counts $step $key 1
  }
}

set by_origin [dict create]
set endpoints [dict create]
dict for {name inst} $final_names {
  set step [step_of $name]
  if {$step ni $traced} {
    continue
  }
  tally by_origin $step [origin $inst]
  if {[string match *.hold $step]} {
    tally endpoints $step [endpoint_class $inst]
  }
}

proc load_range {total} {
  foreach {limit label} {1 "1" 4 "2-4" 16 "5-16" 64 "17-64"} {
    if {$total <= $limit} {
      return $label
    }
  }
  return ">64"
}

proc ranked {counts} {
  lsort -integer -decreasing -stride 2 -index 1 $counts
}

foreach step $traced {
  if {![dict exists $by_origin $step]} {
    continue
  }
  set origins [dict get $by_origin $step]
  set buffers [tcl::mathop::+ {*}[dict values $origins]]
  set families [dict create]
  set ranges [dict create "1" 0 "2-4" 0 "5-16" 0 "17-64" 0 ">64" 0]
  set summaries [dict create]
  dict for {key number} $origins {
    set summary [net_summary {*}$key]
    dict set summaries $key $summary
    lassign $summary net driver loads load_count
    dict incr families [family $net $driver] $number
    dict incr ranges [load_range $load_count] $number
  }

  lappend lines ""
  lappend lines [string repeat - 74]
  lappend lines "[dict get $rows $step]"
  lappend lines "$buffers buffers on [dict size $origins] original nets"
  lappend lines "by loads of the original net: [join [lmap {range number} $ranges {format "%s %d" $range $number}] {, }]"
  if {[dict exists $endpoints $step]} {
    lappend lines "endpoints: [join [lmap {class number} [ranked [dict get $endpoints $step]] {format "%s %d" $class $number}] {, }]"
  }
  lappend lines ""
  lappend lines [format "%8s  %s" buffers "net or driver, bits folded"]
  foreach {name number} [lrange [ranked $families] 0 19] {
    lappend lines [format "%8d  %s" $number $name]
  }
  lappend lines ""
  lappend lines [format "%8s  %-40s %-44s %s" buffers "net before placement" driver "loads before placement"]
  foreach {key number} [lrange [ranked $origins] 0 19] {
    lassign [dict get $summaries $key] net driver loads
    lappend lines [format "%8d  %-40s %-44s %s" $number $net $driver $loads]
  }
}

set channel [open $output.tmp w]
puts $channel [join $lines \n]
close $channel
file rename -force $output.tmp $output
puts "cell_breakdown: $total cells by origin in $output"
