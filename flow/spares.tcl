# ---------------------------------------------------------------------------
# spares.tcl  Spare cell groups for metal-only fixes
# ---------------------------------------------------------------------------

# Cells of a group by role. The TIELO ties every input of the group.
set spare_contents {
  flop  SDFHx1_ASAP7_75t_L  2
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  xor2  XOR2x1_ASAP7_75t_L  1
  inv   INVx1_ASAP7_75t_L   2
  buf   BUFx4_ASAP7_75t_L   1
  tielo TIELOx1_ASAP7_75t_L 1
  tiehi TIEHIx1_ASAP7_75t_L 1
}
set spare_pitch_um 20.0
set spare_edge_um  6.0

# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------

# Stacks of rows of equal extent, so that the rows cut short by the SRAM
# halos form a region of their own
proc spare_regions {block} {
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set regions {}
  foreach span [lsort -integer -index 1 [lsort -integer -index 0 $spans]] {
    lassign $span x0 y0 x1 y1
    set joined 0
    for {set index 0} {$index < [llength $regions]} {incr index} {
      lassign [lindex $regions $index] left bottom right top
      if {$left == $x0 && $right == $x1 && $top == $y0} {
        lset regions $index [list $left $bottom $right $y1]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend regions $span
    }
  }
  return $regions
}

proc spare_width {} {
  set width 0
  foreach {role master count} $::spare_contents {
    incr width [expr {$count * [[[ord::get_db] findMaster $master] getWidth]}]
  }
  return $width
}

# Grid points as {index x y} in database units. Each region takes whole
# rows and columns of about the pitch, its outer rows 6 um inside its
# edges. Rows alternate between points at the middle of each column and
# points on the column lines, ends included, which brings every site within
# about 18 um of a point where a square grid leaves 20 um at its centres
# and more at its edges. A point on an edge stays half a group's width
# inside. Rows are numbered up through all regions, so that every index is
# unique.
proc spare_grid {block} {
  set micron [$block getDbUnitsPerMicron]
  set step   [expr {$::spare_pitch_um * $micron}]
  set edge   [expr {round($::spare_edge_um * $micron)}]
  set width  [spare_width]
  set points {}
  set row 0
  foreach region [spare_regions $block] {
    lassign $region x0 y0 x1 y1
    set columns [expr {max(1, round(($x1 - $x0) / $step))}]
    set rows    [expr {max(2, round(($y1 - $y0 - 2 * $edge) / $step) + 1)}]
    set dx [expr {double($x1 - $x0) / $columns}]
    set dy [expr {double($y1 - $y0 - 2 * $edge) / ($rows - 1)}]
    for {set j 0} {$j < $rows} {incr j} {
      set y [expr {round($y0 + $edge + $j * $dy)}]
      if {$j % 2 == 0} {
        for {set i 0} {$i < $columns} {incr i} {
          lappend points [format g%02d_%02d $row $i] [expr {round($x0 + ($i + 0.5) * $dx)}] $y
        }
      } else {
        for {set i 0} {$i <= $columns} {incr i} {
          set x [expr {min(max(round($x0 + $i * $dx), $x0 + $width / 2), $x1 - $width / 2)}]
          lappend points [format g%02d_%02d $row $i] $x $y
        }
      }
      incr row
    }
  }
  return $points
}

# ---------------------------------------------------------------------------
# Groups in a database
# ---------------------------------------------------------------------------

# {index {role {instances}}} from the names spare_INDEX_ROLE_NUMBER
proc spare_groups {block} {
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(g[0-9]+_[0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> index role]} {
      dict update groups $index group {
        dict lappend group $role $inst
      }
    }
  }
  return $groups
}

# Mean of the cell centres, in database units
proc spare_place {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# ---------------------------------------------------------------------------
# Insertion
# ---------------------------------------------------------------------------

# The cells of a group start side by side in the row of its grid point,
# and the detailed placer moves them to free sites.
proc insert_spares {} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set created {}
  set groups  0
  foreach {index x y} [spare_grid $block] {
    incr groups
    set left [expr {$x - [spare_width] / 2}]
    set tie_net [odb::dbNet_create $block spare_${index}_tie]
    lappend created $tie_net
    foreach {role master count} $::spare_contents {
      for {set number 0} {$number < $count} {incr number} {
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${index}_${role}_$number]
        $inst setLocation $left $y
        $inst setPlacementStatus PLACED
        incr left [[$inst getMaster] getWidth]
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal] || ($role eq "tielo" && [$pin isOutputSignal])} {
            $pin connect $tie_net
          }
        }
        if {$role ne "flop"} {
          lappend created $inst
        }
      }
    }
  }

  # The supplies go on first, since global_connect skips a dont_touch cell.
  # The flops stay free, since a dont_touch register stops the tree builder.
  global_connect
  foreach object $created {
    $object setDoNotTouch 1
  }
  puts "spares: $groups groups inserted"
}

# Fixes the legalized spares in place, so that no later stage moves them
# and the map stays true of the final layout, and writes the map.
proc finish_spares {file} {
  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set channel [open $file.tmp w]
  puts $channel "# Generated by flow/spares.tcl"
  puts $channel "# Spare groups: grid index (row_column), place (um, mean of the cell"
  puts $channel "# centres after legalization), tie net and cells."
  puts $channel ""
  puts $channel [format "%-8s %9s %9s  %-18s %s" group "x (um)" "y (um)" "tie net" cells]
  set groups [spare_groups $block]
  foreach index [lsort [dict keys $groups]] {
    set insts [concat {*}[dict values [dict get $groups $index]]]
    foreach inst $insts {
      $inst setPlacementStatus FIRM
    }
    lassign [spare_place $insts] x y
    puts $channel [format "%-8s %9.3f %9.3f  %-18s %s" $index [expr {$x / $micron}] [expr {$y / $micron}] \
      spare_${index}_tie [lsort [lmap inst $insts {$inst getName}]]]
  }
  close $channel
  file rename -force $file.tmp $file
}
