# ---------------------------------------------------------------
# cts.tcl  Stop tile clock trees and timing repair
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
read_db $build/4_place.odb
set_mode func
read_sdc $::env(SDC_FILE)
set_max_transition -clock_path $clock_slew [all_clocks]
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use

# Every port that switches gets a buffer of its own, so that no port
# meets logic directly.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# scan_clk is held by case analysis in the functional SDC, which the
# port buffering skips. It switches in shift, so it is buffered here.
set scan_clock_pin [[ord::get_db_block] findBTerm scan_clk]
set scan_clock_box [$scan_clock_pin getBBox]
insert_buffer -net [[$scan_clock_pin getNet] getName] -buffer_cell $scan_clock_buffer \
  -buffer_name scan_clk_buffer -net_name scan_clk_buffered \
  -location [list [ord::dbu_to_microns [$scan_clock_box xCenter]] [ord::dbu_to_microns [expr {[$scan_clock_box yCenter] - 2000}]]]

# ---------------------------------------------------------------
# Trees
# ---------------------------------------------------------------
# The cluster port registers have a clock mux of their own. It is taken
# off clu_clk while the main trees are built, so that its branch is not
# delayed to match the queues' gated trees.
set block        [ord::get_db_block]
set port_mux     [[[$block findNet port_clock] getFirstOutput] getInst]
set port_inputs  {}
foreach iterm [$port_mux getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getName] eq "clu_clk"} {
    lappend port_inputs [$iterm getMTerm]
    $iterm disconnect
  }
}
if {[llength $port_inputs] == 0} {
  error "cts: [$port_mux getName] has no input on clu_clk"
}

# The kit has a single size of this cell, so the fastest flavour drives
# the branch.
replace_cell [$port_mux getName] [string map {_R _SL} [[$port_mux getMaster] getName]]

# ring_clk and clu_clk get a tree each. In shift the same nets carry
# scan_clk, through ring_clk and through the cluster clock mux.
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer

# The port mux then hangs from the root buffer of clu_clk. Its branch is
# kept as short as its loads allow and not balanced to the deepest gate,
# because the port budgets count from the clu_clk pin.
set root_buffer [lindex [lmap iterm [[$block findNet clu_clk] getITerms] {
  expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
}] 0]
set root_net [[lindex [lmap iterm [$root_buffer getITerms] {
  expr {[$iterm isOutputSignal] ? $iterm : [continue]}
}] 0] getNet]
foreach mterm $port_inputs {
  [$port_mux getITerm $mterm] connect $root_net
}
set root_box [$root_buffer getBBox]
$port_mux setLocation [$root_box xMax] [$root_box yMin]
$port_mux setPlacementStatus PLACED

proc clock_nets_below {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend nets {*}[clock_nets_below $gated] }
  }
  return $nets
}

set port_nets [clock_nets_below [$block findNet port_clock]]
clock_tree_synthesis \
  -clk_nets [lmap net $port_nets {$net getName}] \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -no_insertion_delay
puts "cts: port branch of [llength $port_nets] nets from [$root_net getName]"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# ---------------------------------------------------------------
# Port budgets against the built tree
# ---------------------------------------------------------------
set ::clock_tree_built 1
read_modes $::env(SDC_FILE) $::env(SHIFT_SDC_FILE) $slow_libs $fast_libs $clock_slew

# ---------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------
# Setup is judged at the slow corner in both modes. Hold is repaired once,
# on the extracted routes (eco.tcl): on the placement's parasitics this
# stage padded 533 tile outputs and many link inputs that the routed
# tile no longer needed (run 17). The cluster stream inputs are the
# exception. Their budget counts from the clu_clk pin, so each needs
# some 200 ps at FF whatever the wires, and one chain of delay cells
# after each port buffer serves every register behind it. They go in
# here, short of the need by a reserve for the routed repair, so that
# setup repair works around them.
# The registers that decode a stream's destination take more than the
# chain of their ports gives, on paths whose setup is short too, so each
# is padded here to within 60 ps of its need. Padded closer, they cost
# the route 28 ps of setup between registers (run 18).
repair_design
unset_dont_use $hold_cells
set padded [pad_ports [get_ports -filter "direction == input" $padded_ports] fast $hold_margin $port_pad_cell $port_pad_step $port_pad_reserve $port_pad_limit]
puts "cts: $padded delay cells after the cluster stream port buffers"
set_dont_use $hold_barred
repair_timing -hold -hold_margin $cts_hold_margin
unset_dont_use $hold_barred
set_dont_use $dont_use
unset_dont_use $resizable_flops
repair_timing -setup
set_dont_use $resizable_flops

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew
report_design_area
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes {shift_slow shift_fast} -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/5_cts.odb

write_summary $build/5_cts.summary [concat \
  [timing_figures] [cell_figures] \
  run_time_s [expr {[clock seconds] - $start}]]
