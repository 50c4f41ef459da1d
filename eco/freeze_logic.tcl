# ---------------------------------------------------------------------------
# freeze_logic.tcl  Loop freeze netlist edits and placement
# ---------------------------------------------------------------------------

set build $::env(BUILD_DIR)
set base  $::env(BASE_DIR)
read_db $base/6_1_eco.odb

set db     [ord::get_db]
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set added   {}
set touched [dict create]

# The global router follows every edit below and gives the new and changed
# nets their guides when the edits are done. Settings of the base flow.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# ---------------------------------------------------------------------------
# Queries
# ---------------------------------------------------------------------------

proc fail {message} {
  puts "freeze: FAIL $message"
  exit 1
}

# The database keeps bus bits of instance names escaped (cfg_ki\[0\]_reg)
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc plain {name} {
  string map {\\[ [ \\] ]} $name
}

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [escaped $name]]
  }
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc pin_net {name pin} {
  set iterm [[instance $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "$name/$pin is not connected"
  }
  $iterm getNet
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc master_name {inst} {
  [$inst getMaster] getName
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [master_name $inst]
}

proc is_gate {inst} {
  set master [master_name $inst]
  expr {![[$inst getMaster] isBlock] && ![string match SDF* $master] && ![string match ICG* $master]}
}

# Upstream through buffers and inverters: the root net and the inversions
proc root_of {net} {
  set inversions 0
  while {1} {
    set source [driver $net]
    if {$source eq ""} {
      return [list $net $inversions]
    }
    set inst [$source getInst]
    if {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* [master_name $inst]]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } else {
      return [list $net $inversions]
    }
  }
}

# Register and port pins reached from a net through logic
proc endpoints {net} {
  set reached {}
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach port [$current getBTerms] {
      lappend reached [$port getName]
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_gate $inst]} {
        lappend reached "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  lsort -unique $reached
}

# Net behind an input port's buffer
proc port_net {name} {
  set net [[$::block findBTerm $name] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
    fail "$name has no single input buffer"
  }
  [[[lindex $loads 0] getInst] findITerm Y] getNet
}

# Net on the input of an output port's buffer
proc output_buffer {name} {
  set net [[$::block findBTerm $name] getNet]
  set source [driver $net]
  if {$source eq "" || ![is_buffer [$source getInst]]} {
    fail "$name has no output buffer"
  }
  $source getInst
}

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------

proc touch {net} {
  dict set ::touched [$net getName] 1
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

# A new cell starts on its reference cell and is legalized later
proc new_cell {master name near} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation {*}[[instance $near] getLocation]
  $inst setPlacementStatus PLACED
  lappend ::added $name
  return $inst
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc gate {master name near inputs} {
  set inst [new_cell $master $name $near]
  foreach {pin net} $inputs {
    connect $inst $pin $net
  }
  set output [new_net ${name}_out]
  connect $inst Y $output
  return $output
}

# New flop beside its sibling, on the same leaf clock and scan enable
proc flop {name sibling} {
  set inst [new_cell [master_name [instance $sibling]] $name $sibling]
  connect $inst CLK [pin_net $sibling CLK]
  connect $inst SE [pin_net $sibling SE]
  set output [new_net ${name}_qn]
  connect $inst QN $output
  return $inst
}

# Copy of the gates between a sibling's D pin and the nets that differ.
# Gates that do not depend on a substituted net are shared.
proc depends {net subst} {
  set name [$net getName]
  if {[dict exists $subst $name]} {
    return 1
  }
  if {[dict exists $::depends_memo $name]} {
    return [dict get $::depends_memo $name]
  }
  dict set ::depends_memo $name 0
  set source [driver $net]
  set result 0
  if {$source ne "" && [is_gate [$source getInst]]} {
    foreach iterm [[$source getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [depends [$iterm getNet] $subst]} {
        set result 1
      }
    }
  }
  dict set ::depends_memo $name $result
  return $result
}

proc clone {net subst prefix near} {
  set name [$net getName]
  if {[dict exists $subst $name]} {
    return [dict get $subst $name]
  }
  if {![depends $net $subst]} {
    return $net
  }
  set inst [[driver $net] getInst]
  set copy [new_cell [master_name $inst] ${prefix}_[incr ::clone_count($prefix)] $near]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      connect $copy [[$iterm getMTerm] getName] [clone [$iterm getNet] $subst $prefix $near]
    }
  }
  set output [new_net [$copy getName]_out]
  connect $copy Y $output
  return $output
}

