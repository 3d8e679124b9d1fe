# ---------------------------------------------------------------
# timing_case_capture.sdc  Scan clock of the case in capture
# ---------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports ring_clk]

set_input_delay  -clock scan_clk 0 [get_ports d]
set_output_delay -clock scan_clk 0 [get_ports {q q_hold}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
