# ---------------------------------------------------------------
# floorplan.tcl  Stop tile die, keep-out, pins, taps, scan flops
# ---------------------------------------------------------------

source flow/ring_stop/settings.tcl
source flow/scan.tcl
source flow/pins.tcl
set_thread_count $threads
set build $::env(BUILD_DIR)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $build/synth.v
link_design $design
read_sdc $::env(SDC_FILE)

set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------
# Core size
# ---------------------------------------------------------------
# Flops are counted at their scan twin's size, since they are
# swapped before placement.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName] $scan_flop_map]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set core_area   [expr {$cell_area / $core_utilization}]
set rows        [expr {2 * round(sqrt($core_area / $aspect_ratio) / $row_height / 2.0)}]
set core_height [expr {$rows * $row_height}]
set sites       [expr {round($core_area / $core_height / $site_width)}]
set core_width  [expr {$sites * $site_width}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um (%d rows), die %.3f x %.3f um" \
  $cell_area $core_width $core_height $rows $die_width $die_height]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $track_script

# ---------------------------------------------------------------
# North-east keep-out
# ---------------------------------------------------------------
# Its south and west edges are moved out to the row and site grid, so
# that rows end cleanly against it.
set keepout_x [expr {$core_margin + floor(($die_width - $keepout_size - $core_margin) / $site_width) * $site_width}]
set keepout_y [expr {$core_margin + floor(($die_height - $keepout_size - $core_margin) / $row_height) * $row_height}]
lassign [lmap value [list $keepout_x $keepout_y $die_width $die_height] {ord::microns_to_dbu $value}] kx1 ky1 kx2 ky2
odb::dbBlockage_create $block $kx1 $ky1 $kx2 $ky2

# Routing blockages start a little above the row edge. Flush with it,
# they cut the supply rail on that edge, whose end then breaks M2's
# end-of-line keep-out against the blockage's corner.
set routing_y1 [expr {$ky1 + [ord::microns_to_dbu $keepout_rail_gap]}]
foreach layer_name $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] $kx1 $routing_y1 $kx2 $ky2
}

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $ky1 || [$box xMax] <= $kx1} { continue }
  set name   [$row getName]
  set row_site [$row getSite]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set count  [expr {($kx1 - $x) / [$row_site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $x $y $orient HORIZONTAL $count [$row_site getWidth]
}

# ---------------------------------------------------------------
# Pins
# ---------------------------------------------------------------
# Bit i of each input bundle lies on the same track as bit i of the
# output bundle on the far edge, so the pass-through runs straight.
set west  [interleave [bundle_bits cw_in] [bundle_bits ccw_out]]
set east  [interleave [bundle_bits cw_out] [bundle_bits ccw_in]]
if {[llength $west] != [llength $east]} {
  error "floorplan: west and east bundles differ ([llength $west] and [llength $east] pins)"
}

set south [concat \
  [bus_bits clu_s_tvalid] [bus_bits clu_s_tdata*] [bus_bits clu_s_tlast] [bus_bits clu_s_tdest*] \
  [bus_bits clu_s_tuser*] [bus_bits clu_s_tready] [bus_bits clu_s_tspace*] \
  [bus_bits clu_clk] [bus_bits clu_rst_n] \
  [bus_bits clu_m_tvalid] [bus_bits clu_m_tdata*] [bus_bits clu_m_tlast] [bus_bits clu_m_tid*] \
  [bus_bits clu_m_tdest*] [bus_bits clu_m_tuser*] [bus_bits clu_m_tready]]

set north [concat \
  [bus_bits scan_in*] [bus_bits scan_en] [bus_bits test_mode] [bus_bits scan_clk] \
  [bus_bits ring_clk] [bus_bits ring_rst_n] [bus_bits slot_sync] [bus_bits stop_id*] \
  [bus_bits stop_fault] [bus_bits scan_out*]]

set side_low   [expr {$core_margin + $pin_edge_gap}]
set side_high  [expr {$die_height - $keepout_size - $pin_edge_gap}]
set north_high [expr {$die_width - $keepout_size - $pin_edge_gap}]
set south_high [expr {$die_width - $core_margin - $pin_edge_gap}]
place_edge_pins $west  west  $side_pin_layer $side_low $side_high
place_edge_pins $east  east  $side_pin_layer $side_low $side_high
place_edge_pins $south south $edge_pin_layer $side_low $south_high
place_edge_pins $north north $edge_pin_layer $side_low $north_high

set placed [expr {[llength $west] + [llength $east] + [llength $south] + [llength $north]}]
set ports  [llength [$block getBTerms]]
if {$placed != $ports} {
  error "floorplan: $placed of $ports ports placed"
}

# ---------------------------------------------------------------
# Taps
# ---------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# ---------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------
scan_swap $scan_flop_map scan_en

write_db $build/2_floorplan.odb
