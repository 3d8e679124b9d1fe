# ---------------------------------------------------------------
# place.tcl  Ring top placement with scan stitching
# ---------------------------------------------------------------

source flow/chobe_ring/settings.tcl
source flow/scan.tcl
set_thread_count $threads
set build $::env(BUILD_DIR)

read_db $build/3_pdn.odb

# Settings of the tool layer, kept in the database for later stages
if {[info exists ::env(ROUTER_SETTINGS)]} { eval $::env(ROUTER_SETTINGS) }
foreach lib $slow_libs { read_liberty $lib }
read_liberty $tile_slow_lib
read_sdc $::env(SDC_FILE)
source $rc_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use

# Tile clock latency
# An ideal clock reaches a tile's clock pin one insertion delay ahead of
# the tile's registers, as its view gives it. That holds for ring_clk,
# whose tree is balanced to that insertion, but a cluster clock drives
# its clu_clk pin straight from its port and reaches it after the wire
# alone. Each clu_clk pin is given its tile's insertion, read from the
# pin's ideal arrival, as latency, so that the cluster stream ports are
# timed as after the tree. It is removed before the database is written.
set cluster_pins [lmap tile [concat $north_row $south_row] { get_pins $tile/clu_clk }]
foreach pin $cluster_pins {
  with_output_to_variable arrival [list report_arrival -digits 3 $pin]
  if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $arrival -> early late]} {
    error "place: no ideal clock arrival at [get_full_name $pin]"
  }
  set_clock_latency -min [expr {-$early}] $pin
  set_clock_latency -max [expr {-$late}] $pin
  puts "place: [get_full_name $pin] latency [expr {-$early}] [expr {-$late}]"
}
report_arrival [lindex $cluster_pins 0]

# ---------------------------------------------------------------
# First placement and scan chains
# ---------------------------------------------------------------
global_placement -density $place_density -pad_left $place_pad -pad_right $place_pad

set chains [scan_stitch $scan_chain_count $scan_chain_limit $scan_domains $sync_modules $sync_instances $scan_chain_base]
write_chain_list $chains $build/scan_chains.tsv $scan_chain_base

# ---------------------------------------------------------------
# Timing-driven placement
# ---------------------------------------------------------------
global_placement -timing_driven -density $place_density -pad_left $place_pad -pad_right $place_pad

# scan_en and test_mode are held by case analysis in both modes and
# enter at ports, so the repair leaves them alone unless each is first
# given a buffer of its own.
foreach port {scan_en test_mode} {
  set pin [[ord::get_db_block] findBTerm $port]
  set box [$pin getBBox]
  insert_buffer -net [[$pin getNet] getName] -buffer_cell $enable_buffer -buffer_name ${port}_root \
    -location [list [ord::dbu_to_microns [expr {[$box xCenter] - 2000}]] [ord::dbu_to_microns [$box yCenter]]]
}

estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------
# Reports and views
# ---------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_checks -path_delay max -format full_clock_expanded -digits 1

foreach pin $cluster_pins { unset_clock_latency $pin }

write_db  $build/4_place.odb
write_def $build/4_place.def
