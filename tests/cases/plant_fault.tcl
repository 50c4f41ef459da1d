# ---------------------------------------------------------------------------
# plant_fault.tcl  Fault case written into a built database
# ---------------------------------------------------------------------------

# The sign-off's faults check runs this on its copy of the build only
read_db $::env(PLANT_DB)
source $::env(PLANT_CASE)
write_db $::env(PLANT_DB)
puts "plant_fault: $::env(PLANT_CASE) written into $::env(PLANT_DB)"
