# ---------------------------------------------------------------
# route.tcl  Stop tile global and detailed routing, fill
# ---------------------------------------------------------------

source flow/ring_stop/settings.tcl
source flow/modes.tcl
source flow/summary.tcl
set_thread_count $threads
set build $::env(BUILD_DIR)
set start [clock seconds]

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build/5_cts.odb
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use

set ::clock_tree_built 1
estimate_parasitics -placement
read_modes $::env(SDC_FILE) $::env(SHIFT_SDC_FILE) $slow_libs $fast_libs $clock_slew

# ---------------------------------------------------------------
# Global route
# ---------------------------------------------------------------
# Without -allow_congestion the router stops on any overflow, so a
# route that returns has none.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -guide_file $build/6_route.guide -congestion_report_file $build/6_congestion.rpt

estimate_parasitics -global_routing

# The modes are read again on the global routes. A shift port budget
# counts from a register near the mean clock arrival, which moves with
# the parasitics, and the ring and cluster trees differ by about 140 ps
# at the slow corner, so a budget read on the placement is stale here.
read_modes $::env(SDC_FILE) $::env(SHIFT_SDC_FILE) $slow_libs $fast_libs $clock_slew
report_worst_slack -max
report_worst_slack -min

repair_design
unset_dont_use $resizable_flops
repair_timing -setup
set_dont_use $resizable_flops
# Hold is left to the routed repair. The global routes' parasitics read
# the padded cluster inputs up to 50 ps short of hold at FF where the
# routed tile has it, and each padding cell there costs three times its
# delay in setup at SS.

global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes {shift_slow shift_fast} -format full_clock_expanded -digits 1
set global_figures [concat [timing_figures] overflow 0 [cell_figures]]
write_summary $build/6_groute.summary [concat $global_figures run_time_s [expr {[clock seconds] - $start}]]
write_db $build/6_groute.odb

# Detailed routing goes on only from a route whose setup between
# registers is nearly met.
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
  [timing_figures] overflow 0 drc $violations antennas $antennas [cell_figures] \
  run_time_s [expr {[clock seconds] - $start}]]
