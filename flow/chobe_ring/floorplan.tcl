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
# A strip of rows between each tile row and the die edge holds the
# cluster port buffers.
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
set strip       [snap [expr {$strip_rows * $row_height + $tile_halo}] $row_height]
set core_height [expr {2 * $strip + 2 * $row_step + $centre}]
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
set north_y [expr {$core_margin + $strip + $row_step + $centre}]
set south_y [expr {$core_margin + $strip + $row_step - [snap $tile_height $row_height]}]
foreach row [list $north_row $south_row] y [list $north_y $south_y] {
  set position 0
  foreach name $row {
    set x [expr {$core_margin + $column + $position * $tile_step}]
    set orientation [dict get $tile_orientations $name]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation

    # Snapping the pins onto the tracks moves a tile by up to a few
    # tenths of a micron. A north tile that moved up into its strip is
    # asked for lower, a site width at a time, until it lands below.
    set inst  [$block findInst $name]
    set lower $y
    while {$name in $north_row && [ord::dbu_to_microns [[$inst getBBox] yMin]] > $y + 1e-6} {
      set lower [expr {$lower - $site_width}]
      if {$y - $lower > $row_height} {
        error "floorplan: $name stays above y = $y um"
      }
      $inst setPlacementStatus PLACED
      place_macro -macro_name $name -location [list $x $lower] -orientation $orientation
    }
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

# Each status bit leaves at the die edge beside its tile, in the middle
# of the channel or column west of it. On the west edge with the host
# ports, the bits of the east tiles ran up to 250 ps of wire.
set status_pins 0
foreach name [concat $north_row $south_row] {
  set box [[$block findInst $name] getBBox]
  set k [string range $name end end]
  set west_gap [expr {[lsearch [list [lindex $north_row 0] [lindex $south_row 0]] $name] >= 0 ? $column : $tile_step - $tile_width}]
  set x [expr {[ord::dbu_to_microns [$box xMin]] - $west_gap / 2.0}]
  set y [expr {$name in $north_row ? $die_height - $pin_length / 2 : $pin_length / 2}]
  place_pin -pin_name "stop_fault\[$k\]" -layer $edge_pin_layer -location [list $x $y] \
    -pin_size [list $edge_width $pin_length] -force_to_die_boundary
  incr status_pins
}

set west [concat \
  [bus_bits ring_clk] [bus_bits ring_rst_n] \
  [bus_bits host_s_tvalid] [bus_bits host_s_tready] [bus_bits host_s_tdest*] [bus_bits host_s_tdata*] \
  [bus_bits host_m_tvalid] [bus_bits host_m_tready] [bus_bits host_m_tid*] [bus_bits host_m_tdata*]]
set east [concat \
  [bus_bits scan_clk] [bus_bits scan_en] [bus_bits test_mode] \
  [interleave [bus_bits scan_in*] [bus_bits scan_out*]]]

set centre_low  [expr {$core_margin + $strip + $row_step + $pin_edge_gap}]
set centre_high [expr {$core_margin + $strip + $row_step + $centre - $pin_edge_gap}]
place_edge_pins $west west $side_pin_layer $centre_low $centre_high
place_edge_pins $east east $side_pin_layer $centre_low $centre_high

set placed [expr {$cluster_pins + $status_pins + [llength $west] + [llength $east]}]
set ports  [llength [$block getBTerms]]
if {$placed != $ports} {
  error "floorplan: $placed of $ports ports placed"
}

# ---------------------------------------------------------------
# Taps
# ---------------------------------------------------------------
# Without a halo of its own, tapcell drops every row within 2 um of a
# tile, the strips among them.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $tile_halo -halo_width_y $tile_halo

# ---------------------------------------------------------------
# Cluster port buffers
# ---------------------------------------------------------------
# Every cluster port but the clock gets a buffer of its own in the strip,
# right across from its tile pin. Neighbouring pins alternate between
# the strip rows, so that each buffer can stand under its pin. Buffers
# and their nets are fixed and kept from repair, so that every stream
# path keeps exactly this one short stage, and the tile pads its own
# hold.
set die [$block getDieArea]

# Strip rows of each tile, nearest the tile first: the rows that run
# under its whole width between it and the die edge.
set strip_rows_of [dict create]
foreach name [concat $north_row $south_row] {
  set box [[$block findInst $name] getBBox]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMax]} { continue }
    if {$name in $north_row ? [$row_box yMin] >= [$box yMax] : [$row_box yMax] <= [$box yMin]} {
      lappend rows [list [expr {abs([$row_box yCenter] - ($name in $north_row ? [$box yMax] : [$box yMin]))}] $row]
    }
  }
  if {[llength $rows] < $strip_rows} {
    error "floorplan: the strip of $name has [llength $rows] rows, $strip_rows needed"
  }
  dict set strip_rows_of $name [lmap entry [lrange [lsort -integer -index 0 $rows] 0 [expr {$strip_rows - 1}]] {lindex $entry 1}]
}

