# ---------------------------------------------------------------------------
# spares_fault.tcl  Damaged spare groups for the spare check
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

# Spares and their tie nets are dont_touch, which locks their connections
proc unlock_spare {inst} {
  if {$inst eq "NULL"} {
    error "spares_fault: a spare cell is missing"
  }
  $inst setDoNotTouch 0
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL"} {
      [$pin getNet] setDoNotTouch 0
    }
  }
  return $inst
}

# One group in the middle of the lower rows deleted, with its tie net
foreach inst [$block getInsts] {
  if {[string match spare_g02_03_* [$inst getName]]} {
    unlock_spare $inst
    odb::dbInst_destroy $inst
  }
}
set tie_net [$block findNet spare_g02_03_tie]
if {$tie_net eq "NULL"} {
  error "spares_fault: no group g02_03"
}
odb::dbNet_destroy $tie_net

# One NAND2 input on the D net of a functional flop, and one spare flop
# clocked from the leaf net of a functional flop
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set functional $inst
    break
  }
}
set pin [[unlock_spare [$block findInst spare_g05_01_nand2_0]] findITerm A]
$pin disconnect
$pin connect [[$functional findITerm D] getNet]

set pin [[unlock_spare [$block findInst spare_g06_01_flop_1]] findITerm CLK]
$pin disconnect
$pin connect [[$functional findITerm CLK] getNet]

# One XOR2 swapped for an XNOR2
[unlock_spare [$block findInst spare_g07_00_xor2_0]] swapMaster [[ord::get_db] findMaster XNOR2x1_ASAP7_75t_L]
