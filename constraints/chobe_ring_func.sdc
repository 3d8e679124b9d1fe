# ---------------------------------------------------------------
# chobe_ring_func.sdc  Ring top in functional mode
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------
set clusters {0 1 2 3 4 5 6 7}

create_clock -name ring_clk -period 943 [get_ports ring_clk]
foreach k $clusters {
    create_clock -name c${k}_clk -period 1000 [get_ports c${k}_clk]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------
# Mode
# ---------------------------------------------------------------
# Functional mode holds both scan controls low, so every clock mux passes
# its functional clock and every scan flop loads its D input
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan clock is held low in functional mode, so the timer sees no arc
# from it through the clock muxes, whatever gates build them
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
# Ring clock: host gateway and status
# ---------------------------------------------------------------
set ring [at_mean_arrival ring_clk]

set host_inputs  [get_ports -filter "direction == input"  {host_s_t* host_m_t*}]
set host_outputs [get_ports -filter "direction == output" {host_s_t* host_m_t* stop_fault*}]

set_input_delay  {*}$ring -max 380 $host_inputs
set_input_delay  {*}$ring -min 0   $host_inputs
set_output_delay {*}$ring -max 380 $host_outputs
set_output_delay {*}$ring -min 0   $host_outputs

# ---------------------------------------------------------------
# Cluster clocks: streams of each cluster
# ---------------------------------------------------------------
foreach k $clusters {
    set cluster [at_mean_arrival c${k}_clk]

    set stream_inputs  [get_ports -filter "direction == input"  "c${k}_s_t* c${k}_m_t*"]
    set stream_outputs [get_ports -filter "direction == output" "c${k}_s_t* c${k}_m_t*"]

    set_input_delay  {*}$cluster -max 450 $stream_inputs
    set_input_delay  {*}$cluster -min 0   $stream_inputs
    set_output_delay {*}$cluster -max 450 $stream_outputs
    set_output_delay {*}$cluster -min 0   $stream_outputs
}

# ---------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------
# ring_rst_n and the cluster resets are asynchronous and enter only reset
# synchronizers, so each is bounded to one ring period and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports {ring_rst_n c*_rst_n}]
set_false_path -hold -from [get_ports {ring_rst_n c*_rst_n}]

# ---------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------
# Functional mode holds scan_en at 0, so scan_in reaches only deselected
# scan inputs and scan_out only follows a functional register. Neither
# carries data in this mode, so each is bounded to one ring period and
# has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 943 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# ---------------------------------------------------------------
# Crossings between ring_clk and the cluster clocks
# ---------------------------------------------------------------
# These paths lie inside the tiles, so they exist only where the tiles are
# read as netlists, as in flat timing.
foreach k $clusters {
    if {![llength [all_registers -clock c${k}_clk]]} continue

    # Each cluster clock is asynchronous to ring_clk. Every path between them
    # is a Gray-coded pointer, the TDEST fault request or its acknowledge, a
    # register view or a reset into a synchronizer, or queue data that a
    # synchronized pointer qualifies, so it is bounded to one ring period and
    # has no hold check.
    set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks c${k}_clk]
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks c${k}_clk]

    # A tile's timing view has no arc from clu_clk to a ring_clk pin, since
    # its scan outputs are static in func, so the way back exists only where
    # the tiles are netlists.
    set inner [lmap cell [all_registers -clock c${k}_clk] {
        if {[get_property $cell is_macro]} { continue }
        set cell
    }]
    if {![llength $inner]} continue
    set_max_delay 943 -ignore_clock_latency -from [get_clocks c${k}_clk] -to [get_clocks ring_clk]
    set_false_path -hold -from [get_clocks c${k}_clk] -to [get_clocks ring_clk]
}
