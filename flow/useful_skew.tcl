# ---------------------------------------------------------------------------
# useful_skew.tcl  Useful skew at leaf clock gates, sourced by cts.tcl
# ---------------------------------------------------------------------------

# Run 10 missed setup by 47 ps at SS on the lane product registers, and
# 110 ps of that was clock skew: the fetch's lane gate clocks the operand
# registers two buffer levels deeper than the lane gates clock the
# products, while the operand registers' own inputs had 206 ps to spare.
# After setup repair, a leaf gate (one with no gate or SRAM below it)
# whose registers launch into misses, and whose registers' inputs have
# time to spare, is moved up the tree one buffer at a time. A leaf gate
# whose registers capture misses, where the paths onwards from them have
# time to spare, takes delay buffers at its clock input. Each moves by as
# many steps as the miss needs, within the slack on the other side.

proc worst_pin_slack {registers pin property} {
  set worst 1e30
  foreach register $registers {
    set slack [get_property [get_pins $register/$pin] $property]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst setup slack of the paths that the gate and its registers capture
# (the gate's enable among them, whose check moves with the gate's clock),
# and of those that its registers launch. At the enable only paths from
# registers count: the reset port's bound there is a maximum delay with no
# clock at its end, which a move of the gate leaves as it is.
proc gate_slacks {gate registers} {
  set capture [worst_pin_slack $registers D slack_max]
  set paths [find_timing_paths -from [all_registers] -to [get_pins [$gate getName]/ENA] \
    -path_delay max]
  if {[llength $paths] > 0} {
    set enable [get_property [lindex $paths 0] slack]
    if {$enable < $capture} {
      set capture $enable
    }
  }
  list $capture [worst_pin_slack $registers QN slack_max]
}

# Gates that clock a register on a port path are left where the clock
# stage put them, since the port budgets count from the mean arrival
proc leaf_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set registers [leaf_registers $inst]
    if {[llength $registers] == 0} {
      continue
    }
    set on_port 0
    foreach register $registers {
      if {[dict exists $::skew_port_registers $register]} {
        set on_port 1
        break
      }
    }
    if {!$on_port} {
      lappend gates $inst $registers
    }
  }
  return $gates
}


proc remove_gate_buffer {gate} {
  set pin [$gate findITerm CLK]
  set output [$pin getNet]
  set buffer [driver_of $output]
  set input [[$buffer findITerm A] getNet]
  $pin disconnect
  $pin connect $input
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

set skew_port_registers [port_registers]
puts "useful skew: [dict size $skew_port_registers] registers on port paths stay"

set skew_margin  10.0
set skew_trigger -5.0
set skew_max     4
set skew_hoists  0
set skew_buffers 0
set skew_log     {}
set skew_moved   {}

# Launch side first: the gates move earlier
foreach {gate registers} [leaf_gates] {
  lassign [gate_slacks $gate $registers] capture launch
  if {$launch >= $skew_trigger || $capture <= $skew_margin} {
    continue
  }
  set name [$gate getName]
  set moved 0
  while {$moved < $skew_max && $launch < $skew_margin} {
    set before [pin_latency [lindex $registers 0]/CLK slow]
    set net [[$gate findITerm CLK] getNet]
    if {![hoist_gate $gate]} {
      break
    }
    estimate_parasitics -placement
    set step [expr {$before - [pin_latency [lindex $registers 0]/CLK slow]}]
    lassign [gate_slacks $gate $registers] capture launch
    if {$capture < 0} {
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $net
      estimate_parasitics -placement
      break
    }
    incr moved
    lappend skew_log [format "skew %-36s %4d registers earlier by %5.1f ps: capture %7.1f launch %7.1f ps" \
      $name [llength $registers] $step $capture $launch]
    if {$capture < $skew_margin} {
      break
    }
  }
  incr skew_hoists $moved
  if {$moved > 0} {
    lappend skew_moved $name
  }
}

# Capture side: the gates move later
foreach {gate registers} [leaf_gates] {
  lassign [gate_slacks $gate $registers] capture launch
  if {$capture >= $skew_trigger || $launch <= $skew_margin} {
    continue
  }
  set name [$gate getName]
  set added 0
  while {$added < $skew_max && $capture < $skew_margin} {
    add_gate_buffer $gate "${name}_skew_$added"
    estimate_parasitics -placement
    incr added
    lassign [gate_slacks $gate $registers] capture launch
    if {$launch < 0} {
      remove_gate_buffer $gate
      estimate_parasitics -placement
      incr added -1
      lassign [gate_slacks $gate $registers] capture launch
      break
    }
  }
  lappend skew_log [format "skew %-36s %4d registers %d buffers later: capture %7.1f launch %7.1f ps" \
    $name [llength $registers] $added $capture $launch]
  incr skew_buffers $added
  if {$added > 0} {
    lappend skew_moved $name
  }
}
foreach line $skew_log {
  puts $line
}
detailed_placement
mirror_cells
estimate_parasitics -placement
