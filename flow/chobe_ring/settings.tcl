# ---------------------------------------------------------------
# settings.tcl  Ring top layout settings by flow stage
# ---------------------------------------------------------------

set design             chobe_ring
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
set tap_distance       50.0

# ---------------------------------------------------------------
# Tile views
# ---------------------------------------------------------------
set tile_dir           $::env(TILE_DIR)
set tile_slow_lib      $tile_dir/views/ring_stop_SS.lib
set tile_fast_lib      $tile_dir/views/ring_stop_FF.lib

# ---------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------
set tile_master        ring_stop
set north_row          {u_stop0 u_stop1 u_stop2 u_stop3}
set south_row          {u_stop7 u_stop6 u_stop5 u_stop4}
set tile_orientations  {u_stop0 MX u_stop1 MX u_stop2 MX u_stop3 MX u_stop4 MY u_stop5 MY u_stop6 MY u_stop7 MY}
set core_margin        1.08
set channel_width      10.0
set channel_limit      12.0
set column_width       24.0
set centre_height      36.0
set tile_halo          0.54

# Each strip is a block of rows beside its tile row, for the cluster
# port buffers. Two rows would hold them, one right across from each pin
# (0.34 to 0.38 um apart), but row cutting keeps no block beside a tile
# under four rows, so the strip has four.
set strip_rows         4
set strip_search       3.0

# An input buffer drives only its short wire and the tile pin. An output
# buffer drives the 5 fF board load, where BUFx6f is about 5 ps faster
# than BUFx3 for 0.6 fF more on the tile's pin.
set strip_buffers      {INPUT BUFx3_ASAP7_75t_L  OUTPUT BUFx6f_ASAP7_75t_L}

set tile_strap_layers  {M5 M6}
set tile_strap_halo_y  0.27

# The tile's own keep-out (north-east corner of its frame) gets the
# layer above the tile's routing blocked as well.
set tile_keepout_size  10.0
set tile_keepout_layers {M7}

# ---------------------------------------------------------------
# Pins
# ---------------------------------------------------------------
set side_pin_layer     M4
set edge_pin_layer     M5
set pin_length         0.240
set pin_edge_gap       1.0
set unbuffered_ports   {ring_clk scan_clk c*_clk test_mode scan_en}
set pin_sides {
  west   {host_* ring_clk ring_rst_n}
  east   {scan_* test_mode}
  north  {c0_* c1_* c2_* c3_* {stop_fault\[[0-3]\]}}
  south  {c4_* c5_* c6_* c7_* {stop_fault\[[4-7]\]}}
}

# ---------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------
set rail_width         0.018
set strap_width        {M5 0.120  M6 0.288  M7 0.544  M8 1.600  M9 1.600}
set strap_spacing      {M5 0.072  M6 0.096  M7 0.544  M8 1.600  M9 1.600}
set strap_pitch        {M5 5.400  M6 5.400  M7 10.80  M8 12.00  M9 12.00}
set strap_offset       {M5 0.300  M6 0.513  M7 2.000  M8 3.000  M9 3.000}

set keepout_strap_gap  1.0

# The deck's via spacing above M6 is wider than pdngen's default arrays.
set cut_pitch          {M6 0.078  M8 0.114}

# Bumps on a 48 um grid over the whole die, VDD and VSS alternating.
# Feed points are taken on every strap of the bump's net under its pad.
set bump_pitch         48.0
set bump_pad           16.0
set bump_layer         M9

