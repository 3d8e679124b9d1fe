# ---------------------------------------------------------------
# eco.tcl  Hold delay cells and touched nets of a routed ECO
# ---------------------------------------------------------------

# Master of every instance, to find the cells that an ECO adds or resizes.
proc instance_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Signal nets on every cell that is new or has another master since the
# snapshot. Their wires no longer meet their pins.
proc touched_nets {masters} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} { continue }
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# Puts one delay cell before each pin that misses the hold margin in the
# given scenes, round after round. A pin whose setup slack would not
# carry the cell is left alone, and so are ports and nets under
# dont_touch. With from, only paths from those pins or ports count.
# Returns the number of cells added.
proc pad_hold {scenes margin cell setup_reserve rounds {from {}}} {
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set options [list -path_delay min -scenes $scenes -slack_max $margin -sort_by_slack \
      -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $from]} { lappend options -from $from }
    set pins {}
    foreach path [find_timing_paths {*}$options] {
      set endpoint [get_property $path endpoint]
      if {[get_property $endpoint is_port]} { continue }
      if {[get_property $endpoint slack_max] < $setup_reserve} { continue }
      dict set pins [get_full_name $endpoint] $endpoint
    }
    if {![dict size $pins]} { break }
    set count 0
    dict for {name pin} $pins {
      if {[catch {insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net}]} { continue }
      incr count
    }
    if {$count == 0} { break }
    incr added $count
    puts "eco: round $round, $count delay cells"
  }
  return $added
}

# Holds every placed cell that the ECO did not add while the new cells
# are legalized, so that only these move.
proc legalize_new_cells {masters} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} { continue }
    if {![dict exists $masters [$inst getName]]} { continue }
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
}
