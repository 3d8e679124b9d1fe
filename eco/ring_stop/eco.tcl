# ---------------------------------------------------------------
# eco.tcl  Stop tile capture and hold ECO on release 1.0
# ---------------------------------------------------------------

source flow/ring_stop/settings.tcl
source flow/modes.tcl
source flow/summary.tcl
source flow/eco.tcl
source eco/settings.tcl
source eco/modes.tcl
source eco/placement.tcl
set_thread_count $threads
set build $::env(BUILD_DIR)
set start [clock seconds]

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $::env(START_DB)
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use

# ---------------------------------------------------------------
# Extracted timing in three modes
# ---------------------------------------------------------------
proc read_all_modes {} {
  global slow_libs fast_libs clock_slew
  read_modes $::env(SDC_FILE) $::env(SHIFT_SDC_FILE) $slow_libs $fast_libs $clock_slew
  read_capture $::env(CAPTURE_SDC_FILE) $slow_libs $fast_libs $clock_slew
}

extract_parasitics -ext_model_file $rcx_rules
write_spef $build/7_eco_before.spef
set ::clock_tree_built 1
read_all_modes
read_spef $build/7_eco_before.spef
read_all_modes
puts "eco: before [join [timing_figures] { }] capture_hold_ws_ps [ps [capture_hold]]"
report_checks -path_delay min -scenes {capture_slow capture_fast} -group_path_count 5 -format end

# ---------------------------------------------------------------
# Hold delay cells
# ---------------------------------------------------------------
# Only delay cells are added, and no cell of the clock trees changes, so
# the tile's clock pins keep the loads that the top's offset was set on.
remove_fillers
set masters [instance_masters]
set held    [lock_placed_cells]

set other_scenes {slow shift_slow shift_fast capture_slow capture_fast}

# The nets on the output pins are held, so that each output keeps its
# port buffer as driver. A delay cell there drives the top's long wire to
# the link register with a slew over the limit (run 16).
set output_nets [get_nets -of_objects [get_ports -filter "direction == output" *]]
set_dont_touch $output_nets

unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_slow_hold_margin -setup_margin $eco_repair_setup_margin
set_dont_use $hold_cells

set added [pad_hold fast $eco_fast_hold_margin $eco_top_up_cell $eco_tile_setup_reserve $eco_rounds]
incr added [pad_hold $other_scenes $eco_slow_hold_margin $eco_top_up_cell $eco_tile_setup_reserve $eco_rounds]
puts "eco: $added delay cells beyond the hold repair"
unset_dont_touch $output_nets

legalize_new_cells $masters
release_cells $held
set touched [touched_nets $masters]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $touched] nets routed again"

# ---------------------------------------------------------------
# Routing
# ---------------------------------------------------------------
# Routed wires are kept, and only the nets without wires are routed.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -guide_file $build/7_eco.guide
detailed_route \
  -output_drc $build/7_eco_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -verbose 1
set violations [drt::detailed_route_num_drvs]

filler_placement $fill_cells
global_connect
check_placement

write_db $build/7_eco.odb

# ---------------------------------------------------------------
# Figures
# ---------------------------------------------------------------
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/7_eco.spef
read_spef $build/7_eco.spef
read_all_modes
report_checks -path_delay min -scenes {fast shift_fast capture_fast} -group_path_count 5 -format end
report_checks -path_delay min -scenes {capture_slow capture_fast} -format full_clock_expanded -digits 1
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1
write_summary $build/7_eco.summary [concat \
  [timing_figures] capture_hold_ws_ps [ps [capture_hold]] \
  fast_hold_ws_ps [ps [expr {min([sta::worst_slack_scene [sta::find_scene fast] min], [sta::worst_slack_scene [sta::find_scene shift_fast] min], [sta::worst_slack_scene [sta::find_scene capture_fast] min])}]] \
  drc $violations [cell_figures] \
  run_time_s [expr {[clock seconds] - $start}]]
