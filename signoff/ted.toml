# ---------------------------------------------------------------------------
# ted.toml  sign-off configuration of the ted level
# ---------------------------------------------------------------------------

include  = "signoff/ted.limits.toml"
design   = "design.json"
patience = 4                         # about 50,000 cells and four SRAMs

# CI has only the placed database, on which it measures the outline
[vars]
layout = "final"

[files]
synth = "build/ted/synth.v"
odb   = "build/ted/$layout.odb"
gds   = "build/ted/final.gds"

# ---------------------------------------------------------------------------
# Footprint
# ---------------------------------------------------------------------------

# Release 2.0 replaces release 1.2 in a chip closed on it. The reference is
# release 1.2's outline, rows, SRAMs and pins, written from its final DEF by
# flow/footprint.py.
[frozen]
start  = "constraints/ted_footprint.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "drop-in replacement for release 1.2: ports, pin shapes, pin order, die and core unchanged"

# ---------------------------------------------------------------------------
# Supply
# ---------------------------------------------------------------------------

# The straps are fed only at their ends on the die edge, where a chip grid
# meets a block that uses M8 and M9 itself. The points below are generated
# by flow/supply_sources.tcl from the power grid database.
[power]
sources.VDD = [
  ["M8", 0.800, 106.480], ["M8", 0.800, 113.680], ["M8", 0.800, 12.880], ["M8", 0.800, 120.880],
  ["M8", 0.800, 128.080], ["M8", 0.800, 135.280], ["M8", 0.800, 142.480], ["M8", 0.800, 149.680],
  ["M8", 0.800, 156.880], ["M8", 0.800, 164.080], ["M8", 0.800, 171.280], ["M8", 0.800, 178.480],
  ["M8", 0.800, 185.680], ["M8", 0.800, 192.880], ["M8", 0.800, 20.080], ["M8", 0.800, 27.280],
  ["M8", 0.800, 34.480], ["M8", 0.800, 41.680], ["M8", 0.800, 48.880], ["M8", 0.800, 5.680],
  ["M8", 0.800, 56.080], ["M8", 0.800, 63.280], ["M8", 0.800, 70.480], ["M8", 0.800, 77.680],
  ["M8", 0.800, 84.880], ["M8", 0.800, 92.080], ["M8", 0.800, 99.280], ["M8", 140.356, 106.480],
  ["M8", 140.356, 113.680], ["M8", 140.356, 12.880], ["M8", 140.356, 120.880], ["M8", 140.356, 128.080],
  ["M8", 140.356, 135.280], ["M8", 140.356, 142.480], ["M8", 140.356, 149.680], ["M8", 140.356, 156.880],
  ["M8", 140.356, 164.080], ["M8", 140.356, 171.280], ["M8", 140.356, 178.480], ["M8", 140.356, 185.680],
  ["M8", 140.356, 192.880], ["M8", 140.356, 20.080], ["M8", 140.356, 27.280], ["M8", 140.356, 34.480],
  ["M8", 140.356, 41.680], ["M8", 140.356, 48.880], ["M8", 140.356, 5.680], ["M8", 140.356, 56.080],
  ["M8", 140.356, 63.280], ["M8", 140.356, 70.480], ["M8", 140.356, 77.680], ["M8", 140.356, 84.880],
  ["M8", 140.356, 92.080], ["M8", 140.356, 99.280], ["M9", 106.480, 0.800], ["M9", 106.480, 196.840],
  ["M9", 113.680, 0.800], ["M9", 113.680, 196.840], ["M9", 12.880, 0.800], ["M9", 12.880, 196.840],
  ["M9", 120.880, 0.800], ["M9", 120.880, 196.840], ["M9", 128.080, 0.800], ["M9", 128.080, 196.840],
  ["M9", 135.280, 0.800], ["M9", 135.280, 196.840], ["M9", 20.080, 0.800], ["M9", 20.080, 196.840],
  ["M9", 27.280, 0.800], ["M9", 27.280, 196.840], ["M9", 34.480, 0.800], ["M9", 34.480, 196.840],
  ["M9", 41.680, 0.800], ["M9", 41.680, 196.840], ["M9", 48.880, 0.800], ["M9", 48.880, 196.840],
  ["M9", 5.680, 0.800], ["M9", 5.680, 196.840], ["M9", 56.080, 0.800], ["M9", 56.080, 196.840],
  ["M9", 63.280, 0.800], ["M9", 63.280, 196.840], ["M9", 70.480, 0.800], ["M9", 70.480, 196.840],
  ["M9", 77.680, 0.800], ["M9", 77.680, 196.840], ["M9", 84.880, 0.800], ["M9", 84.880, 196.840],
  ["M9", 92.080, 0.800], ["M9", 92.080, 196.840], ["M9", 99.280, 0.800], ["M9", 99.280, 196.840],
]
sources.VSS = [
  ["M8", 0.800, 102.880], ["M8", 0.800, 110.080], ["M8", 0.800, 117.280], ["M8", 0.800, 124.480],
  ["M8", 0.800, 131.680], ["M8", 0.800, 138.880], ["M8", 0.800, 146.080], ["M8", 0.800, 153.280],
  ["M8", 0.800, 16.480], ["M8", 0.800, 160.480], ["M8", 0.800, 167.680], ["M8", 0.800, 174.880],
  ["M8", 0.800, 182.080], ["M8", 0.800, 189.280], ["M8", 0.800, 196.480], ["M8", 0.800, 2.080],
  ["M8", 0.800, 23.680], ["M8", 0.800, 30.880], ["M8", 0.800, 38.080], ["M8", 0.800, 45.280],
  ["M8", 0.800, 52.480], ["M8", 0.800, 59.680], ["M8", 0.800, 66.880], ["M8", 0.800, 74.080],
  ["M8", 0.800, 81.280], ["M8", 0.800, 88.480], ["M8", 0.800, 9.280], ["M8", 0.800, 95.680],
  ["M8", 140.356, 102.880], ["M8", 140.356, 110.080], ["M8", 140.356, 117.280], ["M8", 140.356, 124.480],
  ["M8", 140.356, 131.680], ["M8", 140.356, 138.880], ["M8", 140.356, 146.080], ["M8", 140.356, 153.280],
  ["M8", 140.356, 16.480], ["M8", 140.356, 160.480], ["M8", 140.356, 167.680], ["M8", 140.356, 174.880],
  ["M8", 140.356, 182.080], ["M8", 140.356, 189.280], ["M8", 140.356, 196.480], ["M8", 140.356, 2.080],
  ["M8", 140.356, 23.680], ["M8", 140.356, 30.880], ["M8", 140.356, 38.080], ["M8", 140.356, 45.280],
  ["M8", 140.356, 52.480], ["M8", 140.356, 59.680], ["M8", 140.356, 66.880], ["M8", 140.356, 74.080],
  ["M8", 140.356, 81.280], ["M8", 140.356, 88.480], ["M8", 140.356, 9.280], ["M8", 140.356, 95.680],
  ["M9", 102.880, 0.800], ["M9", 102.880, 196.840], ["M9", 110.080, 0.800], ["M9", 110.080, 196.840],
  ["M9", 117.280, 0.800], ["M9", 117.280, 196.840], ["M9", 124.480, 0.800], ["M9", 124.480, 196.840],
  ["M9", 131.680, 0.800], ["M9", 131.680, 196.840], ["M9", 138.880, 0.800], ["M9", 138.880, 196.840],
  ["M9", 16.480, 0.800], ["M9", 16.480, 196.840], ["M9", 2.080, 0.800], ["M9", 2.080, 196.840],
  ["M9", 23.680, 0.800], ["M9", 23.680, 196.840], ["M9", 30.880, 0.800], ["M9", 30.880, 196.840],
  ["M9", 38.080, 0.800], ["M9", 38.080, 196.840], ["M9", 45.280, 0.800], ["M9", 45.280, 196.840],
  ["M9", 52.480, 0.800], ["M9", 52.480, 196.840], ["M9", 59.680, 0.800], ["M9", 59.680, 196.840],
  ["M9", 66.880, 0.800], ["M9", 66.880, 196.840], ["M9", 74.080, 0.800], ["M9", 74.080, 196.840],
  ["M9", 81.280, 0.800], ["M9", 81.280, 196.840], ["M9", 88.480, 0.800], ["M9", 88.480, 196.840],
  ["M9", 9.280, 0.800], ["M9", 9.280, 196.840], ["M9", 95.680, 0.800], ["M9", 95.680, 196.840],
]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ted.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ted.sdc"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after floorplan and stitched after global placement"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.commit_request_reg", "u_cdc.commit_ack_reg",
          "u_cdc.snapshot_request_reg", "u_cdc.snapshot_ack_reg"]
