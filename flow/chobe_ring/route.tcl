# ---------------------------------------------------------------
# route.tcl  Ring top global and detailed routing, fill
# ---------------------------------------------------------------

source flow/chobe_ring/settings.tcl
source flow/modes.tcl
source flow/summary.tcl
source flow/chobe_ring/scan_bound.tcl
set_thread_count $threads
set build $::env(BUILD_DIR)
set start [clock seconds]

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_liberty -corner slow $tile_slow_lib
read_liberty -corner fast $tile_fast_lib
read_db $build/5_cts.odb
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use

set ::clock_tree_built 1
estimate_parasitics -placement
read_modes $::env(SDC_FILE) $::env(SHIFT_SDC_FILE) [concat $slow_libs $tile_slow_lib] [concat $fast_libs $tile_fast_lib] $clock_slew

# ---------------------------------------------------------------
# Global route
# ---------------------------------------------------------------
# Without -allow_congestion the router stops on any overflow, so a
# route that returns has none.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

# Tiles hold their own wires on M1 to M6, and the top's extraction does
# not see them, so the top crosses a tile on M7 alone. Each tile is
# covered by routing obstructions on the lower layers while the top is
# routed, short of the pins' reach on the layer of the pins along each edge.
# They are taken out again before the database is written.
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

global_route -guide_file $build/6_route.guide -congestion_report_file $build/6_congestion.rpt

estimate_parasitics -global_routing

# The modes are read again on the global routes. A port budget counts
# from a register near the mean clock arrival, which moves with the
# parasitics, so a budget read on the placement is stale here.
read_modes $::env(SDC_FILE) $::env(SHIFT_SDC_FILE) [concat $slow_libs $tile_slow_lib] [concat $fast_libs $tile_fast_lib] $clock_slew
bound_scan_inputs $tile_slow_lib
report_worst_slack -max
report_worst_slack -min

repair_design
repair_timing -setup

global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes {shift_slow shift_fast} -format full_clock_expanded -digits 1
set global_figures [concat [timing_figures] internal_setup_ps [internal_slack slow max] internal_hold_ps [internal_slack fast min] overflow 0 [cell_figures]]
write_summary $build/6_groute.summary [concat $global_figures run_time_s [expr {[clock seconds] - $start}]]
write_db $build/6_groute.odb

# Detailed routing goes on only from a route whose setup is nearly met.
# Cluster and scan port budgets count from the clock source (cts.tcl),
# so the gate reads the paths between registers and tile pins alone.
set setup_slack [internal_slack slow max]
if {$setup_slack < $route_slack_floor} {
  error "route: setup slack of $setup_slack ps at global route is under $route_slack_floor ps"
}

# ---------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------
detailed_route \
  -output_drc $build/6_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -verbose 1
set violations [drt::detailed_route_num_drvs]

foreach cover $tile_covers { odb::dbObstruction_destroy $cover }

# The kit's technology LEF has no antenna rules and no diode cell, so
# the check can only confirm that nothing is found.
set antennas [check_antennas]

# ---------------------------------------------------------------
# Fill
# ---------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement

write_db $build/6_route.odb

extract_parasitics -ext_model_file $rcx_rules
write_spef $build/6_route.spef
read_spef $build/6_route.spef
write_summary $build/6_route.summary [concat \
  [timing_figures] internal_setup_ps [internal_slack slow max] internal_hold_ps [internal_slack fast min] \
  overflow 0 drc $violations antennas $antennas [cell_figures] \
  run_time_s [expr {[clock seconds] - $start}]]
