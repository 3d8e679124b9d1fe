# ---------------------------------------------------------------
# chobe_ring_capture.sdc  Ring top in scan capture mode
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------
# Mode
# ---------------------------------------------------------------
# Capture holds test_mode high and scan_en low, so every clock mux passes
# scan_clk and every scan flop loads its functional D input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The ring and cluster clocks are held low in capture, so the timer sees
# no arc from them through the clock muxes, whatever gates build them
set_case_analysis 0 [get_ports {ring_clk c*_clk}]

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
# The tester drives every input and strobes every output against
# scan_clk, the resets included. In test mode the reset synchronizers
# pass their input straight through, so the resets reach the registers
# as data and as asynchronous pins alike, and are timed for setup, hold,
# recovery and removal. Every port gets 40% of the period, as in shift.
set scan [at_mean_arrival scan_clk]

set scan_inputs  [get_ports -filter "direction == input" {scan_in* host_s_t* host_m_t* c*_s_t* c*_m_t* ring_rst_n c*_rst_n}]
set scan_outputs [all_outputs]

set_input_delay  {*}$scan -max 4000 $scan_inputs
set_input_delay  {*}$scan -min 0    $scan_inputs
set_output_delay {*}$scan -max 4000 $scan_outputs
set_output_delay {*}$scan -min 0    $scan_outputs
