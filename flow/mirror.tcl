# ---------------------------------------------------------------------------
# mirror.tcl  Cell mirroring that repeats exactly
# ---------------------------------------------------------------------------

# The placer's optimize_mirroring gave different orientations from
# byte-equal databases (the scan stage, run twice on one placed database,
# mirrored 19,392 and 19,391 cells), so no run repeated. This procedure
# does the same job in a fixed order: each placed core cell, in database
# order, is mirrored about its vertical axis when that shortens the half
# perimeter of its nets, counted in x, since a flip moves no pin in y.
# Pin positions come from the cell's pin shapes, so the result depends
# only on the database.

namespace eval mirror {
  variable pin_x          ;# iterm -> x of its pin centre
  variable net_pins       ;# net name -> iterms of its signal pins
  variable net_ports      ;# net name -> x of its port pins
  variable net_span       ;# net name -> {xmin xmax}
}

proc mirror::pin_centre {iterm} {
  set found [$iterm getAvgXY]
  if {[lindex $found 0] == 0} {
    set box [[$iterm getInst] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [lindex $found 1]
}

proc mirror::span {name} {
  variable pin_x
  variable net_pins
  variable net_ports
  set xs [dict get $net_ports $name]
  foreach iterm [dict get $net_pins $name] {
    lappend xs [dict get $pin_x $iterm]
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}

proc mirror::flipped {orient} {
  dict get {R0 MY MY R0 MX R180 R180 MX} $orient
}

# Mirrors cells while that shortens their nets, and returns the number of
# cells mirrored and the wire saved, in microns.
proc mirror_cells {} {
  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set mirror::pin_x     [dict create]
  set mirror::net_pins  [dict create]
  set mirror::net_ports [dict create]
  set mirror::net_span  [dict create]

  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set pins {}
    foreach iterm [$net getITerms] {
      dict set mirror::pin_x $iterm [mirror::pin_centre $iterm]
      lappend pins $iterm
    }
    set ports {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] in {PLACED FIRM LOCKED FIXED COVER}} {
          set box [$bpin getBBox]
          lappend ports [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
    if {[llength $pins] + [llength $ports] < 2} {
      continue
    }
    dict set mirror::net_pins $name $pins
    dict set mirror::net_ports $name $ports
    dict set mirror::net_span $name [mirror::span $name]
  }

  set count 0
  set saved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" ||
        ![string match CORE* [[$inst getMaster] getType]] ||
        [$inst getOrient] ni {R0 MY MX R180}} {
      continue
    }
    set box [$inst getBBox]
    set axis [expr {[$box xMin] + [$box xMax]}]

    # Pins of this cell on each net, with their positions after the flip
    set moved [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $mirror::net_pins [$net getName]]} {
        continue
      }
      dict lappend moved [$net getName] $iterm
    }
    if {[dict size $moved] == 0} {
      continue
    }
    set old_pins [dict create]
    foreach iterm [$inst getITerms] {
      if {[dict exists $mirror::pin_x $iterm]} {
        dict set old_pins $iterm [dict get $mirror::pin_x $iterm]
        dict set mirror::pin_x $iterm [expr {$axis - [dict get $mirror::pin_x $iterm]}]
      }
    }
    set delta 0
    set spans [dict create]
    dict for {name iterms} $moved {
      lassign [dict get $mirror::net_span $name] low high
      set span [mirror::span $name]
      dict set spans $name $span
      incr delta [expr {([lindex $span 1] - [lindex $span 0]) - ($high - $low)}]
    }
    if {$delta < 0} {
      $inst setLocationOrient [mirror::flipped [$inst getOrient]]
      dict for {name span} $spans {
        dict set mirror::net_span $name $span
      }
      incr count
      incr saved [expr {-$delta}]
    } else {
      dict for {iterm x} $old_pins {
        dict set mirror::pin_x $iterm $x
      }
    }
  }
  set saved_um [expr {double($saved) / $micron}]
  puts [format "mirror: %d cells mirrored, %.1f um of net span saved" $count $saved_um]
  list $count $saved_um
}
