# ---------------------------------------------------------------------------
# platform.tcl  ASAP7 slow-corner Liberty for OpenROAD stages
# ---------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM

# Cell libraries come ahead of the SRAM's, whose Liberty is in ns and pF,
# so that the session and the SDC keep ps and fF.
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