proc clone_d {sibling subst prefix} {
  set ::depends_memo [dict create]
  set ::clone_count($prefix) 0
  set d [pin_net $sibling D]
  if {![depends $d $subst]} {
    fail "$sibling/D does not depend on [dict keys $subst]"
  }
  clone $d $subst $prefix $sibling
}

# ---------------------------------------------------------------------------
# New registers
# ---------------------------------------------------------------------------

set shadow_freeze [flop shadow_freeze_reg shadow_enable_reg]
set copy_freeze   [flop u_apb.copy_freeze_reg u_apb.copy_enable_reg]
set hold_freeze   [flop hold_freeze_reg hold_enable_reg]
set term_freeze   [flop u_loop.term_freeze_reg u_loop.term_zero_reg]

set shadow_freeze_qn [pin_net shadow_freeze_reg QN]
set copy_freeze_qn   [pin_net u_apb.copy_freeze_reg QN]
set hold_freeze_qn   [pin_net hold_freeze_reg QN]
set term_freeze_qn   [pin_net u_loop.term_freeze_reg QN]

# ---------------------------------------------------------------------------
# APB write and snapshot copy
# ---------------------------------------------------------------------------

# CTRL[1] is written as ENABLE is, from the next data bit
set subst [dict create \
  [[port_net apb_pwdata[0]] getName] [port_net apb_pwdata[1]] \
  [[pin_net shadow_enable_reg QN] getName] $shadow_freeze_qn]
connect $shadow_freeze D [clone_d shadow_enable_reg $subst freeze_shadow]

set subst [dict create \
  [[pin_net hold_enable_reg QN] getName] $hold_freeze_qn \
  [[pin_net u_apb.copy_enable_reg QN] getName] $copy_freeze_qn]
connect $copy_freeze D [clone_d u_apb.copy_enable_reg $subst freeze_copy]

# ---------------------------------------------------------------------------
# Active KI and the frozen code
# ---------------------------------------------------------------------------

