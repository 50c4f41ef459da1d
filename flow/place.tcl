# ---------------------------------------------------------------------------
# place.tcl  Timing-driven placement at the slow corner
# ---------------------------------------------------------------------------

set build $::env(BUILD_DIR)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source flow/platform.tcl
source flow/mirror.tcl
read_db $build/2_3_pdn.odb
read_sdc constraints/ted.sdc

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The tree will be routed
# on M5 (19 ohm/um), so clock nets take the M5 figures.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# No weak cells in repair, and flops and clock gates stay as mapped
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}

# ---------------------------------------------------------------------------
# Cell accounting
# ---------------------------------------------------------------------------

# The steps below only read the design. They give the count of cells that
# each step adds, and the violation that brought each repair buffer.
proc cell_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
      dict set names [$inst getName] 1
    }
  }
  return $names
}

proc name_changes {before after} {
  set added 0
  set removed 0
  foreach name [dict keys $after] {
    if {![dict exists $before $name]} {
      incr added
    }
  }
  foreach name [dict keys $before] {
    if {![dict exists $after $name]} {
      incr removed
    }
  }
  list $added $removed
}

proc driver_key {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
  }
  foreach port [$net getBTerms] {
    return [$port getName]
  }
  return ""
}

# Nets of the pins that a check lists as violated, by their driver
proc violating_drivers {check} {
  set file $::build/place_checks.tmp
  report_check_types $check -violators -max_count 1000000 > $file
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  file delete $file
  set block [ord::get_db_block]
  set drivers [dict create]
  set seen [dict create]
  foreach line $lines {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)\s*$} $line -> name]} {
      continue
    }
    # The database escapes brackets in instance names, not in pin names
    set slash [string last / $name]
    set inst_name [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
    set pin [$block findITerm $inst_name/[string range $name [expr {$slash + 1}] end]]
    if {$pin eq "NULL"} {
      set port [$block findBTerm $name]
      if {$port eq "NULL"} {
        error "place: $check lists $name, which is neither a pin nor a port"
      }
      set net [$port getNet]
    } else {
      set net [$pin getNet]
    }
    if {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
      dict set seen [$net getName] 1
      dict set drivers [driver_key $net] 1
    }
  }
  return $drivers
}

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

# The placer's timing-driven repair stays virtual, so that the repair
# after placement buffers only what the placed design needs. Kept, it left
# 10,127 buffers in run 11, 6,625 of them on nets of two to four loads.
set names_synthesis [cell_names]
global_placement -timing_driven -density 0.60 -keep_resize_below_overflow 0
set names_placed [cell_names]

# ---------------------------------------------------------------------------
# Ports and electrical repair
# ---------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
set names_ports [cell_names]

# No fanout limit is set, so that class stays empty unless one is added
set over_fanout [violating_drivers -max_fanout]
set over_capacitance [violating_drivers -max_capacitance]
set over_slew [violating_drivers -max_slew]

repair_design

# Each new buffer is traced back through the other new buffers to the
# driver it was inserted for, and counted in the first class that the
# driver's net broke: fanout, then capacitance, then slew.
set repair_class_of [dict create]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"
      || [dict exists $names_ports [$inst getName]]} {
    continue
  }
  set driver ""
  set current $inst
  for {set depth 0} {$depth < 100} {incr depth} {
    set input ""
    foreach pin [$current getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set input [$pin getNet]
        break
      }
    }
    if {$input eq ""} {
      break
    }
    set driver [driver_key $input]
    set upstream [lindex [split $driver /] 0]
    set upstream_inst [$block findInst $upstream]
    if {$upstream_inst eq "NULL" || [dict exists $names_ports $upstream]
        || [[$upstream_inst getMaster] isBlock]} {
      break
    }
    set current $upstream_inst
  }
  set class other
  foreach {name checked} [list fanout $over_fanout capacitance $over_capacitance slew $over_slew] {
    if {[dict exists $checked $driver]} {
      set class $name
      break
    }
  }
  dict set repair_class_of [$inst getName] $class
}
set names_repaired [cell_names]

# ---------------------------------------------------------------------------
# Version tie pairs
# ---------------------------------------------------------------------------

