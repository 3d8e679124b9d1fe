# ---------------------------------------------------------------
# ring_stop_capture.sdc  Stop tile in scan capture mode
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------
source [file join [file dirname [info script]] ring_stop_test_clocks.sdc]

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
# timed against the ring domain, the later of the two. The link and ring
# control ports face the top's link and fan-out registers on the same
# tree as in func, so they take the functional minimums, and scan_in
# takes the shift minimum.
#   inputs:  4500 ps for the top's 4000 ps port budget and its wires, 5470 ps inside
set link_input_min    -15
set control_input_min -10
set link_output_min   -35
set scan_input_min    -10

set ring    [at_mean_arrival scan_clk]
set cluster [at_mean_arrival scan_clk_cluster]

set link_inputs    [get_ports {cw_in_* ccw_in_*}]
set ring_controls  [get_ports {slot_sync ring_rst_n}]
set ring_inputs    [get_ports {scan_in*}]
set cluster_inputs [get_ports -filter "direction == input" {clu_rst_n clu_s_t* clu_m_tready}]

set_input_delay {*}$ring    -max 4500 $link_inputs
set_input_delay {*}$ring    -min $link_input_min $link_inputs
set_input_delay {*}$ring    -max 4500 $ring_controls
set_input_delay {*}$ring    -min $control_input_min $ring_controls
set_input_delay {*}$ring    -max 4500 $ring_inputs
set_input_delay {*}$ring    -min $scan_input_min $ring_inputs
set_input_delay {*}$cluster -max 4500 $cluster_inputs
set_input_delay {*}$cluster -min 0    $cluster_inputs

# ---------------------------------------------------------------
# Scan clock: outputs
# ---------------------------------------------------------------
# The ring outputs count from the ring domain's mean, as in func, and the
# cluster outputs from the clock pin of their domain. The cluster port
# registers and the last flop of each cluster-domain chain sit on short
# branches ahead of the cluster domain's mean, and against it their hold
# would take more delay than their functional setup or the scan_out bound
# can give. scan_out is timed against the cluster domain's pin, the
# earlier of the two.
#   outputs: 4500 ps for the top's wires and 4000 ps port budget, 5470 ps inside
set link_outputs    [get_ports {cw_out_* ccw_out_*}]
set cluster_outputs [get_ports {clu_s_tready clu_s_tspace* clu_m_tvalid clu_m_tdata* clu_m_tlast clu_m_tid* clu_m_tdest* clu_m_tuser* scan_out*}]

set_output_delay {*}$ring -max 4500 $link_outputs
set_output_delay {*}$ring -min $link_output_min $link_outputs
set_output_delay {*}$ring -max 4500 [get_ports stop_fault]
set_output_delay {*}$ring -min 0    [get_ports stop_fault]
set_output_delay -clock scan_clk_cluster -max 4500 $cluster_outputs
set_output_delay -clock scan_clk_cluster -min 0    $cluster_outputs

# ---------------------------------------------------------------
# Static inputs
# ---------------------------------------------------------------
# stop_id is tied at the top and never changes, so it is bounded to one
# ring period and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports stop_id*]
set_false_path -hold -from [get_ports stop_id*]
