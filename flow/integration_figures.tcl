# ---------------------------------------------------------------------------
# integration_figures.tcl  Pins, strap ends and port slack for integration
# ---------------------------------------------------------------------------

set build  $::env(BUILD_DIR)
set corner $::env(INTEGRATION_CORNER)
set mode   $::env(SIGNOFF_MODE)
set out    $::env(INTEGRATION_OUT)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

foreach file [list $build/final.odb $build/final.spef] {
  if {![file exists $file]} {
    error "integration_figures: $file is missing"
  }
}

# One corner is loaded alone, as for the hand-off views
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set libs [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_{211120,220122,220123}.lib*]
    if {[llength $libs] != 1} {
      error "integration_figures: expected one $process library for $group $vt, found [llength $libs]"
    }
    read_liberty [lindex $libs 0]
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib
set_thread_count 4

read_db $build/final.odb
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc constraints/ted.sdc
set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die    [$block getDieArea]
set width  [expr {[$die xMax] / $micron}]
set height [expr {[$die yMax] / $micron}]
# The report takes its name only when it is whole
set report [open $out.partial w]
puts $report "integration_figures: mode $mode, corner $corner, die $width x $height um"

# ---------------------------------------------------------------------------
# Signal pins by bus, edge and layer
# ---------------------------------------------------------------------------

# Positions are pin centres along the edge from the south-west corner
proc edge_of {box} {
  global micron width height
  set x0 [expr {[$box xMin] / $micron}]
  set y0 [expr {[$box yMin] / $micron}]
  set x1 [expr {[$box xMax] / $micron}]
  set y1 [expr {[$box yMax] / $micron}]
  if {$x0 < 0.5}           { return [list West  [expr {($y0 + $y1) / 2}]] }
  if {$x1 > $width - 0.5}  { return [list East  [expr {($y0 + $y1) / 2}]] }
  if {$y0 < 0.5}           { return [list South [expr {($x0 + $x1) / 2}]] }
  if {$y1 > $height - 0.5} { return [list North [expr {($x0 + $x1) / 2}]] }
  return [list Inside 0]
}

set keys {}
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [edge_of $box] edge position
      set layer [[$box getTechLayer] getName]
      if {$type eq "POWER" || $type eq "GROUND"} {
        # Whole straps and their end shapes are pins alike, so only the ends count here
        if {$edge eq "Inside"} { continue }
        set length [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) / $micron}]
        if {$length > 2.0} { continue }
        set key [list [$bterm getName] $layer $edge]
      } else {
        regsub {\[[0-9]+\]$} [$bterm getName] {} bus
        set key [list $bus [string tolower [$bterm getIoType]] $edge $layer]
      }
      if {![info exists positions($key)]} { lappend keys $key }
      lappend positions($key) $position
    }
  }
}

puts $report "\nSignal pins (um along the edge)"
puts $report [format "%-16s %-7s %-6s %-5s %5s %9s %9s" bus dir edge layer pins from to]
foreach key [lsort $keys] {
  if {[llength $key] != 4} { continue }
  set sorted [lsort -real $positions($key)]
  puts $report [format "%-16s %-7s %-6s %-5s %5d %9.3f %9.3f" {*}$key [llength $sorted] \
    [lindex $sorted 0] [lindex $sorted end]]
}

puts $report "\nStrap ends on the die edge (um, centres)"
puts $report [format "%-5s %-5s %-6s %5s %9s %9s" net layer edge ends first last]
foreach key [lsort $keys] {
  if {[llength $key] != 3} { continue }
  set sorted [lsort -real $positions($key)]
  puts $report [format "%-5s %-5s %-6s %5d %9.3f %9.3f" {*}$key [llength $sorted] \
    [lindex $sorted 0] [lindex $sorted end]]
}

# ---------------------------------------------------------------------------
# Version tie pairs
# ---------------------------------------------------------------------------

# A VERSION change moves each load of a bit's driving tie to the other
# cell of its pair
puts $report "\nVersion tie pairs (um, cell origins)"
puts $report [format "%-4s %-5s %-20s %9s %9s %-20s %9s %9s %s" bit value driving x y open x y loads]
for {set bit 0} {$bit < 8} {incr bit} {
  set cells {}
  foreach side {u_high u_low} {
    set inst [$block findInst "u_apb.u_version.g_bit\\\[$bit\\\].$side"]
    if {$inst eq "NULL"} {
      error "integration_figures: no tie cell $side for VERSION bit $bit"
    }
    set loads {}
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        foreach load [[$pin getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
          }
        }
      }
    }
    lappend cells [list $inst $side $loads]
  }
  set driving [lsearch -all -inline -not -index 2 $cells {}]
  if {[llength $driving] != 1} {
    error "integration_figures: VERSION bit $bit has [llength $driving] driving tie cells"
  }
  lassign [lindex $driving 0] used side loads
  set open [lindex [lsearch -inline -not -index 1 $cells $side] 0]
  lassign [$used getLocation] used_x used_y
  lassign [$open getLocation] open_x open_y
  puts $report [format "%-4d %-5d %-20s %9.3f %9.3f %-20s %9.3f %9.3f %s" $bit \
    [expr {$side eq "u_high"}] [[$used getMaster] getName] [expr {$used_x / $micron}] \
    [expr {$used_y / $micron}] [[$open getMaster] getName] [expr {$open_x / $micron}] \
    [expr {$open_y / $micron}] [join $loads " "]]
}

# ---------------------------------------------------------------------------
# Worst slack of each port group
# ---------------------------------------------------------------------------

# One path a path group comes back, so they are sorted by slack
proc worst {delay options} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$options]
  if {[llength $paths] == 0} {
    return "none"
  }
  set path [lindex $paths 0]
  return [format "%8.1f  %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

puts $report "\nWorst port slack (ps), mode $mode, corner $corner"
foreach {group from to} {
  sp_in     {sp_*}              {}
  apb_in    {apb_*}             {}
  scan_in   {scan_in*}          {}
  scan_ctl  {scan_en scan_mode} {}
  resets    {rst_n presetn}     {}
  tp_out    {}                  {tp_*}
  apb_out   {}                  {apb_*}
  scan_out  {}                  {scan_out*}
} {
  set options {}
  if {$from ne ""} { lappend options -from [get_ports $from] }
  if {$to ne ""}   { lappend options -to [get_ports $to] }
  puts $report [format "%-9s setup %s" $group [worst max $options]]
  puts $report [format "%-9s hold  %s" $group [worst min $options]]
}

close $report
file rename -force $out.partial $out
puts "integration_figures: wrote $out"
