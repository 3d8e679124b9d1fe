# ---------------------------------------------------------------
# scan_offset.tcl  Scan clock leaves sized to each tile's offset
# ---------------------------------------------------------------

source flow/chobe_ring/settings.tcl
source flow/eco.tcl
source eco/settings.tcl
source eco/chobe_ring/route.tcl
source eco/placement.tcl
set_thread_count $threads
set build $::env(BUILD_DIR)

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_liberty -corner slow $tile_slow_lib
read_liberty -corner fast $tile_fast_lib
read_db $::env(START_DB)
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use

# ---------------------------------------------------------------
# Capture mode on the extracted layout
# ---------------------------------------------------------------
# Only the capture constraints are read, so every arrival below is the
# latest of the two corners, which is the slow one, and the derates are
# taken off, so that each offset is the nominal one.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/7_scan_offset_before.spef
read_spef $build/7_scan_offset_before.spef
set ::clock_tree_built 1
read_sdc $::env(CAPTURE_SDC_FILE)
set_propagated_clock [all_clocks]
unset_timing_derate

# ---------------------------------------------------------------
# Offset of each tile
# ---------------------------------------------------------------
# In test mode scan_clk reaches a tile's ring-domain registers through the
# ring clock mux, the top's ring tree and the tile's ring tree, and its
# cluster-domain registers through the top's scan tree and the tile's
# cluster tree. The tile's cluster tree is the longer by a fixed amount,
# so the two domains are in step when the ring_clk pin trails the
# scan_clk pin by that amount. Each leaf buffer of the scan tree that
# drives only tiles' scan_clk pins is given the size that brings the
# offsets of its tiles closest to that amount. Downsizing a leaf delays
# its pins by up to about 20 ps.
proc pin_offset {tile} {
  expr {[get_property [get_pins $tile/ring_clk] arrival_max_rise]
        - [get_property [get_pins $tile/scan_clk] arrival_max_rise]}
}

proc offset_error {tiles target} {
  tcl::mathfunc::max {*}[lmap tile $tiles { expr {abs([pin_offset $tile] - $target)} }]
}

# Leaf buffers and the tiles that each one drives
set block  [ord::get_db_block]
set leaves [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} { continue }
  set net    [[$inst findITerm scan_clk] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { error "scan_offset: [$inst getName]/scan_clk has no driver" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    if {[[[$iterm getInst] getMaster] getName] ne $tile_master || [[$iterm getMTerm] getName] ne "scan_clk"} {
      error "scan_offset: [[$driver getInst] getName] drives more than tiles' scan_clk pins"
    }
  }
  dict lappend leaves [[$driver getInst] getName] [$inst getName]
}

remove_fillers
set masters [instance_masters]
set resized {}
dict for {leaf_name tiles} $leaves {
  set leaf     [$block findInst $leaf_name]
  set original [[$leaf getMaster] getName]
  set before   [lmap tile $tiles { format %.1f [pin_offset $tile] }]

  set best_size  $original
  set best_error [offset_error $tiles $scan_pin_offset_target]
  foreach size $clock_buffers {
    if {$size eq $original} { continue }
    replace_cell $leaf $size
    set error [offset_error $tiles $scan_pin_offset_target]
    if {$error < $best_error} {
      set best_size  $size
      set best_error $error
    }
  }
  replace_cell $leaf $best_size
  if {$best_size ne $original} { lappend resized $leaf_name }
  puts [format "scan_offset: %-24s %-20s -> %-20s tiles %s offsets %s -> %s ps (target %.1f)" \
    $leaf_name $original $best_size $tiles $before [lmap tile $tiles { format %.1f [pin_offset $tile] }] $scan_pin_offset_target]
}

# ---------------------------------------------------------------
# Resized leaves placed and routed again
# ---------------------------------------------------------------
legalize_new_cells [dict remove $masters {*}$resized]
set touched [touched_nets [dict remove $masters {*}$resized]]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "scan_offset: [llength $resized] leaves resized, [llength $touched] nets routed again"
set violations [route_touched_nets $build/7_scan_offset]
puts "scan_offset: $violations routing violations"

filler_placement $fill_cells
global_connect
check_placement

set file [open $build/scan_offset.resized w]
puts $file [join $resized \n]
close $file
write_db $build/7_scan_offset.odb
