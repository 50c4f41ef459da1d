# ---------------------------------------------------------------------------
# gating.tcl  Clock gate enable checks at one corner
# ---------------------------------------------------------------------------

set started [clock seconds]
set build   $::env(BUILD_DIR)
set corner  $::env(GATING_CORNER)
set out     $::env(GATING_OUT)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# One corner is loaded alone, as for the hand-off views
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set process [dict get {slow SS fast FF typical TT} $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set libs [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_{211120,220122,220123}.lib*]
    if {[llength $libs] != 1} {
      error "gating.tcl: expected one $process library for $group $vt, found [llength $libs]"
    }
    read_liberty [lindex $libs 0]
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib
set_thread_count [expr {[info exists ::env(GATING_THREADS)] ? $::env(GATING_THREADS) : 2}]

read_db $build/final.odb
read_spef $build/final.spef
report_parasitic_annotation

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/ted.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Clock tree walks
# ---------------------------------------------------------------------------

proc passes_clock {master} {
  if {![info exists ::passes($master)]} {
    set ::passes($master) 0
    foreach cell [get_lib_cells -quiet */$master] {
      if {[$cell is_buffer] || [$cell is_inverter]} {
        set ::passes($master) 1
      }
    }
  }
  return $::passes($master)
}

proc is_gate {inst} {
  string match ICGx1_ASAP7_75t_* [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Register and SRAM clock pins reached from a net through buffers and
# inverters, and the clock gates met on the way. The first register found
# names the unit that the gate clocks.
proc sinks_of {net} {
  set first     -
  set registers 0
  set srams     0
  set others    0
  set gates     {}
  set pending   [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        incr srams
      } elseif {[is_gate $inst]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend gates $inst
        } else {
          incr others
        }
      } elseif {[passes_clock [$master getName]]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        if {$first eq "-"} {
          set first [$inst getName]
        }
        incr registers
      } else {
        incr others
      }
    }
  }
  return [list $registers $srams $others $gates $first]
}

# The clock port above a gate, through buffers, inverters and gates
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return unknown
    }
    if {[is_gate $driver]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[passes_clock [[$driver getMaster] getName]]} {
      set input ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set input $iterm
        }
      }
      set net [$input getNet]
    } else {
      return unknown
    }
  }
  return unknown
}

# ---------------------------------------------------------------------------
# Enable paths
# ---------------------------------------------------------------------------

# Worst path into a gate enable: slack, startpoint, number of cells and the
# three cells of largest delay (instance, master, ps)
proc enable_path {pin side} {
  set ends [find_timing_paths -to $pin -path_delay $side]
  if {[llength $ends] == 0} {
    return [list - - 0 -]
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set start [get_property [get_property $end startpoint] full_name]
  set delays {}
  set previous ""
  foreach point [get_property $end points] {
    set point_pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $point_pin direction] eq "output"} {
      set cell [get_cells -of_objects $point_pin]
      lappend delays [list [get_property $cell full_name] [get_property $cell ref_name] \
        [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  set main [lrange [lsort -real -decreasing -index 2 $delays] 0 2]
  set cells [join [lmap item $main {format "%s %s %.1f" {*}$item}] ";"]
  return [list [format %.1f $slack] $start [llength $delays] [expr {$cells eq "" ? "-" : $cells}]]
}

# ---------------------------------------------------------------------------
# Gates
# ---------------------------------------------------------------------------

set gates {}
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  error "gating.tcl: no clock gates in $build/final.odb"
}

foreach inst $gates {
  set sinks($inst) [sinks_of [output_net $inst]]
}

# Sinks below a gate through the gates under it as well
proc all_sinks {inst} {
  lassign $::sinks($inst) registers srams others gates
  foreach gate $gates {
    lassign [all_sinks $gate] below_registers below_srams
    incr registers $below_registers
    incr srams $below_srams
  }
  return [list $registers $srams]
}

set channel [open $out w]
puts $channel [join {gate clock corner registers srams others gates registers_below srams_below first_register
  setup_ps setup_start setup_cells setup_main hold_ps hold_start hold_cells hold_main} "\t"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set name [$inst getName]
  lassign $sinks($inst) registers srams others below first
  lassign [all_sinks $inst] registers_below srams_below
  set enable [get_pins $name/ENA]
  set row [list $name [clock_of $inst] $corner $registers $srams $others [llength $below] \
    $registers_below $srams_below $first]
  lappend row {*}[enable_path $enable max] {*}[enable_path $enable min]
  puts $channel [join $row "\t"]
}
close $channel
puts "gating: [llength $gates] clock gates at the $corner corner written to $out,\
  run time [expr {[clock seconds] - $started}] s"
