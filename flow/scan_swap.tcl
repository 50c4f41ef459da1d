# ---------------------------------------------------------------------------
# scan_swap.tcl  Scan flops in place of plain flops
# ---------------------------------------------------------------------------

set build $::env(BUILD_DIR)
read_db $build/2_1_floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]

set plain_master [$db findMaster DFFHQNx1_ASAP7_75t_L]
set scan_master  [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_enable  [[$block findBTerm scan_en] getNet]

# ---------------------------------------------------------------------------
# Flops
# ---------------------------------------------------------------------------

# SDFHx1 keeps the pins CLK, D and QN of DFFHQNx1 and adds SE and SI, so
# odb can't swap the master in place: each flop is made again under its own
# name. SI joins the flop's own D net until the chains are stitched after
# global placement, so that no tie cell is added and shift mode captures D.
set plain_flops {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $plain_master} {
    lappend plain_flops $inst
  }
}

set swapped 0
foreach inst $plain_flops {
  set name   [$inst getName]
  set clock  [[$inst findITerm CLK] getNet]
  set data   [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D]   connect $data
  if {$output ne "NULL"} {
    [$flop findITerm QN] connect $output
  }
  [$flop findITerm SE]  connect $scan_enable
  [$flop findITerm SI]  connect $data
  incr swapped
}

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------

# Synthesis tied the test enable of the gates that it inferred. Every gate
# takes scan_en, so that shift mode clocks every flop, and the tie cells
# that are left without a load are removed.
set rewired 0
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_L"} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net eq $scan_enable} {
    continue
  }
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr rewired
  if {$net ne "NULL"} {
    lappend ties $net
  }
}

# The tie nets are taken in name order: a list of odb handles sorts by
# memory address, which changed the order of removal, and with it the
# database's object numbering, from one session to the next.
set removed 0
foreach name [lsort -unique [lmap net $ties {$net getName}]] {
  set net [$block findNet $name]
  set loads 0
  set drivers {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      lappend drivers [$pin getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  foreach driver $drivers {
    odb::dbInst_destroy $driver
    incr removed
  }
  odb::dbNet_destroy $net
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set plain_left 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master eq $plain_master} {
    incr plain_left
  } elseif {$master eq $scan_master} {
    incr scan_flops
  }
}
if {$plain_left > 0} {
  error "scan_swap: $plain_left plain flops left"
}

set report [open $build/scan_swap.rpt w]
puts $report [format "%-28s %8d" "flops swapped to SDFHx1" $swapped]
puts $report [format "%-28s %8d" "scan flops" $scan_flops]
puts $report [format "%-28s %8d" "clock gates joined to scan_en" $rewired]
puts $report [format "%-28s %8d" "tie cells removed" $removed]
close $report

write_db $build/2_2_scan.odb
