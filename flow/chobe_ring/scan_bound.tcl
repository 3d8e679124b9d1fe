# ---------------------------------------------------------------
# scan_bound.tcl  Flow bound on the top's scan inputs
# ---------------------------------------------------------------

# The tiles' views fold each scan flop's clock insertion into the setup
# arc of its scan_in pin, and the SDC's bound, which ignores clock
# latency, then hands that insertion to the top's wires. Flat, the top
# had 460 ps where the tile leaves it 443. Repair in the flow therefore
# works to one ring period less the longest clock-tree path of the
# tile's slow view. Sign-off keeps the SDC's bound, and the flat check
# times the whole path.
proc longest_tree_path {view} {
  set channel [open $view]
  set text [read $channel]
  close $channel
  set longest 0.0
  set at 0
  while {[set at [string first "timing_type : max_clock_tree_path" $text $at]] >= 0} {
    if {![regexp -start $at {cell_rise[^\}]*values\("([0-9.]+)[^\}]*\}\s*cell_fall[^\}]*values\("([0-9.]+)} $text -> rise fall]} {
      error "scan_bound: no max_clock_tree_path values in $view"
    }
    set longest [expr {max($longest, $rise, $fall)}]
    incr at
  }
  if {$longest == 0.0} { error "scan_bound: no max_clock_tree_path in $view" }
  return $longest
}

proc bound_scan_inputs {view} {
  set_mode func
  set bound [expr {[get_property [get_clocks ring_clk] period] - [longest_tree_path $view]}]
  set_max_delay $bound -ignore_clock_latency -from [get_ports scan_in*]
  puts [format "scan_bound: scan_in bounded to %.1f ps in the flow" $bound]
}