reason = "four-phase handshake levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.stretch[3]_reg", "u_apb_reset_sync.stretch[3]_reg"]
reason = "each domain's internal reset, held for at least four cycles, tells the other domain that it is in reset"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous port resets, each synchronized in its own domain"

[[crossing]]
scheme = "qualified"
from   = ["shadow_*"]
to     = ["cfg_*"]
reason = "the shadow registers hold still while a commit is pending; the core loads them when its synchronized commit request rises"

[[crossing]]
scheme = "qualified"
from   = ["hold_*"]
to     = ["u_apb.copy_*"]
reason = "the core holds the snapshot while the request is raised; the APB side copies it when its synchronized acknowledge rises"

# ---------------------------------------------------------------------------
# Netlist structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[7]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]",
          "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
          "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
          "apb_pwdata[31]"]
reason = "no register has a writable field at these bits, so writes to them are ignored, as the interface specifies"

# ---------------------------------------------------------------------------
# Faults of the project's own checks
# ---------------------------------------------------------------------------

# Each command runs a check on the copy's build as the signoff-% rules of
# the Makefile do, so no layout stage is made again.

# Scan shift
[[fault]]
name    = "scan_shift_chains"
build   = "python3 tests/cases/scan_shift_fault.py build/ted/final.v build/ted/scan_chains.rpt build/ted/final.v"
command = "make check-scan-shift"
says    = "scan-shift: 7 passed, 2 failed"
needs   = ["build/ted/final.v", "build/ted/scan_chains.rpt"]

