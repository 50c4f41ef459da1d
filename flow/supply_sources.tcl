# ---------------------------------------------------------------------------
# supply_sources.tcl  Strap-end feed points for the IR drop check
# ---------------------------------------------------------------------------

# Prints the [power] sources of signoff/ted.toml: both ends of every M9
# strap on the north and south edges and of every M8 strap on the west and
# east edges, 0.8 um inside the die.
read_db $::env(BUILD_DIR)/2_3_pdn.odb
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set inset  0.8
set right  [expr {double([$die xMax]) / $micron - $inset}]
set top    [expr {double([$die yMax]) / $micron - $inset}]

foreach name {VDD VSS} {
  set points {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M9"} {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
        lappend points [format {["M9", %.3f, %.3f]} $x $inset] [format {["M9", %.3f, %.3f]} $x $top]
      } elseif {$layer eq "M8"} {
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
        lappend points [format {["M8", %.3f, %.3f]} $inset $y] [format {["M8", %.3f, %.3f]} $right $y]
      }
    }
  }
  set points [lsort -unique $points]
  if {[llength $points] == 0} {
    error "supply_sources: no M8 or M9 strap on $name"
  }
  puts "sources.$name = \["
  for {set index 0} {$index < [llength $points]} {incr index 4} {
    puts "  [join [lrange $points $index [expr {$index + 3}]] {, }],"
  }
  puts "\]"
}
