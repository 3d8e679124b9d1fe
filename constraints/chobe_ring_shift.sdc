# ---------------------------------------------------------------
# chobe_ring_shift.sdc  Ring top in scan shift mode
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
# Shift mode holds both scan controls high, so every clock mux passes
# scan_clk and every scan flop loads its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The ring and cluster clocks are held low in shift, so the timer sees no
# arc from them through the clock muxes, whatever gates build them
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
# Every register shifts on scan_clk, so every data port is timed against
# it at 40% of the period, resets included, since the tester drives them
# in step with the clock.
set scan [at_mean_arrival scan_clk]

set scan_inputs  [get_ports -filter "direction == input" {scan_in* host_s_t* host_m_t* c*_s_t* c*_m_t* ring_rst_n c*_rst_n}]
set scan_outputs [all_outputs]

set_input_delay  {*}$scan -max 4000 $scan_inputs
set_input_delay  {*}$scan -min 0    $scan_inputs
set_output_delay {*}$scan -max 4000 $scan_outputs
set_output_delay {*}$scan -min 0    $scan_outputs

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
