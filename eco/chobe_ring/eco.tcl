# ---------------------------------------------------------------
# eco.tcl  Ring top capture ECO on release 1.0
# ---------------------------------------------------------------

source flow/chobe_ring/settings.tcl
source flow/modes.tcl
source flow/summary.tcl
source flow/eco.tcl
source eco/settings.tcl
source eco/modes.tcl
source eco/placement.tcl
source eco/chobe_ring/route.tcl
set_thread_count $threads
set build $::env(BUILD_DIR)
set start [clock seconds]

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_liberty -corner slow $tile_slow_lib
read_liberty -corner fast $tile_fast_lib
read_db $build/7_scan_offset.odb
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use

set libs_slow [concat $slow_libs $tile_slow_lib]
set libs_fast [concat $fast_libs $tile_fast_lib]

# ---------------------------------------------------------------
# Extracted timing in three modes, on the changed tile's views
# ---------------------------------------------------------------
proc read_all_modes {} {
  global libs_slow libs_fast clock_slew
  read_modes $::env(SDC_FILE) $::env(SHIFT_SDC_FILE) $libs_slow $libs_fast $clock_slew
  read_capture $::env(CAPTURE_SDC_FILE) $libs_slow $libs_fast $clock_slew
}

extract_parasitics -ext_model_file $rcx_rules
write_spef $build/7_eco_before.spef
set ::clock_tree_built 1
read_all_modes
read_spef $build/7_eco_before.spef
read_all_modes
puts "eco: before [join [timing_figures] { }] capture_hold_ws_ps [ps [capture_hold]]"

# ---------------------------------------------------------------
# Hold
# ---------------------------------------------------------------
remove_fillers
set masters [instance_masters]
set held    [lock_placed_cells]

set added [pad_hold {slow fast shift_slow shift_fast capture_slow capture_fast} 0 \
  $eco_delay_cell $eco_setup_reserve $eco_rounds]
puts "eco: $added delay cells"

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
set violations [route_touched_nets $build/7_eco]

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
write_summary $build/7_eco.summary [concat \
  [timing_figures] capture_hold_ws_ps [ps [capture_hold]] \
  internal_setup_ps [internal_slack slow max] internal_hold_ps [internal_slack fast min] \
  drc $violations [cell_figures] \
  run_time_s [expr {[clock seconds] - $start}]]
