# ---------------------------------------------------------------
# eco.tcl  Stop tile hold repair on the routed database
# ---------------------------------------------------------------

source flow/ring_stop/settings.tcl
source flow/modes.tcl
source flow/summary.tcl
source flow/eco.tcl
set_thread_count $threads
set build $::env(BUILD_DIR)
set start [clock seconds]

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build/6_route.odb
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use

# ---------------------------------------------------------------
# Extracted timing in three modes
# ---------------------------------------------------------------
# The modes are read again behind the parasitics, as at sign-off, so
# that port budgets count from the extracted mean clock arrival.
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
set before [timing_figures]
puts "eco: before [join $before { }]"

# ---------------------------------------------------------------
# Hold repair
# ---------------------------------------------------------------
# One repair sees all six scenes, so a cell serves every mode that needs
# it. The nets on the output pins are held, so that each output keeps
# its port buffer as driver: a delay cell there drives the top's long
# wire to the link register with a slew over the limit.
remove_fillers
set masters [instance_masters]
set output_nets [get_nets -of_objects [get_ports -filter "direction == output" *]]
set_dont_touch $output_nets

# Buffers and the small delay cells are barred while hold is repaired,
# so that the padding takes the kit's two slowest delay cells alone. The
# smallest delay cell then mends each check that those would have left
# short of setup, one cell at a time.
set_dont_use $hold_barred
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
unset_dont_use $hold_barred
set_dont_use $dont_use

# The padding takes setup from the decode paths behind the cluster
# stream ports, so setup is repaired around it, keeping every hold cell,
# and the smallest delay cell then tops up hold where setup allows. Two
# rounds of both leave no functional check at FF under its margin.
set added 0
for {set round 0} {$round < 2} {incr round} {
  unset_dont_use $resizable_flops
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
  set_dont_use $resizable_flops
  incr added [pad_hold {slow fast shift_slow shift_fast capture_slow capture_fast} $hold_margin $eco_delay_cells $eco_setup_floor $eco_rounds]
  incr added [pad_hold fast $func_hold_margin $eco_delay_cells $eco_setup_floor $eco_rounds]
}
incr added [pad_hold {shift_slow shift_fast capture_slow capture_fast} $eco_port_margin $eco_delay_cells $eco_setup_floor $eco_rounds [all_inputs]]
puts "eco: $added delay cells beyond the hold repair"

# The setup repair rebuffered the scan_en and test_mode trees, which
# sign-off then read 2 ps over the slew limit at SS (run 18).
repair_scan_control_slew $eco_slew_margin
read_all_modes
unset_dont_touch $output_nets

# ---------------------------------------------------------------
# Routing
# ---------------------------------------------------------------
# Routed wires are kept, and only the nets without wires are routed.
proc route_new_cells {masters prefix} {
  global min_routing_layer max_routing_layer route_adjustment
  legalize_new_cells $masters
  set touched [touched_nets $masters]
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: [llength $touched] nets routed again"
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
  global_route -guide_file $prefix.guide
  detailed_route \
    -output_drc ${prefix}_drc.rpt \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -verbose 1
  return [drt::detailed_route_num_drvs]
}
set violations [route_new_cells $masters $build/7_eco]

# The new cells' routes and the wires that they moved change the early
# paths by a few ps, so the functional checks at FF are topped up again on
# the extracted routes, until a pass adds nothing. Each pass routes its
# cells, which moves other early paths again (5 ps on a cluster input in
# run 22). A cell is only tried where the setup through the pin can carry
# its cost, since one that is taken out again leaves its net without
# wires. Every pass routes, and the passes end when one adds no cell.
for {set pass 1} {$pass <= 4} {incr pass} {
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build/7_eco_routed.spef
  read_spef $build/7_eco_routed.spef
  read_all_modes
  set masters [instance_masters]
  set_dont_touch $output_nets
  set late [pad_hold fast $func_hold_margin $eco_delay_cells $eco_late_floor $eco_rounds {} $eco_delay_cost]
  incr late [pad_hold fast $func_hold_margin $eco_delay_cells $eco_payload_floor $eco_rounds [get_ports clu_s_tdata*] $eco_delay_cost]
  incr late [pad_hold {slow fast shift_slow shift_fast capture_slow capture_fast} $hold_margin $eco_delay_cells $eco_late_floor $eco_rounds {} $eco_delay_cost]
  unset_dont_touch $output_nets
  puts "eco: pass $pass, $late delay cells on the routed tile"
  set violations [route_new_cells $masters $build/7_eco_late$pass]
  if {$late == 0} { break }
}

# A cluster input that took its last delay cell before routing can end a
# few ps under the floor once routed. Its cells are swapped to a faster
# flavour where its hold has room.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/7_eco_routed.spef
read_spef $build/7_eco_routed.spef
read_all_modes
set swapped [speed_up_ports [get_ports -filter "direction == input" $padded_ports] $eco_port_setup \
  [dict create fast $func_hold_margin {slow shift_slow shift_fast capture_slow capture_fast} $hold_margin]]
puts "eco: $swapped cells on cluster input paths swapped to a faster flavour"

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
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes {shift_slow shift_fast} -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes {capture_slow capture_fast} -format full_clock_expanded -digits 1
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1
write_summary $build/7_eco.summary [concat \
  [timing_figures] drc $violations [cell_figures] \
  run_time_s [expr {[clock seconds] - $start}]]