# Sites already taken by taps and end caps
set site_step [ord::microns_to_dbu $site_width]
array set taken {}
foreach row [lsort -unique [concat {*}[dict values $strip_rows_of]]] {
  set box [$row getBBox]
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$cell yMin] != [$box yMin] || [[$inst getMaster] isBlock]} { continue }
    for {set x [$cell xMin]} {$x < [$cell xMax]} {incr x $site_step} {
      set taken([$row getName],[expr {($x - [$box xMin]) / $site_step}]) 1
    }
  }
}

proc free_sites {row first count} {
  global taken
  set name [$row getName]
  if {$first < 0 || $first + $count > [$row getSiteCount]} { return 0 }
  for {set site $first} {$site < $first + $count} {incr site} {
    if {[info exists taken($name,$site)]} { return 0 }
  }
  return 1
}

set search_sites  [expr {int($strip_search / $site_width)}]
set buffer_count  0
set worst_offset  0
foreach name [concat $north_row $south_row] {
  set inst [$block findInst $name]
  set k    [string range $name end end]
  set rows [dict get $strip_rows_of $name]
  set pins [lsort -integer -index 0 [lmap iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![string match clu_* $pin_name]} { continue }
    list [[$iterm getBBox] xCenter] "c${k}_[string range $pin_name 4 end]"
  }]]

  set position 0
  foreach pin $pins {
    lassign $pin pin_x port
    set skipped 0
    foreach pattern $unbuffered_ports {
      if {[string match $pattern $port]} { set skipped 1 }
    }
    if {$skipped} { continue }

    set bterm         [$block findBTerm $port]
    set buffer_cell   [dict get $strip_buffers [$bterm getIoType]]
    set buffer_master [$db findMaster $buffer_cell]
    set buffer_sites  [expr {[$buffer_master getWidth] / $site_step}]

    # Nearest free sites to the pin, first in this pin's own row
    set found ""
    set first_row [expr {$position % [llength $rows]}]
    foreach row [concat [lrange $rows $first_row end] [lrange $rows 0 [expr {$first_row - 1}]]] {
      set wanted [expr {round(double($pin_x - [[$row getBBox] xMin] - [$buffer_master getWidth] / 2) / $site_step)}]
      for {set step 0} {$step <= $search_sites && $found eq ""} {incr step} {
        foreach site [list [expr {$wanted + $step}] [expr {$wanted - $step}]] {
          if {$found eq "" && [free_sites $row $site $buffer_sites]} { set found [list $row $site] }
        }
      }
      if {$found ne ""} { break }
    }
    if {$found eq ""} {
      error "floorplan: no free site within $strip_search um of $name pin for $port"
    }
    lassign $found row site
    for {set s $site} {$s < $site + $buffer_sites} {incr s} { set taken([$row getName],$s) 1 }
    incr position

    set x [expr {[[$row getBBox] xMin] + $site * $site_step}]
    set y [[$row getBBox] yMin]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $buffer_cell \
      -buffer_name strip_buffer_ -net_name strip_net_ \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

    # The buffer is the only cell left on the port's net, whichever way
    # the port points.
    set port_net [$bterm getNet]
    set buffer   [[lindex [$port_net getITerms] 0] getInst]
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
    foreach iterm [$buffer getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { [$iterm getNet] setDoNotTouch 1 }
    }

    set offset [expr {abs($x + [$buffer_master getWidth] / 2 - $pin_x)}]
    set worst_offset [expr {max($worst_offset, $offset)}]
    incr buffer_count
  }
}
set south_edge [tcl::mathfunc::min {*}[lmap name $south_row {[[$block findInst $name] getBBox] yMin}]]
set north_edge [tcl::mathfunc::max {*}[lmap name $north_row {[[$block findInst $name] getBBox] yMax}]]
puts [format "floorplan: %d port buffers, strips %.3f um south and %.3f um north, buffers within %.3f um of their pins" \
  $buffer_count [ord::dbu_to_microns [expr {$south_edge - [$die yMin]}]] \
  [ord::dbu_to_microns [expr {[$die yMax] - $north_edge}]] [ord::dbu_to_microns $worst_offset]]

# ---------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------
scan_swap $scan_flop_map scan_en

write_db $build/2_floorplan.odb