# Four-state power-up
[[fault]]
name    = "four_state_reset"
patch   = "tests/cases/four_state_fault.patch"
command = "bash tests/four_state/run.sh"
says    = "four-state: 0 passed, 1 failed"

# Power ratios
[[fault]]
name    = "power_idle_activity"
build   = "cp build/power/loads/workload/activity.vcd build/power/loads/idle/activity.vcd"
command = "make -o build/ted/final.odb check-power"
says    = "idle / workload: 100.0%, limit 12%  FAIL"
needs   = ["build/ted/final.odb", "build/ted/final.v", "build/power/cells.v", "build/power/bench/Vpower",
           "build/power/ted.spef", "build/power/loads/workload/activity.vcd",
           "build/power/loads/tracking/activity.vcd", "build/power/loads/idle/activity.vcd"]
release = true

# Targets
[[fault]]
name    = "targets_tree_and_cells"
build   = "PLANT_DB=build/ted/final.odb PLANT_CASE=tests/cases/targets_fault.tcl openroad -no_init -no_splash -exit tests/cases/plant_fault.tcl"
command = "make -o build/ted/final.odb check-targets"
says    = "FAIL flops behind clock gates"
needs   = ["build/ted/final.odb", "build/ted/skew_groups.rpt"]
release = true

# Spares
[[fault]]
name    = "spares_group_and_ties"
build   = "PLANT_DB=build/ted/final.odb PLANT_CASE=tests/cases/spares_fault.tcl openroad -no_init -no_splash -exit tests/cases/plant_fault.tcl"
command = "make -o build/ted/final.odb check-spares"
says    = "FAIL spare groups"
needs   = ["build/ted/final.odb", "build/ted/spares.rpt"]
release = true

# Floorplan
[[fault]]
name    = "floorplan_placement"
build   = "PLANT_DB=build/ted/3_place.odb PLANT_CASE=tests/cases/floorplan_fault.tcl openroad -no_init -no_splash -exit tests/cases/plant_fault.tcl"
command = "make -o build/ted/3_place.odb check-floorplan"
says    = "FAIL u_mem_ay is MY, not R180"
needs   = ["build/ted/3_place.odb"]

# Hand-off views: the LEF's tp_valid renamed, so that the check misses the
# pin. The check is called directly, since make would rebuild the views.
[[fault]]
name    = "views_lef_pin"
build   = "sed -i -e 's/^  PIN tp_valid$/  PIN tp_valid_renamed/' -e 's/^  END tp_valid$/  END tp_valid_renamed/' build/ted/views/ted.lef"
command = "BUILD_DIR=build/ted openroad -no_init -no_splash -exit flow/check_views.tcl"
says    = "FAIL LEF pin tp_valid "
needs   = ["build/ted/final.odb", "build/ted/final.spef", "build/ted/final.gds",
           "build/ted/views/ted.lef", "build/ted/views/ted.v", "build/ted/views/ted_pg.v",
           "build/ted/views/ted.spef", "build/ted/views/ted.gds",
           "build/ted/views/ted_func.sdc", "build/ted/views/ted_shift.sdc",
           "build/ted/views/ted_func_slow.lib", "build/ted/views/ted_func_typical.lib", "build/ted/views/ted_func_fast.lib",
           "build/ted/views/ted_shift_slow.lib", "build/ted/views/ted_shift_typical.lib", "build/ted/views/ted_shift_fast.lib"]
release = true

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# The committed views (make release-views copies them from a build) must
# equal those that this run built: the Liberty models of both modes at SS,
# TT and FF, the abstract LEF and the hand-off SDC of each mode.
[[rebuilt]]
committed = "views/*.lib"
built     = "build/ted/views/*.lib"

[[rebuilt]]
committed = "views/*.lef"
built     = "build/ted/views/*.lef"

[[rebuilt]]
committed = "views/*.sdc"
built     = "build/ted/views/*.sdc"

# The spare map of the release, for metal-only fixes
[[rebuilt]]
committed = "views/ted_spares.rpt"
built     = "build/ted/spares.rpt"
