# ---------------------------------------------------------------------------
# corners.tcl  Slow and fast Liberty, flow-mode constraints
# ---------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM

# Cell libraries come ahead of the SRAM's, whose Liberty is in ns and pF,
# so that the session and the SDC keep ps and fF. The SRAM has a typical
# view only, which serves both corners under the SDC's own derate.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_{211120,220122,220123}.lib*] {
        read_liberty -corner $corner $lib
      }
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
}

# THREADS sets the count for trial builds beside a run of record
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# scan_en and scan_mode carry input delays for both clocks, so the mode
# that leaves them free would put them under the crossing bounds (941 ps
# after a 4.5 ns APB input delay). Both are held constant in every
# sign-off mode, so their paths are cut in the flow alone.
#
# Run 10 missed hold by up to 15.6 ps at FF on SRAM write data once
# routed, where the flow had repaired it against a margin of a few ps. The
# SRAM's view is typical only and its clock pin sits at the end of a long
# buffered wire, so the flow's mode asks 12 ps more of hold at the SRAM
# clock pins than the sign-off modes do. On run 27's layout the SRAM inputs
# that the clock stage had left within 15 ps of its target lost at most
# 9.4 ps of hold at FF between the clock stage's estimate and the routed
# extraction.
#
# The core ports' delays refer to the register nearest the mean clock
# arrival, which sign-off picks in a session of one corner. The flow's
# sessions hold two, so for hold the flow refers the core inputs to the
# register nearest the fast mean among those that reach no later than the
# slow mean, 5 ps ahead of it. Before the tree they keep 25 ps ahead of the
# ideal clock.
proc hold_reference {clock} {
  set slow_mean [mean_clock_arrival $clock slow]
  set fast_mean [mean_clock_arrival $clock fast]
  set best ""
  set best_offset 1e9
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] eq "fakeram7_64x256"} {
      continue
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock slow] || ![dict exists $times $clock fast]} {
      continue
    }
    set slow [sta::time_sta_ui [dict get $times $clock slow]]
    set fast [sta::time_sta_ui [dict get $times $clock fast]]
    if {$slow <= $slow_mean && abs($fast - $fast_mean) < $best_offset} {
      set best $pin
      set best_offset [expr {abs($fast - $fast_mean)}]
    }
  }
  if {$best eq ""} {
    error "hold_reference: no $clock register reaches by the slow mean"
  }
  return $best
}

proc read_flow_sdc {} {
  read_sdc constraints/ted.sdc
  if {$::env(SIGNOFF_MODE) eq "flow"} {
    set_false_path -from [get_ports {scan_en scan_mode}]
    set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_64x256"] \
      -filter "name == clk"]
    set_clock_uncertainty -hold 20 $sram_clocks
    set core_inputs [get_ports {sp_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_input_delay -min -5 -clock clk -reference_pin [hold_reference clk] -add_delay $core_inputs
    } else {
      set_input_delay -min -25 {*}[at_mean_arrival clk] -add_delay $core_inputs
    }
  }
}
