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

set_thread_count 8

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
# buffered wire, so the flow's mode asks 20 ps more of hold at the SRAM
# clock pins than the sign-off modes do.
#
# The core ports' delays refer to the register nearest the mean clock
# arrival. Sign-off picks it in a session of one corner, the flow in one of
# two, so the two can pick different registers: in run 18 sign-off's
# reference stood 18.6 ps ahead of the mean at FF, and scan_in[1] missed
# hold by 6.7 ps at FF and 2.9 ps at TT where the flow had left 5 ps. The
# flow's mode therefore gives the core inputs a second, earlier arrival,
# 25 ps ahead of the reference, for hold.
proc read_flow_sdc {} {
  read_sdc constraints/ted.sdc
  if {$::env(SIGNOFF_MODE) eq "flow"} {
    set_false_path -from [get_ports {scan_en scan_mode}]
    set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_64x256"] \
      -filter "name == clk"]
    set_clock_uncertainty -hold 28 $sram_clocks
    set core_inputs [get_ports {sp_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
    set_input_delay -min -25 {*}[at_mean_arrival clk] -add_delay $core_inputs
  }
}