# A commit with FREEZE set loads KI = 31. The shadow KI bit reaches the
# active register's D logic as QN, so each bit takes QN_ki & QN_freeze.
for {set bit 0} {$bit < 5} {incr bit} {
  set shadow_qn [pin_net shadow_ki\[$bit\]_reg QN]
  set found {}
  set seen [dict create]
  set queue [list [pin_net cfg_ki\[$bit\]_reg D]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set source [driver $net]
    if {$source eq "" || ![is_gate [$source getInst]] || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [[$source getInst] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [root_of [$iterm getNet]] root inversions
      if {$root eq $shadow_qn} {
        if {$inversions != 0} {
          fail "shadow_ki\[$bit\] reaches cfg_ki\[$bit\] inverted"
        }
        lappend found $iterm
      } else {
        lappend queue [$iterm getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    fail "cfg_ki\[$bit\]/D reads shadow_ki\[$bit\] at [llength $found] pins"
  }
  set iterm [lindex $found 0]
  set reader [$iterm getInst]
  set output [[$reader findITerm Y] getNet]
  if {[endpoints $output] ne [list cfg_ki\[$bit\]_reg/D]} {
    fail "[$reader getName] feeds [endpoints $output]"
  }
  set masked [gate AND2x2_ASAP7_75t_R freeze_commit_ki$bit [$reader getName] \
    [list A [$iterm getNet] B $shadow_freeze_qn]]
  connect $reader [[$iterm getMTerm] getName] $masked
}

# KI == 31, for the snapshot and for the loop filter
proc all_ones {name near registers} {
  set inputs {}
  foreach pin {A B C D E} register $registers {
    lappend inputs $pin [pin_net $register QN]
  }
  gate NOR5xp2_ASAP7_75t_R $name $near $inputs
}

set cfg_ki  [lmap bit {0 1 2 3 4} {string cat cfg_ki\[$bit\]_reg}]
set atan_ki [lmap bit {0 1 2 3 4} {string cat atan_ki\[$bit\]_reg}]
connect $hold_freeze D [all_ones freeze_hold_decode hold_enable_reg $cfg_ki]
connect $term_freeze D [all_ones freeze_term_decode u_loop.term_zero_reg $atan_ki]

# ---------------------------------------------------------------------------
# Loop filter select
# ---------------------------------------------------------------------------

# term_valid reaches the D logic of the integrator and tp_phase through one
# buffer tree, which also gives tp_valid its D. The tree is driven from
# term_valid & !term_freeze instead, and tp_valid gets term_valid alone.
set valid_qn [pin_net u_loop.term_valid_reg QN]
set tree ""
foreach iterm [$valid_qn getITerms] {
  if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]] &&
      [lsearch -exact [endpoints [[[$iterm getInst] findITerm Y] getNet]] {u_loop.integ[0]_reg/D}] >= 0} {
    lappend tree $iterm
  }
}
if {[llength $tree] != 1} {
  fail "[llength $tree] buffer trees from term_valid to the integrator"
}
set tree [lindex $tree 0]
set reached [endpoints [[[$tree getInst] findITerm Y] getNet]]
set integ [llength [lsearch -all $reached {u_loop.integ\[*\]_reg/D}]]
set phase [llength [lsearch -all $reached {tp_phase\[*\]_reg/D}]]
if {$integ != 32 || $phase != 24 || [llength $reached] != 57 || [lsearch -exact $reached tp_valid_reg/D] < 0} {
  fail "the term_valid tree reaches $integ integrator and $phase phase bits of [llength $reached] pins"
}

# The tree root reads QN, so the pin of tp_valid's gate that climbs to it
# must pass an odd number of inverters.
set tp_valid_gate [[driver [pin_net tp_valid_reg D]] getInst]
set valid_pin ""
foreach iterm [$tp_valid_gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    lassign [root_of [$iterm getNet]] root inversions
    if {$root eq $valid_qn} {
      if {$inversions % 2 != 1} {
        fail "tp_valid reads term_valid without inversion"
      }
      set valid_pin $iterm
    }
  }
}
if {$valid_pin eq ""} {
  fail "tp_valid_reg/D does not read the term_valid tree"
}

set valid [gate INVx1_ASAP7_75t_R freeze_valid u_loop.term_valid_reg [list A $valid_qn]]
set select_n [gate NAND2x1_ASAP7_75t_R freeze_select u_loop.term_valid_reg \
  [list A $valid B $term_freeze_qn]]
connect [$tree getInst] A $select_n
connect $tp_valid_gate [[$valid_pin getMTerm] getName] $valid

# ---------------------------------------------------------------------------
# APB read data
# ---------------------------------------------------------------------------

# Every read data bit is cleared by one qualifier net, the NOR2 input
# that apb_prdata[0] and apb_prdata[3] share.
proc read_gate {bit} {
  set buffer [output_buffer apb_prdata\[$bit\]]
  set net [[$buffer findITerm A] getNet]
  lassign [root_of $net] root
  list $buffer [[driver $root] getInst]
}

proc input_roots {inst} {
  set roots {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend roots [[lindex [root_of [$iterm getNet]] 0] getName]
    }
  }
  return $roots
}