# Each ID.VERSION bit has a high and a low tie cell, and only one drives the
# read logic. The other is moved beside it, so that a new version is one
# short metal change a bit.
set tie_pairs 0
foreach high [$block getInsts] {
  # The database keeps the brackets of a flattened name escaped
  if {![regexp {^(u_apb\.u_version\.g_bit\\\[\d+\\\])\.u_high$} [$high getName] -> bit]} {
    continue
  }
  set low [$block findInst $bit.u_low]
  if {$low eq "NULL"} {
    error "place: $bit has no low tie cell"
  }
  set driving {}
  foreach tie [list $high $low] {
    set net NULL
    foreach pin [$tie getITerms] {
      if {[$pin isOutputSignal]} {
        set net [$pin getNet]
      }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      lappend driving $tie
    }
  }
  if {[llength $driving] != 1} {
    error "place: $bit has [llength $driving] driving tie cells, not one"
  }
  set used [lindex $driving 0]
  set spare [expr {$used eq $high ? $low : $high}]
  lassign [$used getLocation] x y
  $spare setLocation [expr {$x + [[$used getMaster] getWidth]}] $y
  incr tie_pairs
}
if {$tie_pairs != 8} {
  error "place: $tie_pairs version tie pairs, not 8"
}

# ---------------------------------------------------------------------------
# Detailed placement
# ---------------------------------------------------------------------------

detailed_placement
mirror_cells
check_placement -verbose

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

estimate_parasitics -placement
set wns_placed [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns_placed [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -format summary > $build/place_timing_unrepaired.rpt

# Repair aims 10 ps past zero, so that the clock tree's skew and the
# routed wires start from a small reserve.
repair_timing -setup -setup_margin 10

detailed_placement
mirror_cells
check_placement -verbose
set names_timing [cell_names]

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement

set report $build/place_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -format end >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -digits 1 > $build/place_paths.rpt

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cells  0
set taps   0
set cell_area 0.0
set sram_area 0.0
set vt_count [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    set cell_area [expr {$cell_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr vt_count $vt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]

set channel [open $build/place.rpt w]
puts $channel [format "%-28s %10d" "placed cells (no taps)" $cells]
puts $channel [format "%-28s %10d" "tap and end cells" $taps]
puts $channel [format "%-28s %10.1f" "utilization (%)" [expr {100 * ($cell_area + $sram_area) / $core_area}]]
dict for {vt count} $vt_count {
  puts $channel [format "%-28s %10.1f" "$vt share (%)" [expr {100.0 * $count / $cells}]]
}
puts $channel [format "%-28s %10.1f" "WNS before repair (ps)" $wns_placed]
puts $channel [format "%-28s %10.1f" "TNS before repair (ps)" $tns_placed]
puts $channel [format "%-28s %10.1f" "WNS after repair (ps)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $channel [format "%-28s %10.1f" "TNS after repair (ps)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $channel [format "%-28s %10.1f" "worst hold slack (ps)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $channel [format "%-28s %10d" "cells before placement" [dict size $names_synthesis]]
lassign [name_changes $names_synthesis $names_placed] added removed
puts $channel [format "%-28s %10d" "global placement added" $added]
puts $channel [format "%-28s %10d" "global placement removed" $removed]
puts $channel [format "%-28s %10d" "port buffers" [lindex [name_changes $names_placed $names_ports] 0]]
puts $channel [format "%-28s %10d" "nets over max fanout" [dict size $over_fanout]]
puts $channel [format "%-28s %10d" "nets over max capacitance" [dict size $over_capacitance]]
puts $channel [format "%-28s %10d" "nets over max slew" [dict size $over_slew]]
# The setup repair can remove repair buffers, so the classes count those
# that remain and the removed ones get a row of their own.
set repair_class [dict create fanout 0 capacitance 0 slew 0 other 0]
set repair_removed 0
dict for {name class} $repair_class_of {
  if {[dict exists $names_timing $name]} {
    dict incr repair_class $class
  } else {
    incr repair_removed
  }
}
foreach class {fanout capacitance slew other} {
  puts $channel [format "%-28s %10d" "repair buffers, $class" [dict get $repair_class $class]]
}
puts $channel [format "%-28s %10d" "repair buffers removed" $repair_removed]
lassign [name_changes $names_repaired $names_timing] added removed
puts $channel [format "%-28s %10d" "timing repair added" $added]
puts $channel [format "%-28s %10d" "timing repair removed" $removed]
close $channel

# Supplies of the buffers that placement and repair added
global_connect

write_db $build/3_place.odb
