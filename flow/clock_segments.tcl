# ---------------------------------------------------------------------------
# clock_segments.tcl  Clock insertion delay by tree segment
# ---------------------------------------------------------------------------

namespace eval clock_segments {
  variable arrival_cache [dict create]
  variable length_cache  [dict create]
  variable basis         [dict create routed 0 estimated 0]

  variable order {
    {port root}       "clock port to root gate"
    {root unit}       "root gate to unit gates"
    {unit leaf}       "unit gates to leaf gates"
    {root registers}  "root gate to registers"
    {unit registers}  "unit gates to registers"
    {leaf registers}  "leaf gates to registers"
    {port free}       "clock port to free-clock gates"
    {free leaf}       "free-clock gates to leaf gates"
    {free registers}  "free-clock gates to registers"
    {port registers}  "clock port to registers"
  }
}

# Midpoint of the early and late rise at a pin, in ps, so that the
# symmetric derate drops out, as in the register arrival table
proc clock_segments::arrival {pin_name clock corner} {
  variable arrival_cache
  set key [list $pin_name $clock $corner]
  if {[dict exists $arrival_cache $key]} {
    return [dict get $arrival_cache $key]
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    error "no timing pin $pin_name"
  }
  set vertex [lindex [$pin vertices] 0]
  set found [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> tag_corner tag_clock mark]} {
        continue
      }
      if {$tag_corner ne $corner || $tag_clock ne $clock} {
        continue
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
      if {[dict exists $found $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $side]]
      }
      dict set found $side $time
    }
    $paths finish
  }
  if {![dict exists $found min] || ![dict exists $found max]} {
    error "no $clock arrival at $pin_name at the $corner corner"
  }
  set time [expr {([dict get $found min] + [dict get $found max]) / 2 * 1e12}]
  dict set arrival_cache $key $time
  return $time
}

proc clock_segments::pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_segments::box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Routed length when the net has a wire, otherwise the half-perimeter of
# its pins, in database units
proc clock_segments::net_length {net} {
  variable length_cache
  variable basis
  set name [$net getName]
  if {[dict exists $length_cache $name]} {
    return [dict get $length_cache $name]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set last ""
    while {1} {
      set code [$decoder next]
      if {$code == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$code <= $odb::dbWireDecoder_VWIRE} {
        set last ""
      } elseif {$code == $odb::dbWireDecoder_POINT || $code == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne ""} {
          incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        }
        set last $point
      }
    }
    dict incr basis routed
  } else {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [box_centre [$iterm getBBox]] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      lassign [box_centre [$bterm getBBox]] x y
      lappend xs $x
      lappend ys $y
    }
    set length 0
    if {[llength $xs] > 1} {
      set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
    dict incr basis estimated
  }
  dict set length_cache $name $length
  return $length
}

proc clock_segments::passes {master} {
  variable passes
  if {![info exists passes($master)]} {
    set passes($master) 0
    foreach cell [get_lib_cells -quiet */$master] {
      if {[$cell is_buffer] || [$cell is_inverter]} {
        set passes($master) 1
      }
    }
  }
  return $passes($master)
}

# Walks the tree of one clock port from the port down. Every path is cut
# at the clock gates, and each piece (from the port or a gate's clock pin
# to the next gate's clock pin, a register or an SRAM) becomes a segment.
proc clock_segments::walk {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no clock port $port_name"
  }
  set root_net [$block findNet clk_core]
  if {$root_net eq "NULL"} {
    error "no net clk_core below the root gate"
  }

  set segments {}
  set register_nets [dict create]
  set stray 0
  set location [box_centre [$bterm getBBox]]

  # Frame: net, segment start (pin or port, level, location), buffers and
  # nets since the start, nets and load pins from the port
  set stack [list [list [$bterm getNet] port port $location {} {} {}]]
  while {[llength $stack] > 0} {
    lassign [lindex $stack end] net start level origin buffers nets trail
    set stack [lrange $stack 0 end-1]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      set here [box_centre [$iterm getBBox]]
      set path [concat $trail [list $net $iterm]]
      if {[string match clkload* [$inst getName]]} {
        continue
      }
      if {[$master isBlock]} {
        lappend segments [list $start $level [pin_name $iterm] sram $origin $here $buffers $nets $path]
      } elseif {[string match ICG* $name]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          incr stray
          continue
        }
        set output [[$inst findITerm GCLK] getNet]
        if {$level eq "port"} {
          set gate_level [expr {$output eq $root_net ? "root" : "free"}]
        } elseif {$level eq "root"} {
          set gate_level unit
        } else {
          set gate_level leaf
        }
        set pin [pin_name $iterm]
        lappend segments [list $start $level $pin $gate_level $origin $here $buffers $nets $path]
        if {$output ne "NULL"} {
          lappend stack [list $output $pin $gate_level $here {} {} $path]
        }
      } elseif {[$master isSequential]} {
        lappend segments [list $start $level [pin_name $iterm] registers $origin $here $buffers $nets $path]
        foreach item $trail {
          dict set register_nets $item 1
        }
        dict set register_nets $net 1
      } elseif {[passes $name]} {
        set output ""
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} {
            set output [$pin getNet]
          }
        }
        if {$output ne "" && $output ne "NULL"} {
          lappend stack [list $output $start $level $origin [concat $buffers [list [$inst getName]]] $nets $path]
        }
      } else {
        incr stray
      }
    }
  }
  list $segments $register_nets $stray
}

