# ---------------------------------------------------------------
# ring_stop_capture.sdc  Stop tile in scan capture mode
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------
# The ring clock mux sits at the top's clock root, so in capture the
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
# next picosecond. The ring domain's clock carries it as source latency
# against the cluster domain's.
#   corner   early    late (ps)
set ring_pin_offset {
    SS      {117.0   165.0}
    TT      { 85.0   123.0}
    FF      { 66.0    99.0}
}
set offset_corner [expr {[info exists ::env(SIGNOFF_CORNER)] ? $::env(SIGNOFF_CORNER) : "SS"}]
lassign [dict get $ring_pin_offset $offset_corner] offset_early offset_late
set_clock_latency -source -early $offset_early [get_clocks scan_clk]
set_clock_latency -source -late  $offset_late  [get_clocks scan_clk]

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
# the domain behind it, as in func. The tester drives both resets in step
# with the clock, and in test mode the reset synchronizers pass them
# straight through, so they are timed for setup, hold, recovery and
# removal like any data input. scan_in feeds chains of both domains and is
# timed against the ring domain, the later of the two.
#   inputs:  4500 ps for the top's 4000 ps port budget and its wires, 5470 ps inside
set ring    [at_mean_arrival scan_clk]
set cluster [at_mean_arrival scan_clk_cluster]

set ring_inputs    [get_ports {cw_in_* ccw_in_* slot_sync ring_rst_n scan_in*}]
set cluster_inputs [get_ports -filter "direction == input" {clu_rst_n clu_s_t* clu_m_tready}]

set_input_delay {*}$ring    -max 4500 $ring_inputs
set_input_delay {*}$ring    -min 0    $ring_inputs
set_input_delay {*}$cluster -max 4500 $cluster_inputs
set_input_delay {*}$cluster -min 0    $cluster_inputs

# ---------------------------------------------------------------
# Scan clock: outputs
# ---------------------------------------------------------------
# The outputs count from the clock pin of their domain. The cluster port
# registers and the last flop of each cluster-domain chain sit on short
# branches ahead of the cluster domain's mean, and against it their hold
# would take more delay than their functional setup or the scan_out bound
# can give. scan_out is timed against the cluster domain's pin, the
# earlier of the two.
#   outputs: 4500 ps for the top's wires and 4000 ps port budget, 5470 ps inside
set ring_outputs    [get_ports {cw_out_* ccw_out_* stop_fault}]
set cluster_outputs [get_ports {clu_s_tready clu_s_tspace* clu_m_tvalid clu_m_tdata* clu_m_tlast clu_m_tid* clu_m_tdest* clu_m_tuser* scan_out*}]

set_output_delay -clock scan_clk         -max 4500 $ring_outputs
set_output_delay -clock scan_clk         -min 0    $ring_outputs
set_output_delay -clock scan_clk_cluster -max 4500 $cluster_outputs
set_output_delay -clock scan_clk_cluster -min 0    $cluster_outputs

# ---------------------------------------------------------------
# Static inputs
# ---------------------------------------------------------------
# stop_id is tied at the top and never changes, so it is bounded to one
# ring period and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports stop_id*]
set_false_path -hold -from [get_ports stop_id*]