# ---------------------------------------------------------------
# Routing
# ---------------------------------------------------------------
set min_routing_layer  M2
set max_routing_layer  M7
set min_clock_layer    M4
set max_supply_layer   M9

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------
set scan_chain_count   4
set scan_chain_base    128
set scan_chain_limit   1000
set scan_domains       {ring ring_clk}
set scan_flop_map      {DFFHQNx1 SDFHx1  DFFHQNx2 SDFHx2  DFFHQNx3 SDFHx3}
set sync_modules       {sync_* reset_sync*}
set sync_instances     {*_sync.* *_sync/*}

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------
set place_density      0.60
set place_pad          1
set max_fanout         32
set enable_buffer      BUFx4_ASAP7_75t_R
set dont_use           {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ---------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------
# Clock pins may see 60 ps at the typical corner, and the flow holds
# clock paths to that slew at the slow corner. The ring clock tree is
# balanced to the tiles' own insertion delay from their Liberty views.
set clock_buffers      {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer  BUFx16f_ASAP7_75t_R
set clock_slew         60
set clock_wire_layer   M5
set port_buffer        BUFx2_ASAP7_75t_R

# Scan clock trims. In test mode a tile's ring_clk pin must trail its
# scan_clk pin by an offset inside the budget of the tile's constraints
# (96 to 168 ps at SS, 54 to 101 ps at FF). The tile's own driving cells
# on its two clock pins move that budget (check-pin-offset) to a middle of
# 142.4 ps at SS, 101.5 ps at TT and 82.2 ps at FF. Each window's middle,
# as the capture mode's derates give it on the hand-off's extraction, is
# aimed at SS and FF. Aimed at those middles, the check found the eight
# windows' extremes 3.1 ps late at SS and 1.6 ps early at FF, after the
# ECO's routes (run 24, attempt a), so the aims below take those out, and
# TT follows them. Each tile has a trim buffer of its own ahead of its
# scan_clk pin from the tree stage on, so that the routed stage sizes it
# on its own routes. Trims and the mux's scan leaf take their size from a
# finer ladder than the tree's, since the tree's steps left the windows
# 8 ps apart at every corner (run 20). The mux's leaf is given back the
# wire to its driver that run 19's tree had.
set scan_window_middle {capture_slow 139.4 capture_fast 83.8}
set scan_offset_buffer BUFx4_ASAP7_75t_R
set scan_trim_buffers  {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R
                        BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set scan_ring_wire     60

# The leaves and feeders of the tiles' ring_clk pins take their size from
# a finer ladder than the tree's, whose steps left the tiles' latest
# registers 6 ps apart at SS (run 20).
set ring_leaf_buffers  {BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R
                        BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# Sizes that the routed stage may give the top's own clock gates, whose
# registers it brings in step with the top's ungated registers.
set top_gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R}

# Hold is repaired once, on the extracted routes, in all three modes, to
# 11 ps with the kit's two slowest delay cells alone, as in the tile, and
# each functional check at FF is then topped up to 16 ps.
set hold_margin        11
set func_hold_margin   16
set hold_setup_margin  20
set hold_cells         {HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_barred        {BUF* INV* HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}

# ---------------------------------------------------------------
# Route and fill
# ---------------------------------------------------------------
set route_adjustment   0.25

# Detailed routing starts only from a global route within this much of
# meeting setup between registers and tile pins. The tile's extracted
# setup came out about 20 ps better than its global route estimate.
set route_slack_floor  -40
set tile_route_layers  {M2 M3 M4 M5 M6}

# The top reaches into a tile only on the layer of the pins along each
# edge, and only as far as the pins reach. A wider band let the router
# drop V4 vias on the pins' inner ends, beside the tile's own vias there,
# which broke V4 spacing in the top's sign-off.
set tile_pin_reach     0.30

# Each flavour's gaps take fill of its own implant.
set fill_cells         {FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*}
set rcx_rules          $platform_dir/rcx_patterns.rules

# ---------------------------------------------------------------
# ECO
# ---------------------------------------------------------------
# Slew repair on the routed top keeps this share (%) below the limits,
# since sign-off's extraction reads long nets a little slower. After the
# hold repair, setup is repaired to 30 ps around the padding, and the
# smallest delay cell tops up each hold check while every path through
# it keeps 22 ps of setup. Paths from ports in shift and capture get a
# wider margin, because their reference register can move between
# sessions.
set eco_slew_margin    10
set eco_delay_cell     HB1xp67_ASAP7_75t_R
set eco_setup_floor    22
set eco_setup_margin   30
set eco_port_margin    20
set eco_rounds         8

# ---------------------------------------------------------------
# Picture
# ---------------------------------------------------------------
set image_resolution   0.25
set route_resolution     0.6
