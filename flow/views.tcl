# ---------------------------------------------------------------------------
# views.tcl  Hand-off Liberty of one mode and corner, or layout views
# ---------------------------------------------------------------------------

set build $::env(BUILD_DIR)
set views $build/views
set view  $::env(VIEW)
file mkdir $views
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set_thread_count 4

# ---------------------------------------------------------------------------
# LEF abstract and netlists
# ---------------------------------------------------------------------------

if {$view eq "layout"} {
  read_db $build/final.odb
  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set die    [$block getDieArea]

  # The abstract writer blocks every layer that holds a shape, the implant
  # layers and the M8 and M9 straps among them, so that the supply pins lie
  # under an obstruction. The obstruction is cut back to the signal layers.
  write_abstract_lef -bloat_occupied_layers $views/ted.lef
  set channel [open $views/ted.lef]
  set text [read $channel]
  close $channel

  set box [list 0.0 0.0 [expr {double([$die dx]) / $micron}] [expr {double([$die dy]) / $micron}]]
  set obstruction "  OBS\n"
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    append obstruction "    LAYER $layer ;\n     RECT  [join $box { }] ;\n"
  }
  append obstruction "  END\n"
  if {[regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstruction" text] != 1} {
    error "views.tcl: no obstruction section in $views/ted.lef"
  }
  set channel [open $views/ted.lef w]
  puts -nonewline $channel $text
  close $channel

  # The netlist with supply pins keeps the tap and filler cells, so that it
  # lists every instance of the layout.
  write_verilog -remove_cells {FILLER* TAPCELL*} $views/ted.v
  write_verilog -include_pwr_gnd $views/ted_pg.v
  exit
}

# ---------------------------------------------------------------------------
# Liberty of one mode and corner
# ---------------------------------------------------------------------------

lassign [split $view _] mode corner
set ::env(SIGNOFF_MODE) $mode

# One corner is loaded alone, since a session with both gives the fast
# view the slow clock-to-output and hides hold misses at the top.
set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set process  [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_{211120,220122,220123}.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib

read_db $build/final.odb
read_spef $build/final.spef

# The driving cells are kept out of the model, since it would count the
# clock port's driver into every arc. The port loads are kept out too,
# because the model writer drops them only after the parasitics have taken
# them in, which puts the load into the clock-to-output tables twice. Both
# are held back while the SDC is read and set again for the hand-off SDC.
set held {}
foreach command {set_driving_cell set_load} {
  rename $command sdc_$command
  proc $command {args} "lappend ::held \[list $command \$args\]"
}
set ::clock_tree_built 1
read_sdc constraints/ted.sdc
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename sdc_$command $command
}
set_propagated_clock [all_clocks]
set_input_transition 0 [all_inputs]

# The model writer leaves out the SDC's derates and clock uncertainty,
# which the chip applies to the model's arcs.
set liberty $views/ted_${mode}_$corner.lib
write_timing_model -library_name ted_${mode}_$corner -cell_name ted $liberty

# The model lists the supply ports as plain inputs. They become supply
# pins, so that a top netlist without supply connections leaves no open
# input.
set channel [open $liberty]
set text [read $channel]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "views.tcl: no nominal voltage in $liberty"
}
set supplies 0
foreach {net type} {VDD primary_power VSS primary_ground} {
  incr supplies [regsub "pin\\(\"$net\"\\) \\{\n\\s*direction : input;\n\\s*capacitance : \[0-9.\]+;\n(\\s*)\\}" \
    $text "pg_pin(\"$net\") \{\n\\1  voltage_name : $net;\n\\1  pg_type : $type;\n\\1\}" text]
}
if {$supplies != 2} {
  error "views.tcl: $supplies of the supply pins VDD and VSS found in $liberty"
}
regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text

# The writer leaves the area without its semicolon
regsub {(\n\s*area : [0-9.]+) *\n} $text "\\1;\n" text

