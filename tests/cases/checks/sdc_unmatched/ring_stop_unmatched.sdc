# ---------------------------------------------------------------
# ring_stop_unmatched.sdc  Ring reset port named ring_reset_n
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------
create_clock -name ring_clk -period 943 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------
# Ring clock: links, sync and reset
# ---------------------------------------------------------------
set link_inputs   [get_ports {cw_in_* ccw_in_*}]
set ring_controls [get_ports {slot_sync ring_reset_n}]

set_input_delay -clock ring_clk -max 500 $link_inputs
set_input_delay -clock ring_clk -min 0   $link_inputs
set_input_delay -clock ring_clk -max 400 $ring_controls
set_input_delay -clock ring_clk -min 0   $ring_controls
