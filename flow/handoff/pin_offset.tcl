# ---------------------------------------------------------------
# pin_offset.tcl  Tile clock pin offset in capture mode
# ---------------------------------------------------------------

source flow/chobe_ring/settings.tcl
set corner $::env(CORNER)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $tile_dir/views/ring_stop.lef
foreach lib [dict get [list SS $slow_libs TT $typical_libs FF $fast_libs] $corner] { read_liberty $lib }
read_liberty $tile_dir/views/ring_stop_$corner.lib
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF_FILE)

# The capture constraints' derates stay in, so that each arrival is the
# one that the timer gives a crossing check.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------
# Clock path of one pin
# ---------------------------------------------------------------
# The path is walked back from the pin through the driver of each net up
# to the clock port. At each cell the early path takes the input of the
# earliest arrival and the late path the input of the latest, as the
# timer does, so that a clock mux that takes one clock on two pins sends
# its early and late edges down different branches. Each step keeps the
# rising arrivals, early and late, since registers take the rising edge.
proc clock_trail {pin edge} {
  set trail {}
  set current [get_pins $pin]
  set property [expr {$edge eq "early" ? "arrival_min_rise" : "arrival_max_rise"}]
  while {1} {
    set net [get_nets -quiet -of_objects $current]
    if {$net eq ""} { error "pin_offset: [get_full_name $current] has no net" }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} { break }
    set trail [linsert $trail 0 [list [get_full_name $driver] \
      [get_property $driver arrival_min_rise] [get_property $driver arrival_max_rise]]]
    set chosen ""
    set chosen_arrival ""
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      set arrival [get_property $input $property]
      if {![string is double -strict $arrival]} { continue }
      if {$chosen eq "" || ($edge eq "early" && $arrival < $chosen_arrival)
                        || ($edge eq "late" && $arrival > $chosen_arrival)} {
        set chosen $input
        set chosen_arrival $arrival
      }
    }
    if {$chosen eq ""} { error "pin_offset: no clock arrival at [get_full_name $driver]" }
    set current $chosen
  }
  if {[llength $trail] == 0} { error "pin_offset: no clock path to $pin" }
  return $trail
}

# The pessimism that the timer gives back on a check between two trails:
# the late less the early arrival at the last driver that both share.
proc common_pessimism {first second} {
  set credit 0.0
  foreach a $first b $second {
    if {[lindex $a 0] ne [lindex $b 0]} break
    set credit [expr {[lindex $a 2] - [lindex $a 1]}]
  }
  return $credit
}

# ---------------------------------------------------------------
# Offset of ring_clk against scan_clk, tile by tile
# ---------------------------------------------------------------
# The early offset is the early ring_clk arrival against the late scan_clk
# arrival, with the pessimism of their common path given back, as a hold
# check from the ring domain into the cluster domain sees it; the late
# offset is the late ring_clk arrival against the early scan_clk arrival.
set early_bound  1e9
set late_bound  -1e9
foreach tile [lsort [get_cells -filter "ref_name == ring_stop" *]] {
  set name [get_full_name $tile]
  set ring_early [clock_trail $name/ring_clk early]
  set ring_late  [clock_trail $name/ring_clk late]
  set scan_early [clock_trail $name/scan_clk early]
  set scan_late  [clock_trail $name/scan_clk late]
  set ring_min [lindex [get_property [get_pins $name/ring_clk] arrival_min_rise]]
  set ring_max [lindex [get_property [get_pins $name/ring_clk] arrival_max_rise]]
  set scan_min [lindex [get_property [get_pins $name/scan_clk] arrival_min_rise]]
  set scan_max [lindex [get_property [get_pins $name/scan_clk] arrival_max_rise]]
  set early_credit [common_pessimism $ring_early $scan_late]
  set late_credit  [common_pessimism $ring_late $scan_early]
  set early [expr {$ring_min - $scan_max + $early_credit}]
  set late  [expr {$ring_max - $scan_min - $late_credit}]
  puts [format "pin_offset: %-8s %-2s ring %6.1f to %6.1f scan %6.1f to %6.1f common credit %5.1f / %5.1f early %6.1f late %6.1f ps" \
    $name $corner $ring_min $ring_max $scan_min $scan_max $early_credit $late_credit $early $late]
  set early_bound [expr {min($early_bound, $early)}]
  set late_bound  [expr {max($late_bound, $late)}]
}
puts [format "OFFSET %s %.1f %.1f" $corner $early_bound $late_bound]

