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
