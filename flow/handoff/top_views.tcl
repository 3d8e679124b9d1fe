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
read_liberty $::env(TILE_VIEW)
read_db $build/8_final.odb
read_spef $::env(SPEF_FILE)

# The SDC is a copy without its driving cells, which the model would
# otherwise count into every arc from a port.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The shift constraints hold scan_en at 1, under which the view would
# give it no arc. The chip's scan timing needs its setup and hold at the
# top's scan flops and clock gates, so it is set free in the shift view,
# which then also holds the functional input paths that capture times.
# The tile's shift view keeps it held (integration notes, section 1.1).
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

if {[info exists ::env(TIMER_SETTINGS)]} { eval $::env(TIMER_SETTINGS) }

set name [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
write_timing_model -library_name $name -cell_name $design $::env(OUTPUT_LIB)
