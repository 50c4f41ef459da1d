# ---------------------------------------------------------------------------
# ted.sdc  Amblygonite-TED timing constraints, modes func and shift
# ---------------------------------------------------------------------------

# Times in ps, capacitances in fF. The flow's own mode (flow) times the
# functional clocks with scan_en and scan_mode left free, so that hold
# repair after the clock tree also sees the scan shift paths.
set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift flow}} {
  error "ted.sdc: SIGNOFF_MODE is '$mode', expected func, shift or flow"
}

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

set clk_period  [expr {$mode eq "shift" ? 10000.0 : 941.0}]
set pclk_period 10000.0

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 28  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold  8   [get_clocks pclk]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM's Liberty is a typical view only, so its arcs take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ---------------------------------------------------------------------------
# Test mode
# ---------------------------------------------------------------------------

if {$mode eq "func"} {
  # Scan off, so flops take D and clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
  # Synchronized resets in functional mode
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
  # Every flop shifts from SI. The value is set at the scan flops' SE pins,
  # not at the port: the clock gates' Liberty gives CLK to GCLK rising as an
  # arc without a condition beside conditional falling arcs, and OpenSTA
  # disables that arc once a constant makes a condition true, so a 1 at the
  # gates' SE would stop the clock at every gate. The gates are open in
  # shift, and their SE stays free here, so that the clock passes them.
  set scan_flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*"]
  if {[llength $scan_flops] > 0} {
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
  }
  # Port resets in shift mode, so that the tester controls them
  set_case_analysis 1 [get_ports scan_mode]
}

# ---------------------------------------------------------------------------
# Drive and load
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5  [all_outputs]
set_load 10 [get_ports tp_*]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival pclk]

# ---------------------------------------------------------------------------
# Spectrum bus (clk)
# ---------------------------------------------------------------------------

set_input_delay {*}$core_outside -min 0   [get_ports sp_*]
set_input_delay {*}$core_outside -max 375 [get_ports sp_*]

# ---------------------------------------------------------------------------
# Timing phase (clk)
# ---------------------------------------------------------------------------

set_output_delay {*}$core_outside -min 0   [get_ports tp_*]
set_output_delay {*}$core_outside -max 470 [get_ports tp_*]

# ---------------------------------------------------------------------------
# APB (pclk)
# ---------------------------------------------------------------------------

set apb_inputs  [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]

set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_input_delay  {*}$apb_outside -max 4500 $apb_inputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Chains 0 to 7 shift on clk and chain 8 on pclk. The scan controls reach
# flops of both clocks, so they carry a delay for each.
set core_scan_inputs  [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set apb_scan_inputs   [get_ports {scan_en scan_mode scan_in[8]}]
set apb_scan_outputs  [get_ports {scan_out[8]}]
set core_scan_delay   [expr {0.45 * $clk_period}]
set apb_scan_delay    [expr {0.45 * $pclk_period}]

set_input_delay  {*}$core_outside -min 0                -add_delay $core_scan_inputs
set_input_delay  {*}$core_outside -max $core_scan_delay -add_delay $core_scan_inputs
set_output_delay {*}$core_outside -min 0                -add_delay $core_scan_outputs
set_output_delay {*}$core_outside -max $core_scan_delay -add_delay $core_scan_outputs
set_input_delay  {*}$apb_outside  -min 0                -add_delay $apb_scan_inputs
set_input_delay  {*}$apb_outside  -max $apb_scan_delay  -add_delay $apb_scan_inputs
set_output_delay {*}$apb_outside  -min 0                -add_delay $apb_scan_outputs
set_output_delay {*}$apb_outside  -max $apb_scan_delay  -add_delay $apb_scan_outputs

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# rst_n is asynchronous and enters a two-flop synchronizer on clk (in shift
# mode it drives the reset logic directly). Its paths are bounded by one
# core period without clock latency, and a hold check has no meaning.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous and enters a two-flop synchronizer on pclk. Its
# paths are bounded by one APB period without clock latency, and a hold
# check has no meaning.
set_input_delay {*}$apb_outside 0 [get_ports presetn]
set_max_delay -ignore_clock_latency $pclk_period -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ---------------------------------------------------------------------------
# Crossings between clk and pclk
# ---------------------------------------------------------------------------

# The clocks are asynchronous. Every crossing is a two-flop synchronizer or
# data that a four-phase handshake holds for at least two cycles of the
# receiving clock, so each path is bounded by one core period without clock
# latency, and a hold check has no meaning.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Same bound and reason from pclk to clk.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
