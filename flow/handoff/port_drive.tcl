# ---------------------------------------------------------------
# port_drive.tcl  Clock arrival at the first loads of the tile's clock pins
# ---------------------------------------------------------------
# The tile's capture constraints drive every input through a driving
# cell, clock ports too, so in the tile's own timing the clock reaches the
# first load of ring_clk and of scan_clk later than it would from an ideal
# source at the pin. This session prints the early and late arrival at
# those loads as
#   LOADS CORNER ring MIN MAX scan MIN MAX   (ps)
# It runs once on the capture constraints and once on a copy without the
# driving cells; pin_offset.tcl moves the offset budget by the difference.

source flow/ring_stop/settings.tcl
set corner $::env(CORNER)
set ::env(SIGNOFF_CORNER) $corner

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib [dict get [list SS $slow_libs TT $typical_libs FF $fast_libs] $corner] { read_liberty $lib }
read_verilog $::env(TILE_DIR)/final.v
link_design $design
read_spef $::env(TILE_DIR)/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc first_loads {port} {
  set loads [get_pins -quiet -of_objects [get_nets $port] -filter "direction == input"]
  if {![llength $loads]} { error "port_drive: $port drives no pin" }
  return $loads
}

proc load_arrivals {port} {
  set early 1e9
  set late -1e9
  foreach pin [first_loads $port] {
    set early [expr {min($early, [get_property $pin arrival_min_rise])}]
    set late  [expr {max($late, [get_property $pin arrival_max_rise])}]
  }
  return [list $early $late]
}

set line "LOADS $corner"
foreach port {ring_clk scan_clk} {
  lassign [load_arrivals $port] early late
  puts [format "port_drive: %s %s first loads %.1f to %.1f ps" $corner $port $early $late]
  append line [format " %s %.1f %.1f" [string map {_clk ""} $port] $early $late]
}
puts $line
