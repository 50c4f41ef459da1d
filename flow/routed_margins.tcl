# ---------------------------------------------------------------------------
# routed_margins.tcl  Hold margin at the SRAM clock pins once routed
# ---------------------------------------------------------------------------

# On extracted parasitics the flow's hold at the SRAM inputs matched the
# sign-off run's on run 10. The ECO's full reroute then took up to 12 ps
# of hold from the SRAM inputs (run 10 trial) and at most 2.1 ps from those
# within 50 ps of hold (run 27), so the stages after routing keep 5 ps of
# the earlier stages' 12 ps extra at the SRAM clock pins.
set_clock_uncertainty -hold 13 [get_pins -of_objects \
  [get_cells -filter "ref_name == fakeram7_64x256"] -filter "name == clk"]
