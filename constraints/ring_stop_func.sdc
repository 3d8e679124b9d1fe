# ---------------------------------------------------------------
# ring_stop_func.sdc  Stop tile in functional mode
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------
create_clock -name ring_clk -period 943  [get_ports ring_clk]
create_clock -name clu_clk  -period 1000 [get_ports clu_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------
# Mode
# ---------------------------------------------------------------
# Functional mode holds both scan controls low, so the cluster clock mux
# passes clu_clk and every scan flop loads its D input
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan clock is held low in functional mode, so the timer sees no arc
# from it through the cluster clock mux, whatever gates build the mux
set_case_analysis 0 [get_ports scan_clk]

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
# Ring clock: links on the west and east edges
# ---------------------------------------------------------------
# Every hop is output register, top link register, input register, one
# cycle each, and the tile keeps half of each cycle after uncertainty.
#   link inputs:  500 ps for the link register and top wire, 413 ps inside
#   link outputs: 500 ps for the top wire and link register, 413 ps inside
#
# The minimums face the top's link and fan-out registers. They were
# measured flat on the top's layout at FF, each against the tile's own
# frame: from the mean clock arrival at the tile's ring registers, early
# for an input and late for an output, less the spread between early and
# late arrival at the tile's ring_clk pin. The top moves by several ps
# with each new tile, so each budget keeps about 5 ps in hand under the
# least of three rebuilt tops (run 18): the earliest link input came
# 10.0 ps before that mean, the earliest control input 4.6 ps before it,
# and the top's link registers wanted each link output 26.1 ps after it
# and stop_fault 16 ps before it.
set link_input_min    -15
set control_input_min -10
set link_output_min   -35
set fault_output_min    0

set ring [at_mean_arrival ring_clk]

set link_inputs  [get_ports {cw_in_* ccw_in_*}]
set link_outputs [get_ports {cw_out_* ccw_out_*}]

set_input_delay  {*}$ring -max 500 $link_inputs
set_input_delay  {*}$ring -min $link_input_min $link_inputs
set_output_delay {*}$ring -max 500 $link_outputs
set_output_delay {*}$ring -min $link_output_min $link_outputs

# ---------------------------------------------------------------
# Ring clock: sync, reset and status on the north edge
# ---------------------------------------------------------------
# The reset and sync fan-out registers sit in the centre channel beside
# the north pins, but stop_fault runs to a die-edge port.
#   slot_sync, ring_rst_n: 400 ps for the fan-out register and wire, 513 ps inside
#   stop_fault:            600 ps for the top wire and the 380 ps port budget, 313 ps inside
set ring_controls [get_ports {slot_sync ring_rst_n}]

set_input_delay  {*}$ring -max 400 $ring_controls
set_input_delay  {*}$ring -min $control_input_min $ring_controls
set_output_delay {*}$ring -max 600 [get_ports stop_fault]
set_output_delay {*}$ring -min $fault_output_min [get_ports stop_fault]

# ---------------------------------------------------------------
# Cluster clock: streams on the south edge
# ---------------------------------------------------------------
# The top passes the streams straight from its die-edge ports and has no
# register on the cluster clock, so it times them from its clock port.
# These budgets therefore count from the tile's clu_clk pin and not from
# the registers. The tile pads its own input hold, and its clock-to-output
# includes its insertion delay.
#   inputs:  470 ps for the 450 ps port budget and top wire, 500 ps inside
#   outputs: 470 ps for the top wire and the 450 ps port budget, 500 ps inside
set cluster_inputs  [get_ports {clu_s_tvalid clu_s_tdata* clu_s_tlast clu_s_tdest* clu_s_tuser* clu_m_tready}]
set cluster_outputs [get_ports {clu_s_tready clu_s_tspace* clu_m_tvalid clu_m_tdata* clu_m_tlast clu_m_tid* clu_m_tdest* clu_m_tuser*}]

set_input_delay  -clock clu_clk -max 470 $cluster_inputs
set_input_delay  -clock clu_clk -min 0   $cluster_inputs
set_output_delay -clock clu_clk -max 470 $cluster_outputs
set_output_delay -clock clu_clk -min 0   $cluster_outputs

# ---------------------------------------------------------------
# Asynchronous and static ports
# ---------------------------------------------------------------
# clu_rst_n is asynchronous and enters only reset synchronizers, so it is
# bounded to one ring period and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports clu_rst_n]
set_false_path -hold -from [get_ports clu_rst_n]

# stop_id is tied at the top and never changes, so it is bounded to one
# ring period and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports stop_id*]
set_false_path -hold -from [get_ports stop_id*]

# Functional mode holds scan_en at 0, so scan_in reaches only deselected
# scan inputs and scan_out only follows a functional register. Neither
# carries data in this mode, so each is bounded and has no hold check.
# The top bounds both to one ring period from its own pins. scan_in gets
# 500 ps here, since the top's wire from the east edge to the farthest
# tile takes up to about 350 ps. scan_out gets 300 ps, because there the
# tile's timing view counts the tile's clock insertion (up to about
# 430 ps at SS) into the arc, and the wire to the die edge adds up to
# about 200 ps.
set_max_delay 500 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 300 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# ---------------------------------------------------------------
# Crossings between ring_clk and clu_clk
# ---------------------------------------------------------------
# The two clocks are asynchronous. Every path between them is a Gray-coded
# pointer, the TDEST fault request or its acknowledge, a register view or a
# reset into a synchronizer, or queue data that a synchronized pointer
# qualifies, so it is bounded to one ring period and has no hold check. The
# fault request is held until its acknowledge returns, so the bound only
# sets its latency.
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clu_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clu_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clu_clk]
set_false_path -hold -from [get_clocks clu_clk] -to [get_clocks ring_clk]
