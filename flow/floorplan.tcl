# ---------------------------------------------------------------------------
# floorplan.tcl  Outline, SRAM columns, taps and pins
# ---------------------------------------------------------------------------

set build $::env(BUILD_DIR)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source flow/platform.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef

read_verilog $build/synth.v
link_design ted

set db     [ord::get_db]
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# Starting utilization counts every flop at the size of its scan twin, since
# the scan swap follows before placement.
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_area   [expr {[$scan_master getWidth] * [$scan_master getHeight]}]
set cell_area  0.0
set sram_area  0.0
set srams      {}
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams $inst
  } elseif {[$master getName] eq "DFFHQNx1_ASAP7_75t_L"} {
    set cell_area [expr {$cell_area + $scan_area}]
    incr flops
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set cell_area [expr {$cell_area / $micron / $micron}]
set sram_area [expr {$sram_area / $micron / $micron}]

# Release 2.0 keeps release 1.2's die and core, so that it drops into a chip
# closed on release 1.2. The core sits 1.08 um (four rows) inside the die,
# so that the outer followpins and their stacks to M9 lie inside it, and its
# north edge lies on an M4 track, so that the upper SRAMs are flush with it
# and on the track grid alike.
set margin      1.08
set die_width   141.156
set die_height  197.640
set width       [expr {$die_width - 2 * $margin}]
set height      [expr {$die_height - 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $platform/openRoad/make_tracks.tcl

set_routing_layers -signal M2-M7 -clock M2-M7

# ---------------------------------------------------------------------------
# SRAM columns
# ---------------------------------------------------------------------------

# Both columns are flush with the north edge and their own side edge. The
# pins of fakeram7_64x256 are on its west edge, so the west column is
# mirrored in x to face the channel, and the lower SRAM of each column is
# mirrored in y as well.
proc find_sram {pattern} {
  foreach inst $::srams {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "floorplan: no SRAM matches $pattern"
}

# The lower SRAM moves down by the remainder of its pins against the M4
# grid, which for a mirrored SRAM is half a track.
proc place_sram {inst x y orient} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]

  set m4    [[[ord::get_db] getTech] findLayer M4]
  set grid  [[ord::get_db_block] findTrackGrid $m4]
  set track [lindex [$grid getGridY] 0]
  set pitch [expr {[lindex [$grid getGridY] 1] - $track}]
  set pin   [[$inst findITerm "addr_in\[0\]"] getBBox]
  set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set excess [expr {($centre - $track) % $pitch}]
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron) - $excess}]
  $inst setPlacementStatus FIRM
}

set sram_master [[lindex $srams 0] getMaster]
set sram_width  [expr {double([$sram_master getWidth]) / $micron}]
set sram_height [expr {double([$sram_master getHeight]) / $micron}]
set upper_y     [expr {$margin + $height - $sram_height}]
set lower_y     [expr {$margin + $height - 2 * $sram_height}]
set west_x      $margin
set east_x      [expr {$margin + $width - $sram_width}]

place_sram [find_sram *u_mem_ax*] $west_x $upper_y MY
place_sram [find_sram *u_mem_ay*] $west_x $lower_y R180
place_sram [find_sram *u_mem_bx*] $east_x $upper_y R0
place_sram [find_sram *u_mem_by*] $east_x $lower_y MX

# ---------------------------------------------------------------------------
# Keep-outs and taps
# ---------------------------------------------------------------------------

# Rows stop 2.16 um short of the pin edge, which leaves the pins their
# access and the channel room for hold buffers next to them.
set halo_x 2.16
set halo_y 1.08

tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Every signal pin takes its layer, shape and place from release 1.2's
# footprint (constraints/ted_footprint.def, written from its final
# database), so that the pin order and the tracks under each pin stay as the
# chip was closed with. The rules that first placed them are in the
# specification.
set footprint constraints/ted_footprint.def
set channel [open $footprint]
set pin ""
set placed 0
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*- (\S+) \+ NET \S+ .*\+ USE SIGNAL} $line -> name]} {
    set pin $name
    set layer ""
  } elseif {$pin ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
    set size [list [expr {($x2 - $x1) / double($micron)}] [expr {($y2 - $y1) / double($micron)}]]
    set offset [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
  } elseif {$pin ne "" && [regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
    if {$layer eq "" || $orient ne "N"} {
      error "floorplan: pin $pin in $footprint has no layer or is turned ($orient)"
    }
    if {[$block findBTerm $pin] eq "NULL"} {
      error "floorplan: $footprint names $pin, which the netlist lacks"
    }
    set centre [list [expr {($x + [lindex $offset 0]) / double($micron)}] \
      [expr {($y + [lindex $offset 1]) / double($micron)}]]
    place_pin -pin_name $pin -layer $layer -location $centre -pin_size $size
    incr placed
    set pin ""
  }
}
close $channel

set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    incr signal_ports
  }
}
if {$placed != $signal_ports} {
  error "floorplan: $footprint places $placed pins of $signal_ports signal ports"
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set report [open $build/floorplan.rpt w]
puts $report [format "%-28s %10.3f" "standard cells, scan (um2)" $cell_area]
puts $report [format "%-28s %10.3f" "SRAMs (um2)" $sram_area]
puts $report [format "%-28s %10.3f" "die width (um)" $die_width]
puts $report [format "%-28s %10.3f" "die height (um)" $die_height]
puts $report [format "%-28s %10.4f" "die height / width" [expr {$die_height / $die_width}]]
puts $report [format "%-28s %10.3f" "core width (um)" $width]
puts $report [format "%-28s %10.3f" "core height (um)" $height]
puts $report [format "%-28s %10.2f" "starting utilization (%)" \
  [expr {100 * ($cell_area + $sram_area) / ($width * $height)}]]
puts $report [format "%-28s %10d" "flops" $flops]
foreach inst $srams {
  set box [$inst getBBox]
  puts $report [format "%-28s %-5s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]]
}
close $report

# Figures for the floorplan check after placement
odb::dbDoubleProperty_create $block scan_cell_area $cell_area
odb::dbIntProperty_create $block synthesized_flops $flops

write_db $build/2_1_floorplan.odb