# The writer gives each output the capacitance of its port wire as a pin
# capacitance, which a top does not add to the load of the net that the
# pin drives, and reads its tables at the top's load alone. The models of
# run 27 were then up to 4.15 ps early at SS. The wire capacitance is
# folded into the tables, read at each load plus the wire, and the pin
# capacitance is cleared so that no tool counts it twice.
proc table_at_load {axis values load} {
  set index 0
  while {$index < [llength $axis] - 2 && $load > [lindex $axis [expr {$index + 1}]]} {
    incr index
  }
  lassign [lrange $axis $index [expr {$index + 1}]] x0 x1
  lassign [lrange $values $index [expr {$index + 1}]] y0 y1
  expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

proc fold_wire {pin_text wire} {
  set pattern {index_1\("([^"]+)"\);(\s*)values\("([^"]+)"\);}
  set result ""
  set start 0
  while {[regexp -start $start -indices $pattern $pin_text match axis_range space_range values_range]} {
    set axis [split [string map {" " ""} [string range $pin_text {*}$axis_range]] ,]
    set values [split [string range $pin_text {*}$values_range] ,]
    if {[llength $axis] != [llength $values] || [llength $axis] < 2} {
      error "views.tcl: output table with [llength $axis] loads and [llength $values] values"
    }
    set folded [lmap load $axis {format %.5f [table_at_load $axis $values [expr {$load + $wire}]]}]
    append result [string range $pin_text $start [expr {[lindex $values_range 0] - 1}]]
    append result [join $folded ,]
    set start [expr {[lindex $values_range 1] + 1}]
  }
  append result [string range $pin_text $start end]
  if {[string first index_2 $pin_text] >= 0} {
    error "views.tcl: output table with a second index"
  }
  return $result
}

set pins [regexp -all -inline -indices {\n    pin\(} $text]
lappend pins [list [string length $text] [string length $text]]
set rebuilt [string range $text 0 [expr {[lindex $pins 0 0] - 1}]]
set folded_pins 0
for {set index 0} {$index < [llength $pins] - 1} {incr index} {
  set pin_text [string range $text [lindex $pins $index 0] [expr {[lindex $pins [expr {$index + 1}] 0] - 1}]]
  if {[regexp {^\n    pin\("[^"]+"\) \{\n\s*direction : output;\n(\s*)capacitance : ([0-9.]+);} $pin_text \
         -> indent wire] && $wire > 0} {
    set pin_text [fold_wire $pin_text $wire]
    regsub {capacitance : [0-9.]+;} $pin_text {capacitance : 0.0000;} pin_text
    incr folded_pins
  }
  append rebuilt $pin_text
}
set text $rebuilt
puts "views: port wire folded into the tables of $folded_pins outputs"
set channel [open $liberty w]
puts -nonewline $channel $text
close $channel

# The port delays refer to the register nearest the slow corner's mean
# clock arrival. This session and sign-off's slow session can pick
# different registers within a fraction of a picosecond of the mean (run
# 18: u_fetch.a_x[633]_reg here, u_fetch.b_x[1102]_reg in sign-off, 0.05 ps
# apart at SS), since the held-back driving cells shift every register's
# arrival slightly.
if {$corner eq "slow"} {
  foreach command $held {
    lassign $command name arguments
    $name {*}$arguments
  }
  write_sdc -no_timestamp -digits 3 $views/ted_$mode.sdc

  # The shift mode holds each scan flop's SE at 1 in the block's SDC, since
  # OpenSTA stops the clock at a gate whose SE is held (constraints, test
  # mode). The hand-off SDC states the mode at the port instead, as a chip
  # SDC does, and the integration notes give the caveat for OpenSTA.
  if {$mode eq "shift"} {
    set channel [open $views/ted_$mode.sdc]
    set lines [split [read $channel] "\n"]
    close $channel
    set kept {}
    set held 0
    foreach line $lines {
      if {[regexp {^set_case_analysis 1 \[get_pins \{[^\}]*/SE\}\]$} $line]} {
        incr held
        continue
      }
      lappend kept $line
      if {$line eq "set_case_analysis 1 \[get_ports {scan_mode}\]"} {
        lappend kept "set_case_analysis 1 \[get_ports {scan_en}\]"
      }
    }
    set flops [llength [get_cells -hierarchical -filter "ref_name =~ SDF*"]]
    if {$held != $flops || [llength $kept] != [llength $lines] - $held + 1} {
      error "views.tcl: $held SE pins held in the shift SDC, $flops scan flops"
    }
    set channel [open $views/ted_$mode.sdc w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
  }
}
