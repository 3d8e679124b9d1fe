# ---------------------------------------------------------------
# top_views.tcl  Ring top timing view of one mode and corner
# ---------------------------------------------------------------

source flow/chobe_ring/settings.tcl
set build  $::env(BUILD_DIR)
set corner $::env(CORNER)
set mode   $::env(MODE)

# One mode and corner a session, with the tile's view of the same two
set libs [dict get [list SS $slow_libs TT $typical_libs FF $fast_libs] $corner]
foreach lib $libs { read_liberty $lib }
read_liberty [expr {$mode eq "func" ? "$tile_dir/views/ring_stop_$corner.lib" : "$tile_dir/views/ring_stop_${mode}_$corner.lib"}]
read_db $build/8_final.odb
read_spef $::env(SPEF_FILE)

# The SDC is a copy without its driving cells, which the model would
# otherwise count into every arc from a port.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set name [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
write_timing_model -library_name $name -cell_name $design $::env(OUTPUT_LIB)
