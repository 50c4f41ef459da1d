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

# Registers below a gate through buffers, or none if a gate or an SRAM
# lies below it
proc leaf_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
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
      if {[string match ICG* $master] || [[$inst getMaster] isBlock]} {
        return ""
      }
      if {[string match SDF* $master] || [string match DFF* $master]} {
        lappend registers [$inst getName]
      } elseif {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        return ""
      }
    }
  }
  return $registers
}

# The registers that a gate clocks through buffers alone, and those of
# every gate below it. An SRAM below the gate makes both lists empty.
proc gate_registers {gate} {
  set direct {}
  set below {}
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
      if {[string match clkload* [$inst getName]]} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        return [list {} {}]
      }
      if {[string match ICG* $master]} {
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
      }
    }
  }
  list $direct $below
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