proc clock_segments::summary {label members clock corner micron} {
  set delays {}
  set buffers [dict create]
  set nets [dict create]
  set depth 0
  set span 0.0
  foreach segment $members {
    lassign $segment start level end kind origin here path_buffers path_nets
    set begin [expr {$start eq "port" ? 0.0 : [arrival $start $clock $corner]}]
    lappend delays [expr {[arrival $end $clock $corner] - $begin}]
    foreach buffer $path_buffers {
      dict set buffers $buffer 1
    }
    foreach net $path_nets {
      dict set nets $net 1
    }
    set depth [expr {max($depth, [llength $path_buffers])}]
    set span [expr {$span + abs([lindex $here 0] - [lindex $origin 0]) + abs([lindex $here 1] - [lindex $origin 1])}]
  }
  set length 0
  foreach net [dict keys $nets] {
    incr length [net_length $net]
  }
  set count [llength $delays]
  format "%-40s %6d %8.1f %8.1f %7d %5d %6d %9.0f %8.0f" $label $count \
    [expr {[tcl::mathop::+ {*}$delays] / $count}] [tcl::mathfunc::max {*}$delays] \
    [dict size $buffers] $depth [dict size $nets] [expr {double($length) / $micron}] \
    [expr {$span / $count / $micron}]
}

# Gives the table as a list of lines. An SRAM branch starts at the pin
# where its path leaves the last net that also clocks registers.
proc clock_segments::table {clock corner} {
  variable order
  variable basis
  variable length_cache
  variable arrival_cache
  set basis [dict create routed 0 estimated 0]
  set length_cache [dict create]
  set arrival_cache [dict create]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [walk $clock] segments register_nets stray

  set rows [dict create]
  set srams {}
  set starts {}
  foreach segment $segments {
    lassign $segment start level end kind
    if {$kind eq "sram"} {
      lappend srams $segment
    } else {
      dict lappend rows [list $level $kind] $segment
    }
  }

  set lines {}
  lappend lines [format "%-40s %6s %8s %8s %7s %5s %6s %9s %8s" \
    segment paths mean max buffers depth nets "wire um" "span um"]
  foreach {key label} $order {
    if {[dict exists $rows $key]} {
      lappend lines [summary $label [dict get $rows $key] $clock $corner $micron]
      dict unset rows $key
    }
  }
  dict for {key members} $rows {
    lappend lines [summary "[join $key { to }]" $members $clock $corner $micron]
  }

  foreach segment [lsort -index 2 $srams] {
    lassign $segment start level end kind origin here buffers nets path
    set cut [llength $path]
    foreach {net iterm} $path {
      if {[dict exists $register_nets $net]} {
        set cut [expr {[lsearch -exact $path $net] + 1}]
      }
    }
    set branch_pin [lindex $path $cut]
    set branch_nets {}
    set branch_buffers {}
    foreach {iterm net} [lrange $path $cut end-1] {
      lappend branch_nets $net
      set inst [$iterm getInst]
      if {[passes [[$inst getMaster] getName]]} {
        lappend branch_buffers [$inst getName]
      }
    }
    set start_name [pin_name $branch_pin]
    set start_place [box_centre [$branch_pin getBBox]]
    set sram [lindex [split $end /] 0]
    lappend lines [summary "$sram branch" \
      [list [list $start_name gate $end sram $start_place $here $branch_buffers $branch_nets]] \
      $clock $corner $micron]
    lappend starts "$sram from $start_name"
  }

  if {[dict get $basis estimated] == 0} {
    set source "routed length of every net"
  } elseif {[dict get $basis routed] == 0} {
    set source "half-perimeter of the pins of every net (not routed)"
  } else {
    set source "routed length of [dict get $basis routed] nets, half-perimeter of [dict get $basis estimated] unrouted"
  }
  lappend lines "Delay in ps at the $corner corner, mean and max over the paths of a segment. Wire: $source."
  lappend lines "A segment runs from a gate's clock pin, so it holds that gate's delay. Span is the mean distance from start to end."
  lappend lines "SRAM branches leave the register tree at: [join $starts {, }]."
  if {$stray > 0} {
    lappend lines "$stray clock net loads of no known kind are left out."
  }
  return $lines
}

# Registers anywhere below a gate's output, through buffers, inverters and
# further gates. The tree builder's dummy loads clock nothing.
proc clock_segments::registers_below {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match clkload* [$inst getName]] || [$master isBlock]} {
        continue
      }
      if {[string match ICG* [$master getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[$master isSequential]} {
        lappend registers [$inst getName]
      } elseif {[passes [$master getName]]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} {
            lappend nets [$pin getNet]
          }
        }
      }
    }
  }
  return $registers
}
