# ---------------------------------------------------------------
# ring_stop_test_clocks.sdc  Stop tile clocks in shift and capture
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------
# The ring clock mux sits at the top's clock root, so in test mode the
# tile's ring_clk pin carries scan_clk through the top's ring tree, and
# the ring domain runs on it. The cluster clock muxes take scan_clk from
# its own pin, through the top's scan tree, as scan_clk_cluster. The two
# are one clock at the top, and are timed together here as clocks of a
# fixed phase, with the offset between the pins below.
create_clock -name scan_clk         -period 10000 [get_ports ring_clk]
create_clock -name scan_clk_cluster -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------
# Scan clock: offset of the ring_clk pin
# ---------------------------------------------------------------
# The top's ring clock mux and ring tree bring scan_clk to ring_clk later
# than its scan tree brings it to scan_clk, and the ring and cluster
# domains now share one clock, so that offset is the skew of every path
# between them. The budget is the offset over the eight tiles of the top's
# final layout, early and late, with 5% on the top's own tree after its
# common path, as flow/handoff/pin_offset.tcl measures it, widened past
# what three rebuilt tops gave (run 18), since the top's layout moves by a
# few ps with each new tile. The flow times shift and capture at SS and FF
# alone, so the TT row does not change the tile's layout.
#   corner   early    late (ps)
set ring_pin_offset {
    SS      { 96.0   168.0}
    TT      { 68.0   122.0}
    FF      { 54.0   101.0}
}
set offset_corner [expr {[info exists ::env(SIGNOFF_CORNER)] ? $::env(SIGNOFF_CORNER) : "SS"}]
lassign [dict get $ring_pin_offset $offset_corner] offset_early offset_late

# The ring domain's clock carries the middle of the window as source
# latency, and the half window is added to the uncertainty between the
# two clocks alone. The timer gives a source latency no common path
# credit, so as an early and a late value the whole window would count
# against every path inside the ring domain as well.
set offset_middle [expr {($offset_early + $offset_late) / 2.0}]
set offset_half   [expr {($offset_late - $offset_early) / 2.0}]
set_clock_latency -source $offset_middle [get_clocks scan_clk]
foreach {from to} {scan_clk scan_clk_cluster  scan_clk_cluster scan_clk} {
  set_clock_uncertainty -setup [expr {30 + $offset_half}] -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold  [expr {8 + $offset_half}]  -from [get_clocks $from] -to [get_clocks $to]
}
