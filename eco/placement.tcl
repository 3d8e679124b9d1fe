# ---------------------------------------------------------------
# placement.tcl  Placed cells held in place during an ECO
# ---------------------------------------------------------------

# The hold repair legalizes the cells it adds, and would move their
# neighbours. Every placed cell is locked first and set free again once
# the new cells are legal, so that only added cells take new places.
proc lock_placed_cells {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} { continue }
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  return $held
}

proc release_cells {held} {
  foreach inst $held { $inst setPlacementStatus PLACED }
}
