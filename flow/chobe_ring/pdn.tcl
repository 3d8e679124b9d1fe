# ---------------------------------------------------------------
# pdn.tcl  Ring top supply mesh, tile via stacks and bumps
# ---------------------------------------------------------------

source flow/chobe_ring/settings.tcl
set_thread_count $threads
set build $::env(BUILD_DIR)

read_db $build/2_floorplan.odb

set block [ord::get_db_block]
set die   [$block getDieArea]

# ---------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------
# The core grid's M5 and M6 straps stop short of every tile, where the
# tile's own grid lies. pdngen cuts straps at routing blockages, so each
# tile gets blockages on those layers while the grid is built, which are
# taken out again after it. Above and below a tile they reach past the
# outer rail of the rows there, which ends a row halo from the tile, so
# that this rail gets its vias too.
set tech   [ord::get_db_tech]
set halo   [ord::microns_to_dbu $tile_halo]
set halo_y [ord::microns_to_dbu $tile_strap_halo_y]
set strap_covers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} { continue }
  set box [$inst getBBox]
  foreach layer_name $tile_strap_layers {
    lappend strap_covers [odb::dbObstruction_create $block [$tech findLayer $layer_name] \
      [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo_y}]]
  }
}

# pdngen can end an M7 strap beside a keep-out, closer to it than the
# layer's spacing. The keep-outs are widened on M7 while the grid is
# built, so that every strap end stays clear of them.
set gap [ord::microns_to_dbu $keepout_strap_gap]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ni $tile_keepout_layers} { continue }
  lappend strap_covers [odb::dbObstruction_create $block [$box getTechLayer] \
    [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]]
}

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
  add_pdn_stripe -grid core -layer $layer \
    -width   [dict get $strap_width $layer] \
    -spacing [dict get $strap_spacing $layer] \
    -pitch   [dict get $strap_pitch $layer] \
    -offset  [dict get $strap_offset $layer]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [dict get $cut_pitch M6]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [dict get $cut_pitch M8]

# ---------------------------------------------------------------
# Tiles
# ---------------------------------------------------------------
# The mesh's M7 straps cross each tile's M6 supply pins and drop onto
# them, so the tile is fed from M9 down a via stack.
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE \
  -halo [list $tile_halo $tile_strap_halo_y $tile_halo $tile_strap_halo_y]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch [dict get $cut_pitch M6]

pdngen
foreach cover $strap_covers { odb::dbObstruction_destroy $cover }

# ---------------------------------------------------------------
# Bumps
# ---------------------------------------------------------------
# One site a grid cell, VDD where the cell's column and row add up to
# an even number. The cell that holds a tile's keep-out loses its bump.
set keepout_centres {}
set keepout [ord::microns_to_dbu $tile_keepout_size]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ni $tile_keepout_layers} { continue }
  lappend keepout_centres [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}

set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $bump_layer} { continue }
      dict lappend straps $net_name [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
}

set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set columns [expr {int($die_width / $bump_pitch)}]
set rows    [expr {int($die_height / $bump_pitch)}]
set file [open $build/bumps.tsv w]
puts $file "site\tnet\tlayer\tx\ty"
set sites 0
set removed 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {($column + 0.5) * $bump_pitch}]
    set y [expr {($row + 0.5) * $bump_pitch}]
    set over_keepout 0
    foreach centre $keepout_centres {
      lassign $centre kx ky
      if {int($kx / $bump_pitch) == $column && int($ky / $bump_pitch) == $row} { set over_keepout 1 }
    }
    if {$over_keepout} {
      incr removed
      continue
    }
    set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set points 0
    foreach strap [dict get $straps $net_name] {
      lassign $strap x1 x2 y1 y2
      set centre [expr {($x1 + $x2) / 2}]
      if {abs($centre - $x) <= $bump_pad / 2 && $y1 <= $y && $y <= $y2} {
        puts $file [format "%d_%d\t%s\t%s\t%.3f\t%.3f" $column $row $net_name $bump_layer $centre $y]
        incr points
      }
    }
    if {$points == 0} {
      error "pdn: bump $column,$row ($net_name) has no $bump_layer strap under its pad"
    }
    incr sites
  }
}
close $file
puts "pdn: $sites bump sites written, $removed removed over keep-outs"

write_db $build/3_pdn.odb
