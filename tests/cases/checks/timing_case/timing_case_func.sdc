# ---------------------------------------------------------------
# timing_case_func.sdc  Ring clock of the timing and skew case
# ---------------------------------------------------------------

create_clock -name ring_clk -period 943 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_case_analysis 0 [get_ports {test_mode scan_clk}]

set_input_delay  -clock ring_clk 0 [get_ports d]
set_output_delay -clock ring_clk 0 [get_ports {q q_hold}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
