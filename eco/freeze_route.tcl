# ---------------------------------------------------------------------------
# freeze_route.tcl  Incremental routing of the nets the ECO touched
# ---------------------------------------------------------------------------

set build  $::env(BUILD_DIR)
set input  $::env(ROUTE_INPUT)
set output $::env(ROUTE_OUTPUT)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source flow/corners.tcl
read_db $build/$input.odb

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Touched nets
# ---------------------------------------------------------------------------

set channel [open $build/$input.nets]
set names [lsearch -all -inline -not -exact [split [read $channel] \n] {}]
close $channel

set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "freeze_route: FAIL no net $name"
    exit 1
  }
  lappend nets $net
}

# ---------------------------------------------------------------------------
# Global and detailed routing
# ---------------------------------------------------------------------------

# A step that changed nothing passes its database on
if {[llength $nets] == 0} {
  write_db $build/$output.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$output.spef
  exit 0
}

# The editing step left the touched nets with new guides. Their wires are
# removed, and the router fills in what is missing.
set_routing_layers -signal M2-M7 -clock M4-M7

# On release 1.1's database the router stops with DRT-1231 (no access
# point) on u_fetch.a_y[1500]_reg/D, far from every new cell, unless that
# pin's net is routed again too.
lappend nets [[[$block findInst {u_fetch.a_y\[1500\]_reg}] findITerm D] getNet]

set destroyed 0
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "freeze_route: [llength $nets] touched nets, $destroyed wires removed"

if {[catch {detailed_route -output_drc $build/${output}_drc.rpt -verbose 1} message]} {
  puts "freeze_route: FAIL detailed routing stopped: $message"
  exit 1
}

set violations 0
if {[file exists $build/${output}_drc.rpt]} {
  set channel [open $build/${output}_drc.rpt]
  foreach line [split [read $channel] \n] {
    if {[string match "*violation type:*" $line]} {
      incr violations
    }
  }
  close $channel
}
puts "freeze_route: $violations router violations"

set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0 || $violations > 0} {
  puts "freeze_route: FAIL [llength $unrouted] nets unrouted ([join [lrange $unrouted 0 9]]), $violations violations"
  exit 1
}

write_db $build/$output.odb

# ---------------------------------------------------------------------------
# Parasitics and timing
# ---------------------------------------------------------------------------

# Extraction comes after the database is written, since it drops the
# router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$output.spef
