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
# given scenes, round after round. A cell drives its pin alone, so only
# the paths through that pin move. Where the endpoint's setup cannot
# carry the cell, the cell goes before an earlier input pin of the same
# early path, which the late paths into the endpoint may not pass. A cell
# that leaves any path through it less setup slack than the floor is
# taken out again. With several cells, each is tried at every pin before
# the next, so a smaller one serves a path that the first would take
# under the floor. Ports and nets under dont_touch are left alone. With
# from, only paths from those pins or ports count. Returns the number of
# cells added.
proc setup_slack_through {pin} {
  set worst 1e9
  foreach end [find_timing_paths -through $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$end slack] * 1e12)}]
  }
  return $worst
}

proc try_delay_cell {pin cell setup_floor} {
  if {[catch {insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net} inst]} {
    return 0
  }
  set name [expr {[catch {$inst getName} db_name] ? [get_full_name $inst] : $db_name}]
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  if {[setup_slack_through $output] < $setup_floor} {
    remove_buffers [get_cells $name]
    return 0
  }
  return 1
}

# A cell that is tried and taken out leaves its net without wires, and the
# route that follows moves the early paths that share the net. With a
# cost, a cell is not tried where the setup through the pin, less that
# cost, is already under the floor.
proc pad_hold {scenes margin cells setup_floor rounds {from {}} {cost 0}} {
  set added 0
  set refused [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    set options [list -path_delay min -scenes $scenes -slack_max $margin -sort_by_slack \
      -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $from]} { lappend options -from $from }
    set ends {}
    foreach path [find_timing_paths {*}$options] {
      set endpoint [get_property $path endpoint]
      if {[get_property $endpoint is_port]} { continue }
      set name [get_full_name $endpoint]
      if {[dict exists $refused $name] || [dict exists $ends $name]} { continue }
      dict set ends $name $path
    }
    if {![dict size $ends]} { break }
    set count 0
    dict for {name path} $ends {
      set candidates [list [get_property $path endpoint]]
      foreach pin [lrange [[$path path] pins] 1 24] {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_port]} { lappend candidates $pin }
      }
      set placed 0
      foreach cell $cells {
        foreach pin $candidates {
          if {$cost > 0 && [setup_slack_through $pin] - $cost < $setup_floor} { continue }
          if {[try_delay_cell $pin $cell $setup_floor]} {
            set placed 1
            break
          }
        }
        if {$placed} { break }
      }
      if {$placed} {
        incr count
      } else {
        dict set refused $name 1
      }
    }
    if {$count == 0} { break }
    incr added $count
    puts "eco: round $round, $count delay cells"
  }
  return $added
}

# Gives the latest path from each port the target setup slack, by swapping
# its cells one at a time to the next faster threshold flavour (R to L) of
# the same footprint, so that no wire moves. A swap is kept where every
# early path through the cell keeps the hold margin of its scenes. Returns
# the number of cells swapped.
proc speed_up_ports {ports target hold_margins} {
  set swapped 0
  foreach port $ports {
    for {set round 0} {$round < 8} {incr round} {
      set path [lindex [find_timing_paths -from $port -path_delay max -scenes slow -group_path_count 1 -endpoint_path_count 1] 0]
      if {$path eq "" || [$path slack] * 1e12 >= $target} { break }
      set progress 0
      foreach pin [[$path path] pins] {
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} { continue }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {![string match *_75t_R $master] || [get_property $cell is_sequential]} { continue }
        replace_cell [get_full_name $cell] [string map {_75t_R _75t_L} $master]
        set kept 1
        dict for {scenes margin} $hold_margins {
          foreach early [find_timing_paths -through $pin -path_delay min -scenes $scenes -group_path_count 1 -endpoint_path_count 1] {
            if {[$early slack] * 1e12 < $margin} { set kept 0 }
          }
        }
        if {$kept} {
          incr swapped
          set progress 1
          break
        }
        replace_cell [get_full_name $cell] $master
      }
      if {!$progress} { break }
    }
  }
  return $swapped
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

# Puts delay cells right after the buffer of each given input port, so
# that one chain serves every register behind the port. A cell goes in
# while the endpoint of the port that needs the least hold delay in the
# scene still needs one step more than the reserve. Returns the number
# of cells added.
proc pad_ports {ports scene margin cell step reserve max_cells} {
  set block [ord::get_db_block]
  set added 0
  foreach port $ports {
    set bterm [$block findBTerm [get_full_name $port]]
    set loads [lmap iterm [[$bterm getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} { continue }
    set buffer [[lindex $loads 0] getInst]
    set output [lindex [lmap iterm [$buffer getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    for {set count 0} {$count < $max_cells} {incr count} {
      set least_need 1e9
      foreach end [find_timing_paths -from $port -path_delay min -scenes $scene \
                     -group_path_count 10000 -endpoint_path_count 1] {
        set need [expr {$margin - [$end slack] * 1e12}]
        if {$need < $least_need} { set least_need $need }
      }
      if {$least_need < $step + $reserve} { break }
      insert_buffer -net [[$output getNet] getName] -buffer_cell $cell \
        -buffer_name hold_port -net_name hold_port_net
      incr added
    }
  }
  return $added
}
