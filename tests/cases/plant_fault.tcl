# ---------------------------------------------------------------------------
# plant_fault.tcl  Fault case written into a built database
# ---------------------------------------------------------------------------

# The sign-off's faults check runs this on its copy of the build only.
# A case sees what the check's own session gives it under CHECK_FAULT: the
# build folder and the skew group report beside the database. A case that
# points the report at a damaged copy has that copy written over the
# build's own, so that the check run after it reads the damage.
set build [file dirname $::env(PLANT_DB)]
set skew_groups_file $build/skew_groups.rpt
set skew_groups_built $skew_groups_file

read_db $::env(PLANT_DB)
source $::env(PLANT_CASE)
write_db $::env(PLANT_DB)
if {$skew_groups_file ne $skew_groups_built} {
  file copy -force $skew_groups_file $skew_groups_built
  puts "plant_fault: $skew_groups_file written over $skew_groups_built"
}
puts "plant_fault: $::env(PLANT_CASE) written into $::env(PLANT_DB)"
