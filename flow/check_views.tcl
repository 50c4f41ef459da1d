# ---------------------------------------------------------------------------
# check_views.tcl  Hand-off views against the final layout and timing
# ---------------------------------------------------------------------------

set started [clock seconds]
set build $::env(BUILD_DIR)
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
set views $build/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views $::env(VIEWS_DIR)
}

set modes   {func shift}
set corners {slow typical fast}
set timed   {slow fast}

# Setup, hold and clock latency are single figures in the model and must
# agree with the flat ones to rounding. The output tables are read at the
# SDC's load, and the model writer leaves out the wire between the port's
# driver and the pin, which made the model up to 3.5 ps early at SS on
# run 11, so a delay to an output passes within 4 ps.
set tolerance_check_ps  0.5
set tolerance_output_ps 4.0

set passed 0
set failed 0

proc verdict {good item {detail ""}} {
  if {$good} {
    incr ::passed
    puts [string trimright [format "PASS %-56s %s" $item $detail]]
  } else {
    incr ::failed
    puts [string trimright [format "FAIL %-56s %s" $item $detail]]
  }
}

proc within {kind model flat} {
  set limit [expr {$kind in {output through} ? $::tolerance_output_ps : $::tolerance_check_ps}]
  return [expr {abs($model - $flat) <= $limit}]
}

# ---------------------------------------------------------------------------
# Liberty reader
# ---------------------------------------------------------------------------

