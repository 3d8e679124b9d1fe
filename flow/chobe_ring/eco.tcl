# ---------------------------------------------------------------
# eco.tcl  Ring top clock leaves and hold on the routes
# ---------------------------------------------------------------

source flow/chobe_ring/settings.tcl
source flow/modes.tcl
source flow/summary.tcl
source flow/eco.tcl
source flow/chobe_ring/clock_balance.tcl
set_thread_count $threads
set build $::env(BUILD_DIR)
set start [clock seconds]

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_liberty -corner slow $tile_slow_lib
read_liberty -corner fast $tile_fast_lib
read_db $build/6_route.odb
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use

set libs_slow [concat $slow_libs $tile_slow_lib]
set libs_fast [concat $fast_libs $tile_fast_lib]

# ---------------------------------------------------------------
# Extracted timing in three modes
# ---------------------------------------------------------------
proc read_all_modes {} {
  global libs_slow libs_fast clock_slew
  read_modes $::env(SDC_FILE) $::env(SHIFT_SDC_FILE) $libs_slow $libs_fast $clock_slew
  read_capture $::env(CAPTURE_SDC_FILE) $libs_slow $libs_fast $clock_slew
}

# ---------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------
# The stage times on the extraction that sign-off and the hand-off read,
# taken by OpenROAD from a DEF of the stage's own routes. The router's
# extraction spreads a clock's branches differently, and left the tiles'
# scan windows up to 8 ps from the hand-off's.
proc extract_routes {name} {
  set def $::build/$name.def
  write_def $def
  exec env LEVEL=chobe_ring BUILD_DIR=$::build DEF_FILE=$def SPEF_FILE=$::build/$name.spef \
    {*}$::env(OPEN_EXTRACT) flow/handoff/extract.tcl > $::build/${name}_extract.log 2>@1
  file delete $def
}

extract_routes 7_eco_before
set ::clock_tree_built 1
read_all_modes
read_spef $build/7_eco_before.spef
read_all_modes
puts "eco: before [join [timing_figures] { }]"

remove_fillers
set masters [instance_masters]

# ---------------------------------------------------------------
# Ring clock leaves
# ---------------------------------------------------------------
set ::tile_clock_tree [read_clock_tree_path $tile_slow_lib ring_clk]
set resized [dict keys [balance_ring_pins $tile_master ring_clk $ring_leaf_buffers]]
lappend resized {*}[size_top_gates $top_gate_sizes]

# The early gates are judged without derates, as the flat skew check
# judges the ring domain, and as the view's internal paths are given. The
# modes are read again below, which restores them.
set_mode func
unset_timing_derate
lappend resized {*}[delay_early_gates $tile_master $scan_trim_buffers $clock_slew \
  [read_clock_tree_path $tile_slow_lib ring_clk min] $::tile_clock_tree slow]

# ---------------------------------------------------------------
# Scan clock leaves
# ---------------------------------------------------------------
# The leaves, the trims and the mux's scan leaf are sized on the
# extracted routes, with the capture constraints' derates, against the
# budget's middle at SS and at FF.
lappend resized {*}[size_scan_leaves $tile_master $clock_buffers $scan_trim_buffers $scan_window_middle]

# ---------------------------------------------------------------
# Slew and hold
# ---------------------------------------------------------------
# The routed wires into the tiles' pins are longer than the placement's
# estimate, which left the long scan_en and test_mode nets a little over
# their slew limit at SS.
repair_scan_control_slew $eco_slew_margin
read_all_modes

# Buffers are barred while hold is repaired, so that the padding takes
# the kit's delay cells alone.
set_dont_use $hold_barred
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
set_dont_use $hold_cells
unset_dont_use $hold_barred
set_dont_use $dont_use

# The padding of the host stream inputs takes their setup, so setup is
# repaired around it, keeping every hold cell.
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal

set added [pad_hold fast $func_hold_margin $eco_delay_cell $eco_setup_floor $eco_rounds]
incr added [pad_hold {slow shift_slow shift_fast capture_slow capture_fast} $hold_margin $eco_delay_cell $eco_setup_floor $eco_rounds]
incr added [pad_hold {shift_slow shift_fast capture_slow capture_fast} $eco_port_margin $eco_delay_cell $eco_setup_floor $eco_rounds [all_inputs]]
puts "eco: $added delay cells beyond the hold repair"

# Resized leaves are legalized as new cells, since they have grown or shrunk.
legalize_new_cells [dict remove $masters {*}$resized]
set touched [touched_nets $masters]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $touched] nets routed again"

# ---------------------------------------------------------------
# Routing
# ---------------------------------------------------------------
# The tiles are covered on their own layers while the top is routed, as
# in the first route, and routed wires are kept.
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
global_route -guide_file $build/7_eco.guide
detailed_route \
  -output_drc $build/7_eco_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -verbose 1
set violations [drt::detailed_route_num_drvs]
foreach cover $tile_covers { odb::dbObstruction_destroy $cover }

filler_placement $fill_cells
global_connect
check_placement

write_db $build/7_eco.odb

# ---------------------------------------------------------------
# Figures
# ---------------------------------------------------------------
extract_routes 7_eco
read_spef $build/7_eco.spef
read_all_modes
report_checks -path_delay min -scenes {fast shift_fast capture_fast} -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes {shift_slow shift_fast} -format full_clock_expanded -digits 1
write_summary $build/7_eco.summary [concat \
  [timing_figures] internal_setup_ps [internal_slack slow max] internal_hold_ps [internal_slack fast min] \
  drc $violations [cell_figures] \
  run_time_s [expr {[clock seconds] - $start}]]

# The window middles on the new routes, against the budget's
dict for {scene middle} $scan_window_middle {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} { continue }
    puts [format "scan window routed: %-13s %s %.1f ps (middle %.1f)" $scene [$inst getName] [window_middle [$inst getName] $scene] $middle]
  }
}

