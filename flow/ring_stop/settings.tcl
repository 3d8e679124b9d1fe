# ---------------------------------------------------------------
# settings.tcl  Stop tile layout settings by flow stage
# ---------------------------------------------------------------

set design             ring_stop
set threads            8

# ---------------------------------------------------------------
# Kit
# ---------------------------------------------------------------
set platform_dir       $::env(PLATFORM_DIR)
set tech_lef           $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs          [glob $platform_dir/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef]
set slow_libs          [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_SS_nldm_2*.lib*]

# The fast corner has a second SIMPLE library (250407) with the same
# cells, so the other corners take the dates of the slow one.
set fast_libs          [string map {_SS_ _FF_} $slow_libs]
set typical_libs       [string map {_SS_ _TT_} $slow_libs]
set rc_script          $platform_dir/setRC.tcl
set track_script       $platform_dir/openRoad/make_tracks.tcl
set site               asap7sc7p5t
set row_height         0.270
set site_width         0.054
set tap_master         TAPCELL_ASAP7_75t_R

# ---------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------
set core_utilization   0.57
set utilization_band   0.03
set aspect_ratio       1.30
set aspect_band        0.05
set core_margin        1.08
set keepout_size       10.0
set keepout_layers     {M1 M2 M3 M4 M5 M6}
set keepout_rail_gap   0.036

# Each cell must lie within 30 um of a tap, so taps 50 um apart in a
# row leave 5 um in hand.
set tap_distance       50.0

# ---------------------------------------------------------------
# Pins
# ---------------------------------------------------------------
set side_pin_layer     M4
set edge_pin_layer     M5
set pin_length         0.240
set pin_edge_gap       1.0
set pin_sides {
  west   {cw_in_* ccw_out_*}
  east   {cw_out_* ccw_in_*}
  south  {clu_*}
  north  {ring_clk ring_rst_n slot_sync stop_id* stop_fault scan_* test_mode}
}
set straight_pairs     {cw_in_ cw_out_  ccw_out_ ccw_in_}

# ---------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------
set rail_width         0.018
set strap_layers       {M5 M6}
set strap_width        {M5 0.120  M6 0.288}
set strap_spacing      {M5 0.072  M6 0.096}
set strap_pitch        {M5 5.400  M6 5.400}
set strap_offset       {M5 0.300  M6 0.513}
set supply_pin_layer   M6

# The north-east quarter carries the densest datapath under the corner
# that has no bump at the top, so it gets a second set of straps
# between the regular ones.
set dense_region       {0.5 0.5 1.0 1.0}
set dense_shift        {M5 2.688  M6 2.688}