# Gives the groups of a Liberty file as {type arguments attributes groups},
# attributes as a flat name and value list. Anything else fails the read.
proc read_liberty_groups {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {\\\n} $text { } text
  set stack [list [list root {} {} {}]]
  set position 0
  while {[regexp -start $position -indices {\S} $text found]} {
    set position [lindex $found 0]
    if {[regexp -start $position -indices {\A([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*\{} $text all name arguments]} {
      lappend stack [list [string range $text {*}$name] \
        [string trim [string range $text {*}$arguments] {" }] {} {}]
    } elseif {[regexp -start $position -indices {\A([A-Za-z_][\w.]*)\s*:\s*([^;\n]*?)\s*(?:;|\n)} $text all name value]} {
      set top [lindex $stack end]
      lset top 2 [concat [lindex $top 2] [list [string range $text {*}$name] \
        [string trim [string range $text {*}$value] {"}]]]
      lset stack end $top
    } elseif {[regexp -start $position -indices {\A([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*;} $text all name value]} {
      set top [lindex $stack end]
      lset top 2 [concat [lindex $top 2] [list [string range $text {*}$name] \
        [string range $text {*}$value]]]
      lset stack end $top
    } elseif {[regexp -start $position -indices {\A\}} $text all] && [llength $stack] > 1} {
      set group [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      set top [lindex $stack end]
      lset top 3 [concat [lindex $top 3] [list $group]]
      lset stack end $top
    } else {
      set line [expr {[regexp -all {\n} [string range $text 0 $position]] + 1}]
      error "line $line cannot be parsed: [string range $text $position [expr {$position + 40}]]"
    }
    set position [expr {[lindex $all 1] + 1}]
  }
  if {[llength $stack] != 1} {
    error "the file ends inside a group"
  }
  return [lindex $stack 0 3]
}

proc attribute {group name {default ""}} {
  foreach {key value} [lindex $group 2] {
    if {$key eq $name} {
      return $value
    }
  }
  return $default
}

proc subgroups {group type} {
  lmap child [lindex $group 3] {expr {[lindex $child 0] eq $type ? $child : [continue]}}
}

proc numbers {text} {
  lmap value [split [string map {\" {}} $text] ,] {string trim $value}
}

# Table value at a load, linear between and beyond the axis points
proc table_at {table load} {
  set values [numbers [attribute $table values]]
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set axis [numbers [attribute $table index_1]]
  if {[llength $axis] != [llength $values] || [llength $axis] < 2} {
    error "table with [llength $axis] loads and [llength $values] values"
  }
  set index 0
  while {$index < [llength $axis] - 2 && $load > [lindex $axis [expr {$index + 1}]]} {
    incr index
  }
  lassign [lrange $axis $index [expr {$index + 1}]] x0 x1
  lassign [lrange $values $index [expr {$index + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Reads the cell of one model and checks its units. Gives the cell group,
# or an empty list after a FAIL line.
proc model_cell {file label} {
  if {![file exists $file]} {
    verdict 0 "$label model" "missing: $file"
    return {}
  }
  if {[catch {read_liberty_groups $file} groups]} {
    verdict 0 "$label model" "unreadable: $groups"
    return {}
  }
  set library [lindex $groups 0]
  set units [list [attribute $library time_unit] [attribute $library capacitive_load_unit]]
  set cells [lmap cell [subgroups $library cell] {expr {[lindex $cell 1] eq "ted" ? $cell : [continue]}}]
  if {[lindex $library 0] ne "library" || [llength $cells] != 1} {
    verdict 0 "$label model" "no single cell ted in $file"
    return {}
  }
  if {$units ne {1ps 1,fF}} {
    verdict 0 "$label model" "units $units, not 1ps and 1,fF"
    return {}
  }
  verdict 1 "$label model" "[lindex $library 1], [file tail $file]"
  return [lindex $cells 0]
}

# Every pin of the cell, bus members included
proc model_pins {cell} {
  set pins {}
  foreach group [lindex $cell 3] {
    switch [lindex $group 0] {
      pin {
        lappend pins $group
      }
      bus {
        foreach member [subgroups $group pin] {
          lset member 2 [concat [lindex $member 2] [list direction [attribute $group direction]]]
          lappend pins $member
        }
      }
    }
  }
  return $pins
}

# ---------------------------------------------------------------------------
# Timing session: one mode at one corner
# ---------------------------------------------------------------------------

proc timing_session {mode corner} {
  set build $::build
  set label $mode/$corner
  set ::env(SIGNOFF_MODE) $mode
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  set process [dict get {slow SS typical TT fast FF} $corner]
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_{211120,220122,220123}.lib*] {
        read_liberty $lib
      }
    }
  }
  read_liberty $lib_dir/fakeram7_64x256.lib
  set_thread_count 1
  read_db $build/final.odb
  read_spef $build/final.spef

  # Flat timing in the model's terms: the SDC's clocks, modes, exceptions
  # and loads, ideal input edges, no port delays and no derate.
  foreach command {set_driving_cell set_input_delay set_output_delay} {
    rename $command sdc_$command
    proc $command {args} {}
  }
  set ::clock_tree_built 1
  read_sdc constraints/ted.sdc
  foreach command {set_driving_cell set_input_delay set_output_delay} {
    rename $command {}
    rename sdc_$command $command
  }
  unset_timing_derate
  set_propagated_clock [all_clocks]
  set_input_transition 0 [all_inputs]
  sta::worst_slack_cmd max

  set cell [model_cell $::views/ted_${mode}_$corner.lib $label]
  if {$cell eq ""} {
    return
  }

  # Model figures, keyed {kind port clock edge transition}
  set model [dict create]
  foreach pin [model_pins $cell] {
    set port [lindex $pin 1]
    foreach timing [subgroups $pin timing] {
      set type [attribute $timing timing_type combinational]
      set related [attribute $timing related_pin]
      foreach table [lindex $timing 3] {
        set name [lindex $table 0]
        if {[string match *_constraint $name]} {
          set transition [lindex [split $name _] 0]
        } else {
          set transition [lindex [split $name _] end]
        }
        switch -glob -- $type,$name {
          setup_rising,*_constraint - hold_rising,*_constraint {
            set kind [lindex [split $type _] 0]
            dict set model [list $kind $port $related rise $transition] [table_at $table 0]
          }
          rising_edge,cell_* {
            dict set model [list output $port $related rise $transition] [list table $table]
          }
          combinational,cell_* {
            set key [list through $port $related - max]
            set value [list table $table]
            if {[dict exists $model $key]} {
              set value [concat [dict get $model $key] $value]
            }
            dict set model $key $value
          }
          min_clock_tree_path,cell_* - max_clock_tree_path,cell_* {
            set kind [expr {[string match min* $type] ? "latency_min" : "latency_max"}]
            dict set model [list $kind $port $port rise $transition] [table_at $table 0]
          }
          *,*_transition {}
          default {
            dict set model [list other $port $related $type $name] 0
          }
        }
      }
    }
  }

  # Clock latency over the register clock pins. A register whose clock pin
  # sees no rising clock edge drops its ports from the model and the flat
  # timing alike, so that the two would agree, and it fails here instead.
  # The spare flops are tied off and counted apart.
  set flat [dict create]
  set registers {}
  set spares 0
  foreach pin [all_registers -clock_pins] {
    if {[string match spare_* [get_full_name [$pin instance]]]} {
      incr spares
    } else {
      lappend registers $pin
    }
  }
  set unclocked {}
  foreach pin $registers {
    set vertex [lindex [$pin vertices] 0]
    set clocked 0
    foreach transition {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
            continue
          }
          if {$transition eq "rise"} {
            set clocked 1
          }
          if {($mark eq "^") != ($transition eq "rise")} {
            continue
          }
          set time [expr {([$path arrival] - [[sta::find_clock $clock] time $transition]) * 1e12}]
          set key [list latency_$side $clock $clock rise $transition]
          if {[dict exists $flat $key]} {
            set time [tcl::mathfunc::$side $time [dict get $flat $key]]
          }
          dict set flat $key $time
        }
        $paths finish
      }
    }
    if {!$clocked} {
      lappend unclocked [get_full_name $pin]
    }
  }
  verdict [expr {[llength $registers] > 0 && [llength $unclocked] == 0}] "$label clocked registers" \
    "[llength $unclocked] of [llength $registers] register clock pins without a rising clock edge[expr {[llength $unclocked] ? ", such as [lindex $unclocked 0]" : ""}], $spares spare flops apart"

  # Clock-to-output at the SDC's load
  set loads [dict create]
  foreach port [all_outputs] {
    set name [get_full_name $port]
    dict set loads $name [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ } [$path tag] -> clock] || $clock eq "unclocked"} {
          continue
        }
        set time [expr {[$path arrival] * 1e12}]
        set key [list output $name $clock rise $transition]
        if {[dict exists $flat $key]} {
          set time [expr {max($time, [dict get $flat $key])}]
        }
        dict set flat $key $time
      }
      $paths finish
    }
  }

  # Setup and hold of each input from an ideal edge at 0, as the model
  # counts them: data delay and library margin less the capture clock
  # latency. An input delay against each clock lets either clock capture
  # it, and the figure does not depend on which one launches. Paths to the
  # outputs give the model's input-to-output arcs.
  suppress_message STA 1010
  set outputs [all_outputs]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk pclk}} {
      continue
    }
    set_input_delay 0 -clock clk $port
    set_input_delay 0 -clock pclk -add_delay $port
    foreach transition {rise fall} {
      set ends [find_timing_paths -${transition}_from $port -path_delay min_max \
        -group_path_count 100000 -endpoint_path_count 1]
      foreach end $ends {
        set target [$end target_clk]
        if {$target eq "NULL"} {
          continue
        }
        set clock   [get_name $target]
        set arrival [$end data_arrival_time]
        set latency [$end target_clk_delay]
        set margin  [$end margin]
        if {[$end min_max] eq "max"} {
          set kind setup
          set time [expr {($arrival - $latency + $margin) * 1e12}]
        } else {
          set kind hold
          set time [expr {($latency - $arrival + $margin) * 1e12}]
        }
        set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
        set key [list $kind $name $clock $edge $transition]
        if {[dict exists $flat $key]} {
          set time [expr {max($time, [dict get $flat $key])}]
        }
        dict set flat $key $time
      }
    }
    set ends [find_timing_paths -from $port -to $outputs -unconstrained -path_delay max \
      -group_path_count 1000 -endpoint_path_count 2]
    foreach end $ends {
      set key [list through [get_full_name [$end pin]] $name - max]
      set time [expr {[$end data_arrival_time] * 1e12}]
      if {[dict exists $flat $key]} {
        set time [expr {max($time, [dict get $flat $key])}]
      }
      dict set flat $key $time
    }
    unset_input_delay -clock clk $port
    unset_input_delay -clock pclk $port
  }

  # Comparison, every port in turn
  set by_port [dict create]
  foreach key [lsort -unique [concat [dict keys $model] [dict keys $flat]]] {
    dict lappend by_port [lindex $key 1] $key
  }
  set ports [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]]
  foreach name [dict keys $by_port] {
    if {$name ni $ports} {
      verdict 0 "$label $name" "in the model, not a port of the design"
    }
  }
  foreach port $ports {
    set count 0
    set keys [expr {[dict exists $by_port $port] ? [dict get $by_port $port] : {}}]
    foreach key $keys {
      lassign $key kind name related edge transition
      incr count
      switch $kind {
        setup - hold {
          set item "$label $kind $name $related [string index $edge 0]/$transition"
        }
        output {
          set item "$label clock-to-output $name $related/$transition"
        }
        through {
          set item "$label delay $related to $name"
        }
        latency_min - latency_max {
          set item "$label [string map {_ { }} $kind] $name/$transition"
        }
        default {
          set item "$label $kind arc $name $related $edge $transition"
        }
      }
      if {![dict exists $model $key]} {
        verdict 0 $item "flat [format %.2f [dict get $flat $key]], no arc in the model"
        continue
      }
      if {![dict exists $flat $key]} {
        verdict 0 $item "model arc without a flat path"
        continue
      }
      set figure [dict get $model $key]
      set load 0.0
      if {$kind eq "output" || $kind eq "through"} {
        set load [dict get $loads $name]
        set values [lmap {tag table} $figure {table_at $table $load}]
        set figure [tcl::mathfunc::max {*}$values]
      }
      set reference [dict get $flat $key]
      set detail [format "model %9.2f  flat %9.2f  diff %6.2f" $figure $reference [expr {$figure - $reference}]]
      if {$load > 0} {
        append detail [format "  at %.1f fF" $load]
      }
      verdict [within $kind $figure $reference] $item $detail
    }
    if {$count == 0} {
      verdict 1 "$label $port" "no arc in the model or the flat timing"
    }
  }
}

# ---------------------------------------------------------------------------
# Layout session: LEF and Liberty pins against the database
# ---------------------------------------------------------------------------

# Gives {size {W H} pins {name {direction use shapes}} obstructions {layer rects}}
# in microns. Anything outside that grammar fails the read.
proc read_lef {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set lef [dict create size {} pins {} obstructions {}]
  set state top
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    switch -regexp -matchvar match -- $line {
      {^(VERSION|BUSBITCHARS|DIVIDERCHAR|DATABASE MICRONS|UNITS|END UNITS|CLASS|FOREIGN|ORIGIN|SYMMETRY|SITE)\M} {
        if {[lindex $match 1] eq "ORIGIN" && ![regexp {^ORIGIN\s+0(\.0*)?\s+0(\.0*)?\s*;$} $line]} {
          error "line $number: the origin is not 0 0"
        }
      }
      {^MACRO (\S+)$} {
        if {[lindex $match 1] ne "ted"} {
          error "line $number: macro [lindex $match 1], not ted"
        }
        set state macro
      }
      {^SIZE (\S+) BY (\S+) ;$} {
        dict set lef size [lrange $match 1 2]
      }
      {^PIN (\S+)$} {
        set pin [lindex $match 1]
        dict set lef pins $pin [dict create direction {} use {} shapes {}]
        set state pin
      }
      {^DIRECTION (\S+) ;$} {
        dict set lef pins $pin direction [lindex $match 1]
      }
      {^USE (\S+) ;$} {
        dict set lef pins $pin use [lindex $match 1]
      }
      {^PORT$} {
        set state port
      }
      {^OBS$} {
        set state obs
      }
      {^LAYER (\S+) ;$} {
        set layer [lindex $match 1]
      }
      {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} {
        if {$state eq "port"} {
          set shapes [dict get $lef pins $pin shapes]
          lappend shapes [list $layer {*}[lrange $match 1 4]]
          dict set lef pins $pin shapes $shapes
        } elseif {$state eq "obs"} {
          set rects {}
          if {[dict exists $lef obstructions $layer]} {
            set rects [dict get $lef obstructions $layer]
          }
          lappend rects [lrange $match 1 4]
          dict set lef obstructions $layer $rects
        } else {
          error "line $number: a rectangle outside a port or obstruction"
        }
      }
      {^END\M} {
        if {$state eq "port"} {
          set state pin
        } elseif {$state in {pin obs}} {
          set state macro
        }
      }
      default {
        error "line $number cannot be parsed: $line"
      }
    }
  }
  return $lef
}

proc layout_session {} {
  set build $::build
  read_db $build/final.odb
  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set die    [$block getDieArea]
  set width  [expr {double([$die dx]) / $micron}]
  set height [expr {double([$die dy]) / $micron}]

  # LEF outline and obstructions
  set file $::views/ted.lef
  if {![file exists $file]} {
    verdict 0 "LEF" "missing: $file"
  } elseif {[catch {read_lef $file} lef]} {
    verdict 0 "LEF" "unreadable: $lef"
  } else {
    verdict 1 "LEF" [file tail $file]
    set size [dict get $lef size]
    verdict [expr {[llength $size] == 2 && abs([lindex $size 0] - $width) < 0.0005
                   && abs([lindex $size 1] - $height) < 0.0005}] \
      "LEF outline" "LEF $size, database $width $height"

    set expected {M1 M2 M3 M4 M5 M6 M7}
    set layers [lsort -dictionary [dict keys [dict get $lef obstructions]]]
    verdict [expr {$layers eq $expected}] "LEF obstruction layers" [join $layers ,]
    foreach layer $layers {
      set whole 0
      foreach rect [dict get $lef obstructions $layer] {
        lassign $rect x0 y0 x1 y1
        if {$x0 <= 0 && $y0 <= 0 && $x1 >= $width - 0.0005 && $y1 >= $height - 0.0005} {
          set whole 1
        }
      }
      verdict $whole "LEF obstruction $layer" [expr {$whole ? "covers the outline" : "leaves part of the outline open"}]
    }

    # Pins against the block terminals, shape by shape in database units
    set lef_pins [dict get $lef pins]
    foreach bterm [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} [$block getBTerms]] {
      set name [$bterm getName]
      if {![dict exists $lef_pins $name]} {
        verdict 0 "LEF pin $name" "missing"
        continue
      }
      set pin [dict get $lef_pins $name]
      dict unset lef_pins $name
      set database {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend database [list [[$box getTechLayer] getName] \
            [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
            [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
        }
      }
      set shapes [lmap shape [dict get $pin shapes] {
        list [lindex $shape 0] {*}[lmap value [lrange $shape 1 4] {expr {round($value * $micron)}}]
      }]
      set database [lsort -unique $database]
      set shapes [lsort -unique $shapes]
      set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
      set problems {}
      if {[dict get $pin direction] ne [$bterm getIoType]} {
        lappend problems "direction [dict get $pin direction], not [$bterm getIoType]"
      }
      if {[dict get $pin use] ne [$bterm getSigType]} {
        lappend problems "use [dict get $pin use], not [$bterm getSigType]"
      }
      if {$shapes ne $database} {
        set moved [lindex [lmap shape $shapes {expr {$shape in $database ? [continue] : $shape}}] 0]
        lappend problems "[llength $shapes] shapes against [llength $database] in the database, first apart: $moved"
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        set edges {}
        foreach shape $shapes {
          lassign $shape layer x0 y0 x1 y1
          if {$layer eq "M9" && $y0 <= 0} { dict set edges south 1 }
          if {$layer eq "M9" && $y1 >= [$die dy]} { dict set edges north 1 }
          if {$layer eq "M8" && $x0 <= 0} { dict set edges west 1 }
          if {$layer eq "M8" && $x1 >= [$die dx]} { dict set edges east 1 }
        }
        if {$layers ne {M8 M9} || [dict size $edges] != 4} {
          lappend problems "supply shapes on [join $layers ,] reach [join [dict keys $edges] ,] edges"
        }
      } elseif {[llength $layers] != 1 || [lindex $layers 0] ni {M1 M2 M3 M4 M5 M6 M7}} {
        lappend problems "signal pin on [join $layers ,]"
      }
      set first [lindex $shapes 0]
      set place [format "%s %.3f %.3f" [lindex $first 0] \
        [expr {[lindex $first 1] / double($micron)}] [expr {[lindex $first 2] / double($micron)}]]
      verdict [expr {[llength $problems] == 0}] "LEF pin $name" \
        [expr {[llength $problems] ? [join $problems {; }] : "[llength $shapes] shapes, $place"}]
    }
    foreach name [dict keys $lef_pins] {
      verdict 0 "LEF pin $name" "not a terminal of the database"
    }
  }

  # Ports of every model against the block terminals
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
    }
  }
  set slow_arcs {}
  foreach mode $::modes {
    foreach corner {slow typical fast} {
      set label $mode/$corner
      set cell [model_cell $::views/ted_${mode}_$corner.lib $label]
      if {$cell eq ""} {
        continue
      }
      set pins [dict create]
      set arcs {}
      set clocks {}
      foreach pin [model_pins $cell] {
        set name [lindex $pin 1]
        dict set pins $name [attribute $pin direction]
        foreach timing [subgroups $pin timing] {
          lappend arcs [list $name [attribute $timing related_pin] [attribute $timing timing_type combinational]]
        }
        if {[attribute $pin clock] eq "true"} {
          lappend clocks $name
        }
      }
      set problems {}
      foreach name [dict keys $ports] {
        if {![dict exists $pins $name]} {
          lappend problems "$name missing"
        } elseif {[dict get $pins $name] ne [dict get $ports $name]} {
          lappend problems "$name is [dict get $pins $name]"
        }
      }
      foreach name [dict keys $pins] {
        if {![dict exists $ports $name]} {
          lappend problems "$name not a port"
        }
      }
      verdict [expr {[llength $problems] == 0}] "$label model ports" \
        [expr {[llength $problems] ? [join [lrange $problems 0 4] {, }] : "[dict size $pins] match the database"}]

      set supplies [lsort [lmap group [lindex $cell 3] {
        expr {[lindex $group 0] eq "pg_pin" ? "[lindex $group 1]:[attribute $group pg_type]" : [continue]}
      }]]
      verdict [expr {$supplies eq {VDD:primary_power VSS:primary_ground}}] "$label model supply pins" \
        [expr {[llength $supplies] ? [join $supplies ,] : "none"}]

      foreach clock {clk pclk} {
        set tree [lsort -unique [lmap arc $arcs {
          expr {[lindex $arc 0] eq $clock && [string match *clock_tree_path [lindex $arc 2]] ? [lindex $arc 2] : [continue]}
        }]]
        verdict [expr {$clock in $clocks && $tree eq {max_clock_tree_path min_clock_tree_path}}] \
          "$label model clock $clock" [expr {$clock in $clocks ? "latency arcs: [join $tree ,]" : "not a clock pin"}]
      }

      # The typical model is not timed against the flat netlist, so its
      # arcs must be those of the slow model.
      set arcs [lsort -unique $arcs]
      if {$corner eq "slow"} {
        set slow_arcs $arcs
      } elseif {$corner eq "typical"} {
        set missing [llength [lmap arc $slow_arcs {expr {$arc in $arcs ? [continue] : $arc}}]]
        set extra [llength [lmap arc $arcs {expr {$arc in $slow_arcs ? [continue] : $arc}}]]
        verdict [expr {[llength $slow_arcs] > 0 && $missing == 0 && $extra == 0}] "$label model arcs" \
          "[llength $arcs] arcs, $missing of the slow model's missing, $extra more"
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Files, SPEF and SDC
# ---------------------------------------------------------------------------

proc file_checks {} {
  set build $::build
  set views $::views
  set expected {ted.lef ted.v ted_pg.v ted.spef ted.gds ted_func.sdc ted_shift.sdc}
  foreach mode $::modes {
    foreach corner $::corners {
      lappend expected ted_${mode}_$corner.lib
    }
  }
  foreach name $expected {
    set file $views/$name
    verdict [expr {[file exists $file] && [file size $file] > 0}] "file $name" \
      [expr {[file exists $file] ? "[file size $file] bytes" : "missing"}]
  }

  # The SPEF must be the final stage's, extracted with the kit's only
  # rule set, which the sign-off run uses as well.
  set rules [file normalize $::env(PLATFORM_DIR)/rcx_patterns.rules]
  set log $build/final.log
  set found 0
  if {[file exists $log]} {
    set channel [open $log]
    set found [string match "*Reading extraction model file $rules *" [read $channel]]
    close $channel
  }
  verdict $found "SPEF extraction rules" [expr {$found ? "[file tail $rules], final.log" : "no extraction with $rules in $log"}]
  set same [expr {[file exists $views/ted.spef] && [file exists $build/final.spef]
                  && ![catch {exec cmp -s $views/ted.spef $build/final.spef}]}]
  verdict $same "SPEF equals final.spef"
  set same [expr {[file exists $views/ted.gds] && [file exists $build/final.gds]
                  && ![catch {exec cmp -s $views/ted.gds $build/final.gds}]}]
  verdict $same "GDS equals final.gds"

  # Hand-off SDC of each mode
  foreach {mode period case} {func 941.000 0 shift 10000.000 1} {
    set file $views/ted_$mode.sdc
    if {![file exists $file]} {
      verdict 0 "SDC $mode" "missing: $file"
      continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set problems {}
    foreach {clock value} [list clk $period pclk 10000.000] {
      if {![regexp "\ncreate_clock -name $clock -period $value \\\[get_ports \\{$clock\\}\\\]" $text]} {
        lappend problems "no $clock of $value ps"
      }
    }
    foreach port {scan_en scan_mode} {
      if {![regexp "\nset_case_analysis $case \\\[get_ports \\{$port\\}\\\]" $text]} {
        lappend problems "$port not held at $case"
      }
    }
    foreach command {set_driving_cell set_load set_input_delay set_output_delay} {
      if {![regexp "\n$command " $text]} {
        lappend problems "no $command"
      }
    }
    verdict [expr {[llength $problems] == 0}] "SDC $mode" \
      [expr {[llength $problems] ? [join $problems {, }] : "clocks, case analysis, drive, load and port delays"}]
  }
}

# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------

if {[info exists ::env(CHECK_SESSION)]} {
  set session $::env(CHECK_SESSION)
  if {[catch {
    if {$session eq "layout"} {
      layout_session
    } else {
      timing_session {*}[split $session _]
    }
  } message]} {
    verdict 0 "$session session" "stopped: $message"
  }
  puts "check_views: session $session, $passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# A fault run checks a copy of the views that its case file damages
set openroad [list openroad -no_init -no_splash -exit]
if {[info exists ::env(CHECK_FAULT)]} {
  set views $build/views_fault
  set ::env(VIEWS_DIR) $views
  puts "check_views: fault case $::env(CHECK_FAULT) into $views"
  if {[catch {exec {*}$openroad $::env(CHECK_FAULT) >@ stdout 2>@ stderr} message]} {
    verdict 0 "fault case" "stopped: $message"
  }
}
set ::env(VIEWS_DIR) $views
puts "check_views: views $views"
puts "check_views: tolerance $tolerance_check_ps ps on setup, hold and clock latency,\
  $tolerance_output_ps ps on delays to outputs"

file_checks

# The sessions run side by side with a thread each. Each prints its own
# lines, which are passed on here in order once all have finished.
set sessions [list layout]
foreach mode $modes {
  foreach corner $timed {
    lappend sessions ${mode}_$corner
  }
}
# A fault run keeps its session logs apart, so that they never stand in
# for those of the clean run
set session_dir $build/[expr {[info exists ::env(CHECK_FAULT)] ? "check_views_fault" : "check_views"}]
file mkdir $session_dir
foreach session $sessions {
  set ::env(CHECK_SESSION) $session
  set log $session_dir/$session.log
  file delete $log
  set pipes($session) [open "|$openroad [info script] >& $log" w]
}
unset ::env(CHECK_SESSION)
foreach session $sessions {
  set log $session_dir/$session.log
  set code [catch {close $pipes($session)} message]
  set ended 0
  if {[file exists $log]} {
    set channel [open $log]
    foreach line [split [read $channel] \n] {
      if {[regexp {^(PASS|FAIL) } $line -> result]} {
        puts $line
        incr [expr {$result eq "PASS" ? "passed" : "failed"}]
      } elseif {[regexp {^check_views: session } $line]} {
        set ended 1
      }
    }
    close $channel
  }
  if {!$ended} {
    verdict 0 "$session session" "ended without its summary, see $log"
  } elseif {$code && ![string match "*child process exited abnormally*" $message]} {
    verdict 0 "$session session" "$message"
  }
}

puts "check_views: $passed passed, $failed failed, run time [expr {[clock seconds] - $started}] s"
exit [expr {$failed > 0}]
