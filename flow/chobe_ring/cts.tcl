# ---------------------------------------------------------------
# cts.tcl  Ring top clock trees and timing repair
# ---------------------------------------------------------------

source flow/chobe_ring/settings.tcl
source flow/modes.tcl
source flow/summary.tcl
source flow/chobe_ring/scan_bound.tcl
source flow/chobe_ring/clock_balance.tcl
set_thread_count $threads
set build $::env(BUILD_DIR)
set start [clock seconds]

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_liberty -corner slow $tile_slow_lib
read_liberty -corner fast $tile_fast_lib
read_db $build/4_place.odb
set_mode func
read_sdc $::env(SDC_FILE)
set_max_transition -clock_path $clock_slew [all_clocks]
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use

# Every other port that switches gets a buffer beside its pin, in the
# centre channel where the host, status and scan ports enter. The
# cluster ports have theirs in the strips already.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }

  set skipped 0
  foreach pattern $unbuffered_ports {
    if {[string match $pattern $name]} { set skipped 1 }
  }
  set masters  [lmap iterm [$net getITerms] { [$iterm getInst] getMaster }]
  set buffered [expr {[llength $masters] == 1 && [string match BUF* [[lindex $masters 0] getName]]}]
  if {$skipped || $masters eq "" || $buffered} { continue }

  set box [$bterm getBBox]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer \
    -buffer_name port_buffer_ -net_name port_net_ \
    -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}

# ---------------------------------------------------------------
# Clock root
# ---------------------------------------------------------------
# The ring clock mux is the root of the ring tree. Placement had left it
# beside the ring_clk pin at the west end of the centre channel, 190 um
# from the die's centre, so the eastern tiles and link stages had the
# longest branches. It is moved to the centre of the die, from where the
# two rows are reached through trunks of equal length.
set block [ord::get_db_block]
set die   [$block getDieArea]
set root_mux ""
foreach iterm [[[$block findBTerm ring_clk] getNet] getITerms] {
  set root_mux [$iterm getInst]
}
$root_mux setLocation [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]
$root_mux setPlacementStatus PLACED
detailed_placement
puts "cts: clock root [$root_mux getName] at [$root_mux getLocation]"

# ---------------------------------------------------------------
# Trees
# ---------------------------------------------------------------
# The ring clock tree runs from the clock mux at the root to the top's
# registers and the eight tiles' ring_clk pins, whose insertion delay
# the Liberty views give. Each cluster clock reaches only its tile.
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer

# A cluster clock drives its tile's clu_clk pin alone, and the tile's
# own tree begins at that pin. The buffer that the tree builder gives it
# went to a channel, and that detour of about 120 um added some 80 ps to
# every cluster port path. It is taken out, so that the port drives the
# pin straight across the strip.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {![string match c*_clk [$bterm getName]]} { continue }
  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    set buffer [$iterm getInst]
    if {[[$buffer getMaster] isBlock]} { continue }
    set buffered_net [[$buffer findITerm Y] getNet]
    foreach load [$buffered_net getITerms] {
      if {[$load getInst] eq $buffer} { continue }
      $load disconnect
      $load connect $port_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffered_net
    puts "cts: [$bterm getName] drives its tile without a buffer"
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# ---------------------------------------------------------------
# Port budgets against the built tree
# ---------------------------------------------------------------
set ::clock_tree_built 1
read_modes $::env(SDC_FILE) $::env(SHIFT_SDC_FILE) [concat $slow_libs $tile_slow_lib] [concat $fast_libs $tile_fast_lib] $clock_slew

# ---------------------------------------------------------------
# Scan clock
# ---------------------------------------------------------------
# In shift, scan_clk feeds the ring clock mux at the root and each
# tile's own cluster clock mux. The functional SDC holds it at 0, so
# its net gets a tree of its own in shift. The tree builder also sizes
# the cells behind the mux for that tree, and so swapped most of the
# ring tree to SLVT unevenly, which left the top's registers about
# 100 ps before the tiles' registers (run 13). The functional trees are
# held while the scan tree is built.
set functional_tree {}
foreach inst [[ord::get_db_block] getInsts] {
  set output [$inst getFirstOutput]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    lappend functional_tree [$inst getName]
  }
}
set_dont_touch $functional_tree
set scan_clock_net [[[ord::get_db_block] findBTerm scan_clk] getNet]
set_mode shift_ss
clock_tree_synthesis -clk_nets [list [$scan_clock_net getName]] -buf_list $clock_buffers -root_buf $clock_root_buffer
set_mode func
unset_dont_touch $functional_tree

# ---------------------------------------------------------------
# Clock mux inputs
# ---------------------------------------------------------------
# The ring clock mux is mapped to one OA222 whose consensus term takes
# each clock on a second pin, and the tree builder gives each of the two
# pins a leaf buffer of its own. The timer then takes the earlier leaf for
# the early edge and the later one for the late edge, though the output
# follows the later pin. That widened the flat skew by some 11 ps at the
# root (run 14), and in test mode it left each tile's ring_clk pin some
# 15 ps earlier at FF on the early edge than on the late one, which the
# ring-to-cluster crossings of capture paid for flat (run 19). Each
# clock's second pin is moved onto the first pin's leaf, the two pins
# being matched by the clock port that their buffers lead back to, since
# the scan tree gave its two leaves different parents.