set shared {}
foreach root [input_roots [lindex [read_gate 0] 1]] {
  if {[lsearch [input_roots [lindex [read_gate 3] 1]] $root] >= 0} {
    lappend shared $root
  }
}
if {[llength $shared] != 1} {
  fail "apb_prdata\[0\] and \[3\] share [llength $shared] nets"
}
set kill [$block findNet [lindex $shared 0]]

# Select terms, from the gates that read ENABLE at CTRL[0] and STATUS[0]
proc reader {register master} {
  set found {}
  foreach iterm [[pin_net $register QN] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match $master [master_name $inst]] &&
        [lsearch -exact [endpoints [[$inst findITerm Y] getNet]] {apb_prdata[0]}] >= 0} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] $master read gates on $register"
  }
  lindex $found 0
}

# CTRL[1]: an OR3 of !shadow_enable with the two CTRL select terms
set ctrl_reader [reader shadow_enable_reg OR3*]
set ctrl_inst   [$ctrl_reader getInst]
set ctrl_inputs {}
foreach pin {A B C} {
  set net [[$ctrl_inst findITerm $pin] getNet]
  lappend ctrl_inputs $pin [expr {$pin eq [[$ctrl_reader getMTerm] getName] ? $shadow_freeze_qn : $net}]
}
set ctrl_term [gate OR3x1_ASAP7_75t_R freeze_read_ctrl [$ctrl_inst getName] $ctrl_inputs]

# STATUS[3]: the OA21 of !copy_enable with the STATUS select term
set status_reader [reader u_apb.copy_enable_reg OA21*]
if {[[$status_reader getMTerm] getName] ne "A1"} {
  fail "copy_enable is read at [[$status_reader getMTerm] getName]"
}
set status_select [[[$status_reader getInst] findITerm A2] getNet]

# ID: the OR of the address bits, read with GAIN's KI[0] at bit 8
set id_select ""
foreach iterm [[pin_net shadow_ki\[0\]_reg QN] getITerms] {
  set inst [$iterm getInst]
  if {[string match OA21* [master_name $inst]] && [[$iterm getMTerm] getName] eq "A1"} {
    set id_select [[$inst findITerm B] getNet]
  }
}
if {$id_select eq ""} {
  fail "no ID select term at bit 8"
}

# New bits, each ORed or masked ahead of its port's buffer
proc merge {bit master term} {
  set buffer [output_buffer apb_prdata\[$bit\]]
  set data [gate $master freeze_read_bit$bit [$buffer getName] \
    [list A [[$buffer findITerm A] getNet] B $term]]
  connect $buffer A $data
}

set buffer1 [[output_buffer apb_prdata\[1\]] getName]
set buffer3 [[output_buffer apb_prdata\[3\]] getName]
set buffer8 [[output_buffer apb_prdata\[8\]] getName]
merge 1 OR2x2_ASAP7_75t_R [gate NOR2x1_ASAP7_75t_R freeze_read_ctrl_bit $buffer1 \
  [list A $ctrl_term B $kill]]
merge 3 OR2x2_ASAP7_75t_R [gate NOR3x1_ASAP7_75t_R freeze_read_status_bit $buffer3 \
  [list A $copy_freeze_qn B $status_select C $kill]]
merge 8 AND2x2_ASAP7_75t_R [gate OR2x2_ASAP7_75t_R freeze_read_id_n $buffer8 \
  [list A $id_select B $kill]]
merge 9 OR2x2_ASAP7_75t_R [gate NOR2x1_ASAP7_75t_R freeze_read_id $buffer8 \
  [list A $id_select B $kill]]

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

source eco/freeze_place.tcl
place_new $added

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# Chains are read from scan_in through each flop's SI. Hold buffers may
# stand between two flops.
proc scan_pins {net} {
  set next {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend next $iterm
    } elseif {[is_buffer $inst]} {
      lappend next {*}[scan_pins [[$inst findITerm Y] getNet]]
    }
  }
  return $next
}

