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
