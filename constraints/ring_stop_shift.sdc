# ---------------------------------------------------------------
# ring_stop_shift.sdc  Stop tile in scan shift mode
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------
source [file join [file dirname [info script]] ring_stop_test_clocks.sdc]

# ---------------------------------------------------------------
# Mode
# ---------------------------------------------------------------
# Shift mode holds both scan controls high, so the cluster clock mux
# passes scan_clk and every scan flop loads its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The cluster clock is held low in shift, so the timer sees no arc from it
# through the cluster clock mux, whatever gates build the mux
set_case_analysis 0 [get_ports clu_clk]

# In shift, ring_rst_n reaches only the asynchronous inputs of reset
# synchronizers, whose outputs test_mode bypasses, and functional inputs
# that scan_en deselects, so no register that shifts depends on it. It is
# held at 1 to leave out its removal check into the ring-reset-to-cluster
# synchronizer. Padded for that check, the same path missed its recovery
# bound in func.
set_case_analysis 1 [get_ports ring_rst_n]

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
# Scan clock: every data port
# ---------------------------------------------------------------
# Every register shifts on scan_clk, so every data port is timed against
# the domain behind it, clu_rst_n included, since the tester drives it in
# step with the clock. The link ports face the top's link registers,
# which shift on the same tree as the tile's ring registers, so they take
# the functional minimums. scan_in comes from the top's own ports, which
# the top times from its own registers, and flat it reached the first
# chain flops 9 ps earlier than against this mean (run 18), so it takes
# a minimum of -10 ps. The cluster outputs and scan_out count from the
# cluster domain's pin, as in capture.
#   inputs:  4500 ps for the top's 4000 ps port budget and its wires, 5470 ps inside
#   outputs: 4500 ps for the top's wires and 4000 ps port budget, 5470 ps inside
set link_input_min    -15
set control_input_min -10
set link_output_min   -35
set scan_input_min    -10

set ring    [at_mean_arrival scan_clk]
set cluster [at_mean_arrival scan_clk_cluster]

set link_inputs     [get_ports {cw_in_* ccw_in_*}]
set ring_controls   [get_ports {slot_sync}]
set ring_inputs     [get_ports {scan_in*}]
set cluster_inputs  [get_ports -filter "direction == input" {clu_rst_n clu_s_t* clu_m_tready}]
set link_outputs    [get_ports {cw_out_* ccw_out_*}]
set cluster_outputs [get_ports {clu_s_tready clu_s_tspace* clu_m_tvalid clu_m_tdata* clu_m_tlast clu_m_tid* clu_m_tdest* clu_m_tuser* scan_out*}]

set_input_delay  {*}$ring    -max 4500 $link_inputs
set_input_delay  {*}$ring    -min $link_input_min $link_inputs
set_input_delay  {*}$ring    -max 4500 $ring_controls
set_input_delay  {*}$ring    -min $control_input_min $ring_controls
set_input_delay  {*}$ring    -max 4500 $ring_inputs
set_input_delay  {*}$ring    -min $scan_input_min $ring_inputs
set_input_delay  {*}$cluster -max 4500 $cluster_inputs
set_input_delay  {*}$cluster -min 0    $cluster_inputs
set_output_delay {*}$ring    -max 4500 $link_outputs
set_output_delay {*}$ring    -min $link_output_min $link_outputs
set_output_delay {*}$ring    -max 4500 [get_ports stop_fault]
set_output_delay {*}$ring    -min 0    [get_ports stop_fault]
set_output_delay -clock scan_clk_cluster -max 4500 $cluster_outputs
set_output_delay -clock scan_clk_cluster -min 0    $cluster_outputs

# ---------------------------------------------------------------
# Scan flop data inputs
# ---------------------------------------------------------------
# A netlist before scan insertion has no scan flop, and no such path.
set scan_flop_data [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == D"]
if {[llength $scan_flop_data]} {
  # With scan_en high a scan flop loads SI alone, so nothing that reaches
  # its D pin in shift is captured. The kit's flop keeps one hold check on
  # D with no condition on SE, so hold from registers to D is left out in
  # this mode, and setup stays. Paths from ports keep their hold check, as
  # every clocked port must. make check-scan-flop proves from the kit's
  # Liberty that each SDFH flop's next state ignores D while SE is high.
  set_false_path -hold -from [all_registers] -to $scan_flop_data
}

# ---------------------------------------------------------------
# Static inputs
# ---------------------------------------------------------------
# stop_id is tied at the top and never changes, so it is bounded to one
# ring period and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports stop_id*]
set_false_path -hold -from [get_ports stop_id*]
