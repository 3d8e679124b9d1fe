# ---------------------------------------------------------------
# pin_offset.tcl  Tile clock pin offset in capture mode
# ---------------------------------------------------------------

source flow/chobe_ring/settings.tcl
set corner $::env(CORNER)
set derate 0.05

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $tile_dir/views/ring_stop.lef
foreach lib [dict get [list SS $slow_libs TT $typical_libs FF $fast_libs] $corner] { read_liberty $lib }
read_liberty $tile_dir/views/ring_stop_$corner.lib
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_timing_derate

# ---------------------------------------------------------------
# Clock path of one pin
# ---------------------------------------------------------------
# The path is walked back from the pin through the driver of each net,
# and at each cell through its latest input, up to the clock port. Each
# step keeps the rising arrival, since registers take the rising edge.
proc clock_trail {pin} {
  set trail {}
  set current [get_pins $pin]
  while {1} {
    set net [get_nets -quiet -of_objects $current]
    if {$net eq ""} { error "pin_offset: [get_full_name $current] has no net" }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} { break }
    set trail [linsert $trail 0 [list [get_full_name $driver] [get_property $driver arrival_max_rise]]]
    set latest ""
    set latest_arrival -1e9
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      set arrival [get_property $input arrival_max_rise]
      if {[string is double -strict $arrival] && $arrival > $latest_arrival} {
        set latest $input
        set latest_arrival $arrival
      }
    }
    if {$latest eq ""} { error "pin_offset: no clock arrival at [get_full_name $driver]" }
    set current $latest
  }
  if {[llength $trail] == 0} { error "pin_offset: no clock path to $pin" }
  return $trail
}

# ---------------------------------------------------------------
# Offset of ring_clk against scan_clk, tile by tile
# ---------------------------------------------------------------
# Past the last cell that both paths share, each branch takes the 5%
# early and late derates, as the timer would apply them.
set early_bound  1e9
set late_bound  -1e9
foreach tile [lsort [get_cells -filter "ref_name == ring_stop" *]] {
  set name [get_full_name $tile]
  set ring [clock_trail $name/ring_clk]
  set scan [clock_trail $name/scan_clk]
  set common 0.0
  foreach a $ring b $scan {
    if {[lindex $a 0] ne [lindex $b 0]} break
    set common [lindex $a 1]
  }
  set ring_branch [expr {[lindex $ring end 1] - $common}]
  set scan_branch [expr {[lindex $scan end 1] - $common}]
  set early [expr {(1 - $derate) * $ring_branch - (1 + $derate) * $scan_branch}]
  set late  [expr {(1 + $derate) * $ring_branch - (1 - $derate) * $scan_branch}]
  puts [format "pin_offset: %-8s %-2s ring %6.1f scan %6.1f common %6.1f nominal %6.1f early %6.1f late %6.1f ps" \
    $name $corner [lindex $ring end 1] [lindex $scan end 1] $common [expr {$ring_branch - $scan_branch}] $early $late]
  set early_bound [expr {min($early_bound, $early)}]
  set late_bound  [expr {max($late_bound, $late)}]
}
puts [format "OFFSET %s %.1f %.1f" $corner $early_bound $late_bound]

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
  puts [format "FIGURE pin_offset_early_ps_%s %.1f" $corner $early_bound]
  puts [format "FIGURE pin_offset_late_ps_%s %.1f" $corner $late_bound]
  if {$budget_early <= $early_bound && $budget_late >= $late_bound} {
    puts [format "PASS check-pin-offset %s: %.1f to %.1f ps inside the budget of %.1f to %.1f ps" \
      $corner $early_bound $late_bound $budget_early $budget_late]
  } else {
    puts [format "FAIL check-pin-offset %s: %.1f to %.1f ps, outside the budget of %.1f to %.1f ps" \
      $corner $early_bound $late_bound $budget_early $budget_late]
  }
}
