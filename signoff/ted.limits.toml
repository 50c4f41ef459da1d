# ---------------------------------------------------------------------------
# ted.limits.toml  Amblygonite-TED sign-off limits
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                       # twice the planned size of 50,000 cells

[limits]
ir_drop_pct = 3.0                    # static drop per rail

[routing]
top_layer = "M7"                     # signals on M1 to M7, power on M8 and M9

[power]
macro_mw.fakeram7_64x256 = 4.0       # each active SRAM

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.941               # 1.0625 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["pclk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

[[timing.port]]
name      = ["sp_*"]                 # spectrum bus
modes     = ["func", "shift"]
input_ns  = [0.0, 0.375]
against   = "mean"

[[timing.port]]
name      = ["tp_*"]                 # timing phase, across the DSP
modes     = ["func", "shift"]
output_ns = [0.0, 0.470]
load_ff   = 10.0
against   = "mean"

[[timing.port]]
name      = ["apb_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
against   = "mean"

[[timing.port]]
name       = ["scan_*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 45.0]             # as the APB interface at 100 MHz
output_pct = [0.0, 45.0]
against    = "mean"

[[timing.port]]
name    = ["*"]
modes   = ["func", "shift"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ---------------------------------------------------------------------------
# Throughput and latency
# ---------------------------------------------------------------------------

[[goal]]
figure = "bench_cycles_per_spectrum" # one 64-pair spectrum every 16 cycles
max    = 16.0

[[goal]]
figure = "latency_fixed_cycles"      # latency is at most 38 + 64/LANES cycles
value  = "bench_latency_cycles - 64 / bench_lanes"
max    = 38.0

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The outline that 54% starting utilization and H = 1.4 W give for the
# frozen RTL: a die of about 141.2 um by 197.6 um (27,898 um2), within 1%.
[[goal]]
figure = "die_area_um2"
min    = 27600.0
max    = 28200.0
