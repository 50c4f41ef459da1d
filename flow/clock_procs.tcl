# ---------------------------------------------------------------------------
# clock_procs.tcl  Clock-tree procedures shared by the clock stage
# ---------------------------------------------------------------------------

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    lappend loads [$pin getInst]
  }
  return $loads
}

proc pin_latency {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  dict for {clock corners} $times {
    return [expr {[dict get $corners $corner] * 1e12}]
  }
}

# The registers that a gate clocks through buffers alone, those of every
# gate below it, and whether buffers and registers alone lie below it (a
# leaf gate). An SRAM below the gate makes both lists empty.
proc gate_registers {gate} {
  set direct {}
  set below {}
  set leaf 1
  set nets [list [list [[$gate findITerm GCLK] getNet] 1]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net own
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      # The tree builder's dummy loads balance a branch and clock nothing
      if {[string match clkload* [$inst getName]]} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        return [list {} {} 0]
      }
      if {[string match ICG* $master]} {
        set leaf 0
        if {[[$inst findITerm CLK] getNet] eq $net} {
          lappend nets [list [[$inst findITerm GCLK] getNet] 0]
        }
      } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        if {$own} {
          lappend direct [$inst getName]
        } else {
          lappend below [$inst getName]
        }
      } elseif {[string match BUF* $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] $own]
      } else {
        set leaf 0
      }
    }
  }
  list $direct $below $leaf
}

# Registers below a leaf gate, or none for any other gate
proc leaf_registers {gate} {
  lassign [gate_registers $gate] direct below leaf
  if {!$leaf} {
    return {}
  }
  return $direct
}

# Clock gates that the clock alone reaches, in database order
proc clock_gates {clock} {
  set gates {}
  foreach gate [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set vertex [lindex [[get_pins [$gate getName]/CLK] vertices] 0]
    if {[dict keys [::clock_arrival::at_vertex $vertex rise]] eq $clock} {
      lappend gates $gate
    }
  }
  return $gates
}

proc mean_latency {registers corner} {
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [pin_latency $register/CLK $corner]}]
  }
  expr {$sum / [llength $registers]}
}

# A BUFx12 ahead of the gate's clock input
proc add_gate_buffer {gate name} {
  set block [ord::get_db_block]
  set pin [$gate findITerm CLK]
  set input [$pin getNet]
  set box [$gate getBBox]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  $pin disconnect
  $pin connect $output
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
}

# A buffer between a clock net and its loads, beside the net's driver,
# which may be a port
proc add_clock_buffer {net name {master BUFx12_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set driver [driver_of $net]
  if {$driver eq ""} {
    set box [[lindex [$net getBTerms] 0] getBBox]
  } else {
    set box [$driver getBBox]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $buffer
}

# The buffer taken out, its loads back on its input
proc drop_clock_buffer {name} {
  set block [ord::get_db_block]
  set buffer [$block findInst $name]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Register means of a clock at SS and FF, in ps
proc clock_means {clock} {
  dict create slow [mean_clock_arrival $clock slow] fast [mean_clock_arrival $clock fast]
}

# Worst distance of the means, shifted by a chain's steps, from the targets
proc trim_miss {short steps chain} {
  set worst 0.0
  foreach corner {slow fast} {
    set added 0.0
    foreach master $chain {
      set added [expr {$added + [dict get $steps $master $corner]}]
    }
    set worst [expr {max($worst, abs([dict get $short $corner] - $added))}]
  }
  return $worst
}

# Delay cells at a clock's root, which bring the register means plus their
# routed offsets within half the window of the targets at both corners. A
# BUFx12 beside the port takes over the port's net, and delay cells stand
# ahead of it, so that no weak cell drives the long wire. The cells' SS to
# FF ratios differ from the tree's, so each step is measured in place at
# both corners, and the chain of one or two masters, eight cells at most,
# that misses least at the worse corner is kept. Gives the chain's cells.
proc trim_clock_root {clock targets offsets window masters} {
  set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
  set means [clock_means $clock]
  set short [dict create]
  foreach corner {slow fast} {
    dict set short $corner [expr {[dict get $targets $corner] - [dict get $means $corner] \
      - [dict get $offsets $corner]}]
  }
  if {max([dict get $short slow], [dict get $short fast]) <= $window / 2.0} {
    return {}
  }

  set driver BUFx12_ASAP7_75t_L
  set steps [dict create]
  set base $means
  foreach master [concat $driver $masters] {
    set name ${clock}_trim_[expr {$master eq $driver ? "driver" : "trial"}]
    add_clock_buffer $port_net $name $master
    estimate_parasitics -placement
    set trial [clock_means $clock]
    foreach corner {slow fast} {
      dict set steps $master $corner [expr {[dict get $trial $corner] - [dict get $base $corner]}]
    }
    puts [format "root trim: %-4s %-20s %5.1f ps at SS, %5.1f ps at FF" $clock $master \
      [dict get $steps $master slow] [dict get $steps $master fast]]
    if {$master eq $driver} {
      set base $trial
    } else {
      drop_clock_buffer $name
    }
  }
  drop_clock_buffer ${clock}_trim_driver
  estimate_parasitics -placement

  set chains [list [list [trim_miss $short $steps {}] 0 {}]]
  foreach first $masters {
    foreach second [lrange $masters [lsearch -exact $masters $first] end] {
      for {set count 0} {$count <= 8} {incr count} {
        for {set split 0} {$split <= ($first eq $second ? 0 : $count)} {incr split} {
          set chain [concat $driver [lrepeat [expr {$count - $split}] $first] [lrepeat $split $second]]
          lappend chains [list [trim_miss $short $steps $chain] [llength $chain] $chain]
        }
      }
    }
  }
  # Fewest cells among the chains that miss least, to 0.1 ps
  set chains [lmap entry $chains {lset entry 0 [format %.1f [lindex $entry 0]]}]
  set chain [lindex [lsort -real -index 0 [lsort -integer -index 1 $chains]] 0 2]
  puts [format "root trim: %-4s %.1f ps short at SS, %.1f ps at FF, chain: %s" $clock \
    [dict get $short slow] [dict get $short fast] [expr {[llength $chain] ? [join $chain {, }] : "none"}]]

  set cells {}
  foreach master $chain {
    lappend cells [add_clock_buffer $port_net ${clock}_root_trim_[llength $cells] $master]
  }
  if {[llength $cells] > 0} {
    estimate_parasitics -placement
  }
  return $cells
}

# Registers on port paths must stay within 5% of the period of the mean
# arrival (the sign-off limit on port skew)
proc port_registers {} {
  set registers [dict create]
  # The scan ports count too: in run 18 the last flop of a chain, on its
  # way to scan_out, missed the sign-off port skew in the functional mode.
  set inputs [get_ports -filter "direction == input" {sp_* apb_* scan_in*}]
  set outputs [get_ports -filter "direction == output" {tp_* apb_* scan_out*}]
  set pins {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 20000 \
                  -endpoint_path_count 1 -slack_max 1e9] {
    lappend pins [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 20000 \
                  -endpoint_path_count 20000 -unique_paths_to_endpoint -slack_max 1e9] {
    lappend pins [get_property $path startpoint]
  }
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL"} {
      dict set registers [$inst getName] 1
    }
  }
  return $registers
}

# Moves the gate's clock input to the input of the buffer that drives it
proc hoist_gate {gate} {
  set pin [$gate findITerm CLK]
  set driver [driver_of [$pin getNet]]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    return 0
  }
  set input [[$driver findITerm A] getNet]
  $pin disconnect
  $pin connect $input
  return 1
}