# ---------------------------------------------------------------
# Routing
# ---------------------------------------------------------------
set min_routing_layer  M2
set max_routing_layer  M6
set min_clock_layer    M4

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------
set scan_chain_count   16
set scan_chain_limit   1000
set scan_domains       {ring ring_clk  cluster clu_clk}
set scan_flop_map      {DFFHQNx1 SDFHx1  DFFHQNx2 SDFHx2  DFFHQNx3 SDFHx3}
set sync_modules       {sync_* reset_sync*}
set sync_instances     {*_sync.* *_sync/*}

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------
set place_density      0.75
set place_pad          1
set max_fanout         32
set enable_buffer      BUFx4_ASAP7_75t_R
set dont_use           {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Register groups held in a share of the core (x1 y1 x2 y2 as fractions
# of its width and height). Left free, the placer pulls the lane input
# and output registers towards the middle, so the pass-through bends.
# The placer keeps other cells out of these shares, and wider guidance
# (staging, queues) cost 30 to 60 ps at placement, so only the edge
# registers are held.
#
# The cluster port registers sit in strips along the south edge beneath
# their pins, so that their gates drive short local trees and the input
# and output wires stay short against the pin-timed budgets.
set placement_regions {
  west_lanes     {0.00 0.00 0.05 0.86}  {u_cw_lane.slot_* u_ccw_lane.out_*}
  east_lanes     {0.95 0.00 1.00 0.86}  {u_ccw_lane.slot_* u_cw_lane.out_*}
  cluster_input  {0.05 0.00 0.49 0.06}  {u_cluster_input.g_entry* u_cluster_input.s_t*}
  cluster_output {0.51 0.00 0.95 0.05}  {u_cluster_output.g_data* u_cluster_output.m_t* u_cluster_output.u_sideband_gate*}
}

# ---------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------
# Clock pins may see 60 ps at the typical corner. The flow holds clock
# paths to that slew at the slow corner, which leaves the typical one
# about a fifth in hand.
set clock_buffers      {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer  BUFx16f_ASAP7_75t_R
set clock_slew         60
set clock_wire_layer   M5
set port_buffer        BUFx2_ASAP7_75t_R
set scan_clock_buffer  BUFx4_ASAP7_75t_R

# Cluster inputs count from the clu_clk pin with a min delay of 0, so
# each needs about 230 ps of hold padding at the fast corner. The kit's
# delay cells give it in a few cells where buffers take many more, so
# they are freed for hold repair alone.
#
# Hold is repaired once, on the extracted routes, in all three modes,
# with the kit's two slowest delay cells alone: a buffer gives about half
# their delay for the same area, the smaller delay cells took two or
# three cells for each slow one, and the slowest alone cost setup on
# shared nets (run 18). Every hold check is brought to 11 ps and each
# functional one at FF then to 17.5 ps, where setup allows: sign-off read
# the tile's functional hold at FF 1 ps under this timer in run 18, and
# leaves 10 and 15 ps.
set hold_margin        11
set func_hold_margin   17.5
set cts_hold_margin    -60
set hold_setup_margin  20
set hold_cells         {HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_barred        {BUF* INV* HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}

# Delay chains after the cluster stream port buffers, at the tree stage.
# The slowest delay cell gives about 45 ps at FF on such a net, and the
# chain stops 20 ps short of the least need behind its port.
set padded_ports       {clu_s_t* clu_m_tready}
set port_pad_cell      HB4xp67_ASAP7_75t_R
set port_pad_step      45
set port_pad_reserve   20
set port_pad_limit     8

# Setup repair may size the scan flops that drive the cluster stream
# outputs, which have the least slack in hand. Scan flops stay barred
# everywhere else, so that no repair adds one.
set resizable_flops    {SDFHx2_ASAP7_75t_R SDFHx3_ASAP7_75t_R SDFHx4_ASAP7_75t_R}

# ---------------------------------------------------------------
# Route, fill and abstract
# ---------------------------------------------------------------
set route_adjustment   0.25

# Detailed routing starts only from a global route within this much of
# meeting setup between registers. Port paths are left to sign-off,
# since the cluster outputs count from the clu_clk pin.
set route_slack_floor  -20

# Each flavour's gaps take fill of its own implant.
set fill_cells         {FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*}
set rcx_rules          $platform_dir/rcx_patterns.rules
# Inside this margin the abstract keeps the tile's own shapes, each as
# it is, and further in each layer is one obstruction. With every routed
# shape kept (663,000 of them) the sign-off router check spent over an
# hour on a tenth of the top. Merged shapes left slivers of other nets'
# metal at pin ends, which broke M4's end-of-line keep-out at the top.
set abstract_bloat     0
set abstract_edge      1.0

# M5's end-of-line keep-out reaches 0.031 um past a wire's end.
set pin_clearance      0.05

# ---------------------------------------------------------------
# ECO
# ---------------------------------------------------------------
# After the hold repair, setup is repaired to 45 ps around the padding,
# and the smallest delay cell (about 25 ps at SS) tops up each hold check
# while every path through it keeps 19 ps of setup. Where it would take
# a path under that, a two-fold buffer (about 8 ps at FF) is tried
# instead. A cluster input that the delay cell topped up kept 14.8 ps of
# setup once its wires were routed, which the top read as 19.0 ps (run
# 22), so the floor keeps 2 ps for the routing. On the routed tile the
# top-up keeps 17 ps. A delay cell there costs a payload input 29 to 32 ps
# of setup for 11 ps of hold, more hold than the last few ps need, so on
# the payload inputs' own paths, which reach an entry register alone, the
# cell only has to leave positive setup, and the faster flavours below
# then give setup back where the hold has room. A cell is not tried where
# 28 ps would take the path under its floor. Sign-off read the tile's own setup 5 to 6 ps
# better than this timer in runs 14 and 16. Paths from ports get a wider hold margin in shift
# and capture, because sign-off's sessions there take another reference
# register for the port budgets, which read one link input 8 ps worse
# (run 16). Slew is repaired last with 10% in hand, since sign-off's
# extraction reads long nets a little slower.
set eco_slew_margin    10
set eco_delay_cells    {HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set eco_setup_floor    19
set eco_late_floor     17
set eco_payload_floor  0
set eco_delay_cost     28

# The top reads a cluster input's setup 3 to 4 ps better than this timer
# (14.8 against 19.0 ps, and 17.1 against 20.3 ps in run 22), and keeps
# 20 ps as its goal, so every cluster input ends with at least 18 ps here.
set eco_port_setup     18
set eco_setup_margin   45
set eco_port_margin    20
set eco_rounds         12

# ---------------------------------------------------------------
# Picture
# ---------------------------------------------------------------
set image_resolution   0.2
set route_resolution     0.25
