# ---------------------------------------------------------------------------
# targets_fault.tcl  Damaged clock tree and cell mix for the target check
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# Routing is dropped, because the nets changed below would keep stale
# wires. The check then takes the placement estimate.
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Puts a chain of delay cells between a net's driver and its loads
proc delay_loads {net count name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set origin [[[lindex $loads 0] getInst] getLocation]
  set input $net
  for {set index 0} {$index < $count} {incr index} {
    set cell [odb::dbInst_create $block $master ${name}_$index]
    $cell setLocation {*}$origin
    $cell setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_${index}_net]
    $output setSigType CLOCK
    [$cell findITerm A] connect $input
    [$cell findITerm Y] connect $output
    set input $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
}

# One delay cell below each clock port
set root [[$block findBTerm clk] getNet]
delay_loads $root 1 fault_root_delay
delay_loads [[$block findBTerm pclk] getNet] 1 fault_pclk_delay

# Every seventh flop taken off its gate onto a buffer on the clk port,
# 24 flops to a buffer, so that the port net keeps a moderate load
set buffer [$db findMaster BUFx4_ASAP7_75t_L]
set index 0
set moved 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]
      || [incr index] % 7 != 0} {
    continue
  }
  if {$moved % 24 == 0} {
    set free [odb::dbInst_create $block $buffer fault_free_$moved]
    $free setLocation {*}[$inst getLocation]
    $free setPlacementStatus PLACED
    set free_net [odb::dbNet_create $block fault_free_${moved}_net]
    $free_net setSigType CLOCK
    [$free findITerm A] connect $root
    [$free findITerm Y] connect $free_net
  }
  set pin [$inst findITerm CLK]
  $pin disconnect
  $pin connect $free_net
  incr moved
}

# One delay cell more on the clock of u_mem_by
set sram [$block findInst u_ring.u_mem_by.u_ram]
delay_loads [[$sram findITerm clk] getNet] 1 fault_sram_delay

# Logic cells swapped to SLVT, spares aside since they are dont_touch
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[$inst isDoNotTouch]} {
    continue
  }
  if {[regexp {^(NAND|NOR|AND|OR|AO|OA|XOR|XNOR|MAJ|FA|HA)\S*_ASAP7_75t_(L|R)$} $name]} {
    set swap [$db findMaster [regsub {_(L|R)$} $name _SL]]
    if {$swap ne "NULL"} {
      $inst swapMaster $swap
    }
  }
}

# One delay cell more ahead of the first gate that the clock stage moved
# for useful skew, so that its offset leaves its plan. The gate is read from
# the skew group report, since the moves differ from one layout to another.
set moved_gate ""
set channel [open $::skew_groups_file]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\S+)\s+\d+\s+-?[0-9.]+$} $line -> name]} {
    set moved_gate [$block findInst $name]
    break
  }
}
close $channel
if {$moved_gate eq "" || $moved_gate eq "NULL"} {
  error "targets_fault: no moved gate in $::skew_groups_file"
}
delay_loads [[$moved_gate findITerm CLK] getNet] 1 fault_skew_delay

# A skew group report with a line that no reader can take
set damaged $::build/skew_groups_fault.rpt
file copy -force $::skew_groups_file $damaged
set channel [open $damaged a]
puts $channel "u_fetch.u_lane_gate.u_icg about -70 ps"
close $channel
set ::skew_groups_file $damaged
