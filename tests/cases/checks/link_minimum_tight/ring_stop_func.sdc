# ---------------------------------------------------------------
# ring_stop_func.sdc  Link minimums tighter than the top gives
# ---------------------------------------------------------------

set link_input_min    60
set control_input_min  0
set link_output_min  -30
set fault_output_min   0