set block [ord::get_db_block]
set unused_leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  set leaves [dict create]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { continue }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { continue }
    set leaf [$driver getInst]
    if {![string match clkbuf_leaf_* [$leaf getName]] || [$leaf findITerm A] eq "NULL"} { continue }
    set source [clock_source $net]
    if {$source eq ""} { continue }
    dict lappend leaves $source $iterm
  }
  dict for {source iterms} $leaves {
    if {[llength $iterms] < 2} { continue }
    set kept_net [[lindex $iterms 0] getNet]
    foreach iterm [lrange $iterms 1 end] {
      set old_net [$iterm getNet]
      if {$old_net eq $kept_net} { continue }
      set old_leaf [[$old_net getFirstOutput] getInst]
      $iterm disconnect
      $iterm connect $kept_net
      puts "cts: [$inst getName]/[[$iterm getMTerm] getName] joins [$kept_net getName] ($source)"
      if {[llength [$old_net getITerms]] == 1} { lappend unused_leaves $old_leaf }
    }
  }
}
foreach leaf $unused_leaves {
  set net [[$leaf findITerm Y] getNet]
  puts "cts: [$leaf getName] drives nothing and is removed"
  odb::dbInst_destroy $leaf
  odb::dbNet_destroy $net
}

# ---------------------------------------------------------------
# Scan tree branch point
# ---------------------------------------------------------------
# In test mode a tile's pin offset is the ring path through the clock mux
# less the scan path to its scan_clk pin, and the derates widen both paths
# from the point where they part. The tree builder hung the mux's leaf on
# the driver of the western tiles' leaves, so the eastern tiles parted
# from the ring path one level higher, and their offset windows came out
# 9 to 14 ps wider at SS (run 19). Every leaf of the scan tree is moved
# onto the driver of the mux's leaf, and that driver goes to the centre
# of its loads, so that the eight tiles part from the ring path at one
# point.
proc net_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { error "scan branch: [$net getName] has no driver" }
  return [$driver getInst]
}

set block [ord::get_db_block]
set mux_leaf ""
foreach iterm [$root_mux getITerms] {
  set net [$iterm getNet]
  if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} { continue }
  if {[clock_source $net] eq "scan_clk" && [$net getBTerms] eq ""} { set mux_leaf [net_driver $net] }
}
if {$mux_leaf eq ""} { error "scan branch: no scan leaf at [$root_mux getName]" }
set branch     [net_driver [[$mux_leaf findITerm A] getNet]]
set branch_net [[$branch findITerm Y] getNet]

set old_parents {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set leaf   [net_driver [[$inst findITerm scan_clk] getNet]]
  set input  [$leaf findITerm A]
  set parent [net_driver [$input getNet]]
  if {$parent eq $branch} { continue }
  $input disconnect
  $input connect $branch_net
  lappend old_parents [$parent getName]
  puts "cts: [$leaf getName] ([$inst getName]) moves from [$parent getName] to [$branch getName]"
}

# Buffers left without loads go, up the tree
while {[llength $old_parents]} {
  set parent [$block findInst [lindex $old_parents 0]]
  set old_parents [lrange $old_parents 1 end]
  if {$parent eq "NULL"} { continue }
  set net [[$parent findITerm Y] getNet]
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { continue }
  set input_net [[$parent findITerm A] getNet]
  puts "cts: [$parent getName] drives nothing and is removed"
  odb::dbInst_destroy $parent
  odb::dbNet_destroy $net
  if {[llength [$input_net getBTerms]] == 0} { lappend old_parents [[net_driver $input_net] getName] }
}

set x 0
set y 0
set loads 0
foreach iterm [$branch_net getITerms] {
  if {![$iterm isInputSignal]} { continue }
  lassign [[$iterm getInst] getLocation] load_x load_y
  incr x $load_x
  incr y $load_y
  incr loads
}
$branch setLocation [expr {$x / $loads}] [expr {$y / $loads}]
$branch setPlacementStatus PLACED
replace_cell $branch $clock_root_buffer
puts "cts: scan branch [$branch getName] drives $loads leaves from [$branch getLocation]"

# With the branch beside the mux, the ring side lost the wire from the
# branch to the mux's leaf (59 um in run 19), and every window came out
# 9 to 12 ps early at all three corners alike (run 20). A wire's delay
# moves little between corners, where a buffer's falls to 0.57 of it at
# FF, so the leaf goes back to that distance along the channel.
lassign [$root_mux getLocation] mux_x mux_y
$mux_leaf setLocation [expr {$mux_x - [ord::microns_to_dbu [expr {$scan_ring_wire / 2.0}]]}] $mux_y
$mux_leaf setPlacementStatus PLACED
puts "cts: scan leaf [$mux_leaf getName] of the mux at [$mux_leaf getLocation]"

# Each tile's scan_clk pin gets its trim buffer here, so that the trim is
# routed with the rest and the routed stage sizes it on real wires. Trims
# inserted there ran 5 to 7 ps off their estimate once routed (run 20).
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set buffer [insert_buffer -load_pins [get_pins [$inst getName]/scan_clk] -buffer_cell $scan_offset_buffer \
    -buffer_name clkbuf_scan_offset -net_name clknet_scan_offset]
  set name [expr {[catch {$buffer getName} db_name] ? [get_full_name $buffer] : $db_name}]
  [[[$block findInst $name] findITerm Y] getNet] setSigType CLOCK
  puts "cts: scan trim $name ahead of [$inst getName]/scan_clk"
}
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------
# Setup is judged at the slow corner in both modes. Hold is repaired once,
# on the extracted routes (eco.tcl): the placement's and the global
# routes' parasitics padded the tiles' outputs into the link registers
# with 825 cells that the routed top did not need (run 17).
bound_scan_inputs $tile_slow_lib
repair_design
repair_timing -setup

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
  [timing_figures] internal_setup_ps [internal_slack slow max] internal_hold_ps [internal_slack fast min] \
  [cell_figures] \
  run_time_s [expr {[clock seconds] - $start}]]