proc scan_ports {net} {
  set ports [$net getBTerms]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      lappend ports {*}[scan_ports [[[$iterm getInst] findITerm Y] getNet]]
    }
  }
  return $ports
}

proc chain {index} {
  set members {}
  set net [[$::block findBTerm scan_in\[$index\]] getNet]
  while {1} {
    set next  [scan_pins $net]
    set ports [scan_ports $net]
    if {[llength $next] == 0} {
      if {[lsearch -exact [lmap port $ports {$port getName}] scan_out\[$index\]] < 0} {
        fail "chain $index does not end on scan_out\[$index\]"
      }
      return $members
    }
    if {[llength $next] != 1} {
      fail "chain $index forks after [llength $members] flops"
    }
    set inst [[lindex $next 0] getInst]
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set chains {}
for {set index 0} {$index < 9} {incr index} {
  lappend chains [chain $index]
}

# A new flop goes at the head of its chain, between the scan_in buffer and
# the first flop, so that no functional net takes a scan load. After its
# nearest member, u_det.ad_low[4]_reg, hold_freeze_reg cost 11.1 ps of
# setup on u_det.first_im.
proc insert {flop index} {
  set members [lindex $::chains $index]
  set pin [[lindex $members 0] findITerm SI]
  set after [$pin getNet]
  connect $flop SI $after
  $pin disconnect
  touch $after
  $pin connect [[$flop findITerm QN] getNet]
  lset ::chains $index [linsert $members 0 $flop]
  puts "freeze: [$flop getName] heads chain $index"
}

# Core flops go to the shortest core chains, and pclk flops to chain 8
foreach flop [list $term_freeze $hold_freeze] {
  set shortest 0
  for {set index 1} {$index < 8} {incr index} {
    if {[llength [lindex $chains $index]] < [llength [lindex $chains $shortest]]} {
      set shortest $index
    }
  }
  insert $flop $shortest
}
insert $shadow_freeze 8
insert $copy_freeze 8

set report [open $build/scan_chains.rpt w]
puts $report "# Scan chains of ted, from scan_in to scan_out"
puts $report "# SDFHx1 has only QN, so each flop inverts: a chain of L flops"
puts $report "# inverts its data L times between scan_in and scan_out."
puts $report ""
puts $report [format "%-6s %-6s %-12s %-12s %8s %10s" chain clock input output flops "wire (um)"]
for {set index 0} {$index < 9} {incr index} {
  set members [chain $index]
  set length 0.0
  set previous [centre [$block findBTerm scan_in\[$index\]]]
  foreach inst $members {
    set here [centre $inst]
    set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    set previous $here
  }
  puts $report [format "%-6d %-6s %-12s %-12s %8d %10.1f" $index [expr {$index < 8 ? "clk" : "pclk"}] \
    "scan_in\[$index\]" "scan_out\[$index\]" [llength $members] [expr {$length / $micron}]]
}
for {set index 0} {$index < 9} {incr index} {
  set members [chain $index]
  puts $report ""
  puts $report "chain $index clock [expr {$index < 8 ? "clk" : "pclk"}] length [llength $members]"
  set position 0
  foreach inst $members {
    lassign [centre $inst] x y
    puts $report [format "%6d %10.3f %10.3f %s" $position [expr {double($x) / $micron}] \
      [expr {double($y) / $micron}] [$inst getName]]
    incr position
  }
}
close $report

# ---------------------------------------------------------------------------
# Database and lists
# ---------------------------------------------------------------------------

global_route -end_incremental

set channel [open $build/7_1_logic.cells w]
puts $channel [join [lsort $added] \n]
close $channel
set channel [open $build/7_1_logic.nets w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
puts "freeze: [llength $added] cells added, [dict size $touched] nets touched"

write_db $build/7_1_logic.odb
