# ---------------------------------------------------------------
# floorplan.tcl  Ring top die, tile rows, pins and scan flops
# ---------------------------------------------------------------

source flow/chobe_ring/settings.tcl
source flow/scan.tcl
source flow/pins.tcl
set_thread_count $threads
set build $::env(BUILD_DIR)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $build/synth.v
link_design $design
read_sdc $::env(SDC_FILE)

set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------
# Die from the tile abstract
# ---------------------------------------------------------------
# Two rows of four tiles with plain channels between them, a column at
# each end where the ring closes, and the centre channel between rows.
set tile        [$db findMaster $tile_master]
set tile_width  [ord::dbu_to_microns [$tile getWidth]]
set tile_height [ord::dbu_to_microns [$tile getHeight]]

proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

set channel     [snap $channel_width $site_width]
set column      [snap $column_width $site_width]
set tile_step   [snap [expr {$tile_width + $channel}] $site_width]
set core_width  [expr {2 * $column + 3 * $tile_step + [snap $tile_width $site_width]}]
set row_step    [snap $tile_height $row_height]
set centre      [snap $centre_height $row_height]
set core_height [expr {2 * $row_step + $centre}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: tile %.3f x %.3f um, channel %.3f um, die %.3f x %.3f um" \
  $tile_width $tile_height [expr {$tile_step - $tile_width}] $die_width $die_height]

if {$tile_step - $tile_width > $channel_limit} {
  error "floorplan: channel of [expr {$tile_step - $tile_width}] um is over $channel_limit um"
}

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $track_script

# ---------------------------------------------------------------
# Tiles
# ---------------------------------------------------------------
# North row flipped about x (MX), south row about y (MY): cluster pins
# face the die edge, north pins and keep-outs face the centre channel.
set north_y [expr {$core_margin + $row_step + $centre}]
set south_y [expr {$core_margin + $row_step - [snap $tile_height $row_height]}]
foreach row [list $north_row $south_row] y [list $north_y $south_y] {
  set position 0
  foreach name $row {
    set x [expr {$core_margin + $column + $position * $tile_step}]
    place_macro -macro_name $name -location [list $x $y] -orientation [dict get $tile_orientations $name]
    incr position
  }
}
cut_rows -endcap_master $tap_master -halo_width_x $tile_halo -halo_width_y $tile_halo

# ---------------------------------------------------------------
# Keep-outs above the tiles
# ---------------------------------------------------------------
set keepout [ord::microns_to_dbu $tile_keepout_size]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} { continue }
  set box [$inst getBBox]
  switch [$inst getOrient] {
    MX { set corner [list [expr {[$box xMax] - $keepout}] [$box yMin]] }
    MY { set corner [list [$box xMin] [expr {[$box yMax] - $keepout}]] }
    default { error "floorplan: [$inst getName] is [$inst getOrient]" }
  }
  lassign $corner x y
  foreach layer_name $tile_keepout_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] $x $y [expr {$x + $keepout}] [expr {$y + $keepout}]
  }
}

# ---------------------------------------------------------------
# Pins
# ---------------------------------------------------------------
# Each cluster port sits on the die edge straight across from the tile
# pin that it feeds.
set edge_layer [[ord::get_db_tech] findLayer $edge_pin_layer]
set edge_width [ord::dbu_to_microns [$edge_layer getWidth]]
set cluster_pins 0
foreach name [concat $north_row $south_row] {
  set inst [$block findInst $name]
  set k [string range $name end end]
  set on_north [expr {$name in $north_row}]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![string match clu_* $pin_name]} { continue }
    set port "c${k}_[string range $pin_name 4 end]"
    if {[$block findBTerm $port] eq "NULL"} {
      error "floorplan: no port $port for $name/$pin_name"
    }
    set x [ord::dbu_to_microns [[$iterm getBBox] xCenter]]
    set y [expr {$on_north ? $die_height - $pin_length / 2 : $pin_length / 2}]
    place_pin -pin_name $port -layer $edge_pin_layer -location [list $x $y] \
      -pin_size [list $edge_width $pin_length] -force_to_die_boundary
    incr cluster_pins
  }
}

set west [concat \
  [bus_bits ring_clk] [bus_bits ring_rst_n] [bus_bits stop_fault*] \
  [bus_bits host_s_tvalid] [bus_bits host_s_tready] [bus_bits host_s_tdest*] [bus_bits host_s_tdata*] \
  [bus_bits host_m_tvalid] [bus_bits host_m_tready] [bus_bits host_m_tid*] [bus_bits host_m_tdata*]]
set east [concat \
  [bus_bits scan_clk] [bus_bits scan_en] [bus_bits test_mode] \
  [interleave [bus_bits scan_in*] [bus_bits scan_out*]]]

set centre_low  [expr {$core_margin + $row_step + $pin_edge_gap}]
set centre_high [expr {$core_margin + $row_step + $centre - $pin_edge_gap}]
place_edge_pins $west west $side_pin_layer $centre_low $centre_high
place_edge_pins $east east $side_pin_layer $centre_low $centre_high

set placed [expr {$cluster_pins + [llength $west] + [llength $east]}]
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
