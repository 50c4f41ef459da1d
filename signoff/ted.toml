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

# Floorplan
[[fault]]
name    = "floorplan_placement"
build   = "PLANT_DB=build/ted/3_place.odb PLANT_CASE=tests/cases/floorplan_fault.tcl openroad -no_init -no_splash -exit tests/cases/plant_fault.tcl"
command = "make -o build/ted/3_place.odb check-floorplan"
says    = "FAIL u_mem_ay is MY, not R180"
needs   = ["build/ted/3_place.odb"]
