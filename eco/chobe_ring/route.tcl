# ---------------------------------------------------------------
# route.tcl  Routing of the nets that a top ECO touched
# ---------------------------------------------------------------

# The tiles are covered on their own layers while the top is routed, as
# in the first route, and routed wires are kept. Returns the router's
# violation count.
proc route_touched_nets {prefix} {
  global tile_master tile_pin_reach tile_route_layers side_pin_layer edge_pin_layer
  global min_routing_layer max_routing_layer route_adjustment
  set tech  [ord::get_db_tech]
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $tile_pin_reach]
  set tile_covers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} { continue }
    set box [$inst getBBox]
    foreach layer $tile_route_layers {
      set side [expr {$layer eq $side_pin_layer ? $reach : 0}]
      set edge [expr {$layer eq $edge_pin_layer ? $reach : 0}]
      lappend tile_covers [odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {[$box xMin] + $side}] [expr {[$box yMin] + $edge}] [expr {[$box xMax] - $side}] [expr {[$box yMax] - $edge}]]

      # The corners, where no pin lies, stay closed on both pin layers.
      if {$side == 0 && $edge == 0} { continue }
      foreach x [list [$box xMin] [expr {[$box xMax] - $reach}]] {
        foreach y [list [$box yMin] [expr {[$box yMax] - $reach}]] {
          lappend tile_covers [odb::dbObstruction_create $block [$tech findLayer $layer] \
            $x $y [expr {$x + $reach}] [expr {$y + $reach}]]
        }
      }
    }
  }

  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
  global_route -guide_file $prefix.guide
  detailed_route \
    -output_drc ${prefix}_drc.rpt \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -verbose 1
  set violations [drt::detailed_route_num_drvs]
  foreach cover $tile_covers { odb::dbObstruction_destroy $cover }
  return $violations
}
