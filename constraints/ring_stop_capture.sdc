# ---------------------------------------------------------------
# ring_stop_capture.sdc  Stop tile in scan capture mode
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------
# The ring clock mux sits at the top's clock root, so in capture the
# tile's ring_clk pin carries the scan clock as well.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk ring_clk}]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------
# Mode
# ---------------------------------------------------------------
# Capture holds test_mode high and scan_en low, so the cluster clock muxes
# pass scan_clk and every scan flop loads its functional D input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The cluster clock is held low in test mode, so the timer sees no arc
# from it through the cluster clock muxes, whatever gates build them
set_case_analysis 0 [get_ports clu_clk]

# ---------------------------------------------------------------
# Scan clock: offset of the ring_clk pin
# ---------------------------------------------------------------
# The top's ring clock mux and ring tree bring scan_clk to ring_clk later
# than its scan tree brings it to scan_clk, and the ring and cluster
# domains now share one clock, so that offset is the skew of every path
# between them. The budget is the offset over the eight tiles of the top's
# final layout, early and late, with 5% on the top's own tree after its
# common path, as flow/handoff/pin_offset.tcl measures it, widened to the
# next picosecond. The ring_clk port carries it as source latency against
# the scan_clk port.
#   corner   early    late (ps)
set ring_pin_offset {
    SS      {117.0   165.0}
    TT      { 85.0   123.0}
    FF      { 66.0    99.0}
}
set offset_corner [expr {[info exists ::env(SIGNOFF_CORNER)] ? $::env(SIGNOFF_CORNER) : "SS"}]
lassign [dict get $ring_pin_offset $offset_corner] offset_early offset_late
set_clock_latency -source -early $offset_early [get_ports ring_clk]
set_clock_latency -source -late  $offset_late  [get_ports ring_clk]

# ---------------------------------------------------------------
# Drive, load and derates
# ---------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------
# Scan clock: inputs
# ---------------------------------------------------------------
# Every register captures on scan_clk, so every data port is timed against
# it. The tester drives both resets in step with the clock, and in test
# mode the reset synchronizers pass them straight through, so they are
# timed for setup, hold, recovery and removal like any data input.
#   inputs:  4500 ps for the top's 4000 ps port budget and its wires, 5470 ps inside
set scan [at_mean_arrival scan_clk]

set scan_inputs [get_ports -filter "direction == input" {cw_in_* ccw_in_* slot_sync ring_rst_n clu_rst_n clu_s_t* clu_m_tready scan_in*}]

set_input_delay {*}$scan -max 4500 $scan_inputs
set_input_delay {*}$scan -min 0    $scan_inputs

# ---------------------------------------------------------------
# Scan clock: outputs
# ---------------------------------------------------------------
# The outputs count from the scan_clk pin. The cluster port registers and
# the last flop of each cluster-domain chain take scan_clk through the
# cluster clock muxes, some 250 ps ahead of the mean at SS, and against
# the mean their hold would take more delay than their functional setup
# or the scan_out bound can give. The links, which the top's link
# registers capture, are timed again at the top through the tile's view.
#   outputs: 4500 ps for the top's wires and 4000 ps port budget, 5470 ps inside
set_output_delay -clock scan_clk -max 4500 [all_outputs]
set_output_delay -clock scan_clk -min 0    [all_outputs]

# ---------------------------------------------------------------
# Static inputs
# ---------------------------------------------------------------
# stop_id is tied at the top and never changes, so it is bounded to one
# ring period and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports stop_id*]
set_false_path -hold -from [get_ports stop_id*]
