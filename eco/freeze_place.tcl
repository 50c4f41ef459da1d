# ---------------------------------------------------------------------------
# freeze_place.tcl  Legalization of new cells among locked ones
# ---------------------------------------------------------------------------

# Every start cell is locked while the new ones are legalized, and gets
# its own status back after
proc place_new {names} {
  set block [ord::get_db_block]
  set new [dict create]
  foreach name $names {
    dict set new $name 1
  }
  set status [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $new [$inst getName]]} {
      continue
    }
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
  }
  global_connect
  check_placement -verbose
}