# ---------------------------------------------------------------
# The tile's own frame
# ---------------------------------------------------------------
# The tile's constraints drive its clock ports through a driving cell,
# so in the tile's own timing each pin's clock reaches the tile's first
# buffer later than from an ideal source at the pin. PORT_DRIVE and
# PORT_IDEAL hold the arrivals at those first loads with the driving cell
# and without it, from sessions of the tile (port_drive.tcl). The budget's
# window is moved by the difference, so that the top's offset is held to
# what the tile's own timing assumed.
proc port_loads {variable corner} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "FAIL check-pin-offset $corner: no $variable file of the tile"
    exit 1
  }
  set file [open $::env($variable)]
  set text [read $file]
  close $file
  if {![regexp "(?n)^LOADS $corner ring (\[-0-9.\]+) (\[-0-9.\]+) scan (\[-0-9.\]+) (\[-0-9.\]+)\$" $text -> \
        ring_min ring_max scan_min scan_max]} {
    puts "FAIL check-pin-offset $corner: no first-load arrivals for $corner in $::env($variable)"
    exit 1
  }
  return [list $ring_min $ring_max $scan_min $scan_max]
}
lassign [port_loads PORT_DRIVE $corner] driven_ring_min driven_ring_max driven_scan_min driven_scan_max
lassign [port_loads PORT_IDEAL $corner] ideal_ring_min ideal_ring_max ideal_scan_min ideal_scan_max
set ring_drive_min [expr {$driven_ring_min - $ideal_ring_min}]
set ring_drive_max [expr {$driven_ring_max - $ideal_ring_max}]
set scan_drive_min [expr {$driven_scan_min - $ideal_scan_min}]
set scan_drive_max [expr {$driven_scan_max - $ideal_scan_max}]
set frame_early [expr {$ring_drive_min - $scan_drive_max}]
set frame_late  [expr {$ring_drive_max - $scan_drive_min}]
puts [format "pin_offset: tile frame %s, driving cell at ring_clk %.1f to %.1f ps, at scan_clk %.1f to %.1f ps" \
  $corner $ring_drive_min $ring_drive_max $scan_drive_min $scan_drive_max]

# ---------------------------------------------------------------
# Budget of the tile's capture constraints
# ---------------------------------------------------------------
# With BUDGET_SDC, the measured offset must lie inside the window that
# the tile's capture constraints give this corner.
if {[info exists ::env(BUDGET_SDC)]} {
  set file [open $::env(BUDGET_SDC)]
  set text [read $file]
  close $file
  if {![regexp {set ring_pin_offset \{([^\}]*(\{[^\}]*\}[^\}]*)*)\}} $text -> table]
      || ![regexp "(?n)^\\s*$corner\\s+\\{\\s*(\[-0-9.\]+)\\s+(\[-0-9.\]+)\\s*\\}" $table -> budget_early budget_late]} {
    puts "FAIL check-pin-offset $corner: no budget for $corner in $::env(BUDGET_SDC)"
    exit 1
  }
  set budget_early [expr {$budget_early + $frame_early}]
  set budget_late  [expr {$budget_late + $frame_late}]
  puts [format "FIGURE pin_offset_early_ps_%s %.1f" $corner $early_bound]
  puts [format "FIGURE pin_offset_late_ps_%s %.1f" $corner $late_bound]
  if {$budget_early <= $early_bound && $budget_late >= $late_bound} {
    puts [format "PASS check-pin-offset %s: %.1f to %.1f ps inside the budget of %.1f to %.1f ps in the tile's frame" \
      $corner $early_bound $late_bound $budget_early $budget_late]
  } else {
    puts [format "FAIL check-pin-offset %s: %.1f to %.1f ps, outside the budget of %.1f to %.1f ps in the tile's frame" \
      $corner $early_bound $late_bound $budget_early $budget_late]
  }
}
