# ---------------------------------------------------------------
# views.tcl  Stop tile timing view of one corner
# ---------------------------------------------------------------

source flow/ring_stop/settings.tcl
set_thread_count $threads
set build $::env(BUILD_DIR)
set corner $::env(CORNER)

# Only the named corner is loaded. With several, every view would take
# the slow corner's clock-to-output and hide hold at the top.
set libs [dict get [list SS $slow_libs TT $typical_libs FF $fast_libs] $corner]
foreach lib $libs { read_liberty $lib }
read_db $build/8_final.odb
read_spef $build/final.spef

# The SDC is a copy without its driving cells, which the model would
# otherwise count into every arc from a port.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

report_clock_latency
write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib
