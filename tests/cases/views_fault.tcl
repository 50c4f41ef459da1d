# ---------------------------------------------------------------------------
# views_fault.tcl  Damaged hand-off views for the view check
# ---------------------------------------------------------------------------

set build $::env(BUILD_DIR)
set views $build/views
set fault $::env(VIEWS_DIR)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set_thread_count 4

# Copies of the built views, the SPEF and GDS as links since they stay
file delete -force $fault
file mkdir $fault
foreach file [glob $views/*] {
  set name [file tail $file]
  if {$name in {ted.spef ted.gds}} {
    file link -hard $fault/$name $file
  } else {
    file copy $file $fault/$name
  }
}

# Fast shift model left out
file delete $fault/ted_shift_fast.lib

# Slow functional model written with the SDC's driving cells and loads
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_{211120,220122,220123}.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_db $build/final.odb
read_spef $build/final.spef

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/ted.sdc
set_propagated_clock [all_clocks]
set_input_transition 0 [all_inputs]
file delete $fault/ted_func_slow.lib
write_timing_model -library_name ted_func_slow -cell_name ted $fault/ted_func_slow.lib

# tp_valid moved 0.96 um north along the east edge
set channel [open $fault/ted.lef]
set text [read $channel]
close $channel
if {![regexp -indices {\n  PIN tp_valid\n.*?\n  END tp_valid\n} $text span]} {
  error "views_fault.tcl: no pin tp_valid in the LEF"
}
set pin [string range $text {*}$span]
set moved [regsub -all -line {^(\s+RECT\s+)(\S+) (\S+) (\S+) (\S+) ;$} $pin "\\1\\2 \[format %.3f \[expr {\\3 + 0.96}\]\] \\4 \[format %.3f \[expr {\\5 + 0.96}\]\] ;"]
set text [string replace $text {*}$span [subst -nobackslashes -novariables $moved]]
file delete $fault/ted.lef
set channel [open $fault/ted.lef w]
puts -nonewline $channel $text
close $channel
