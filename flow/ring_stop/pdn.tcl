# ---------------------------------------------------------------
# pdn.tcl  Stop tile power grid on M1 to M6
# ---------------------------------------------------------------

source flow/ring_stop/settings.tcl
set_thread_count $threads
set build $::env(BUILD_DIR)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $build/2_floorplan.odb

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_width  [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

# ---------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------
# Grid
# ---------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer $strap_layers {
  add_pdn_stripe -grid core -layer $layer \
    -width   [dict get $strap_width $layer] \
    -spacing [dict get $strap_spacing $layer] \
    -pitch   [dict get $strap_pitch $layer] \
    -offset  [dict get $strap_offset $layer]
}

# Dense straps: pdngen runs every strap across the whole core, so the
# extra M5 straps are laid over the east half and the extra M6 straps
# over the north half, and both are cut back to the north-east quarter
# once the grid is built.
lassign $dense_region dense_x1 dense_y1 dense_x2 dense_y2
foreach layer $strap_layers span [list [expr {$dense_x1 * $core_width}] [expr {$dense_y1 * $core_height}]] \
        length [list [expr {($dense_x2 - $dense_x1) * $core_width}] [expr {($dense_y2 - $dense_y1) * $core_height}]] {
  set pitch  [dict get $strap_pitch $layer]
  set offset [expr {ceil(($span - [dict get $strap_offset $layer]) / $pitch) * $pitch + [dict get $strap_offset $layer] + [dict get $dense_shift $layer]}]
  add_pdn_stripe -grid core -layer $layer \
    -width   [dict get $strap_width $layer] \
    -spacing [dict get $strap_spacing $layer] \
    -pitch   $pitch \
    -offset  $offset \
    -number_of_straps [expr {int($length / $pitch)}]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# ---------------------------------------------------------------
# Dense straps cut back to the quarter
# ---------------------------------------------------------------
# A strap is one of the extra set when a strap of its own net lies
# exactly one shift before it. Its part outside the quarter is removed
# with the vias and pads of its own net that land on it there.
set centres [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni $strap_layers} { continue }
      set layer [$box getTechLayer]
      set centre [expr {[$layer getDirection] eq "VERTICAL" ? [$box xCenter] : [$box yCenter]}]
      dict set centres "$net_name [$layer getName] $centre" 1
    }
  }
}

set quarter [list \
  [expr {[$core xMin] + round($dense_x1 * [$core dx])}] [expr {[$core yMin] + round($dense_y1 * [$core dy])}] \
  [expr {[$core xMin] + round($dense_x2 * [$core dx])}] [expr {[$core yMin] + round($dense_y2 * [$core dy])}]]
lassign $quarter qx1 qy1 qx2 qy2
# Layers that a cut strap takes with it, by the bottom layer of a via
# or the layer of a pad
set own_layers {M5 {M2 M3 M4 M5}  M6 {M5}}
set cut_away {}
set trims [dict create]
set trimmed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      set layer [$box getTechLayer]
      set layer_name [$layer getName]
      if {$layer_name ni $strap_layers} { continue }
      set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
      set centre [expr {$vertical ? [$box xCenter] : [$box yCenter]}]
      set before [expr {$centre - [ord::microns_to_dbu [dict get $dense_shift $layer_name]]}]
      if {![dict exists $centres "$net_name $layer_name $before"]} { continue }
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      set margin [ord::microns_to_dbu 0.1]
      if {$vertical} {
        set keep [list $x1 [expr {max($y1, $qy1)}] $x2 [expr {min($y2, $qy2)}]]
        set area [list [expr {$x1 - $margin}] $y1 [expr {$x2 + $margin}] [expr {min($y2, $qy1)}]]
      } else {
        set keep [list [expr {max($x1, $qx1)}] $y1 [expr {min($x2, $qx2)}] $y2]
        set area [list $x1 [expr {$y1 - $margin}] [expr {min($x2, $qx1)}] [expr {$y2 + $margin}]]
      }
      lappend cut_away [list $net_name [dict get $own_layers $layer_name] {*}$area]
      set shape [$box getWireShapeType]
      dict set trims "$layer_name $x1 $y1 $x2 $y2" $keep
      odb::dbSBox_destroy $box
      lassign $keep k1 k2 k3 k4
      if {$k3 > $k1 && $k4 > $k2} {
        odb::dbSBox_create $swire $layer $k1 $k2 $k3 $k4 $shape
      }
      incr trimmed
    }
  }
}

# Under a cut M6 strap lie the rail stacks of the regular M5 straps,
# which must stay, so an M6 strap takes only its own V5 cuts. An M5
# strap takes its whole stack down to the M2 rails with the M3 and M4
# pads, but never the M1 to M2 arrays that run the length of a row.
set removed_vias 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set bottom [[$via getBottomLayer] getName]
      } else {
        set bottom [[$box getTechLayer] getName]
        if {$bottom ni {M3 M4}} { continue }
      }
      foreach area $cut_away {
        lassign $area area_net own x1 y1 x2 y2
        if {$area_net ne $net_name || $bottom ni $own} { continue }
        if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
          odb::dbSBox_destroy $box
          incr removed_vias
          break
        }
      }
    }
  }
}

# Supply pins follow their straps. pdngen gives each net one pin with a
# shape on every strap, so each shape is carried over, trimmed where its
# strap was, and becomes a pin of its own.
set supply_pins 0
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    set shapes {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set key "[$layer getName] $rect"
        if {[dict exists $trims $key]} { set rect [dict get $trims $key] }
        lappend shapes [list $layer {*}$rect]
      }
      odb::dbBPin_destroy $pin
    }
    foreach shape $shapes {
      lassign $shape layer k1 k2 k3 k4
      if {$k3 <= $k1 || $k4 <= $k2} { continue }
      set new_pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $new_pin $layer $k1 $k2 $k3 $k4
      $new_pin setPlacementStatus FIRM
      incr supply_pins
    }
  }
}
puts "pdn: $trimmed dense straps cut back to the north-east quarter with $removed_vias vias and pads, $supply_pins supply pins"

write_db $build/3_pdn.odb
