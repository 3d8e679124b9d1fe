# ---------------------------------------------------------------
# views.tcl  Stop tile timing view of one mode and corner
# ---------------------------------------------------------------

source flow/ring_stop/settings.tcl
set_thread_count $threads
set build  $::env(BUILD_DIR)
set corner $::env(CORNER)
set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

# Only the named corner is loaded. With several, every view would take
# the slow corner's clock-to-output and hide hold at the top.
set libs [dict get [list SS $slow_libs TT $typical_libs FF $fast_libs] $corner]
foreach lib $libs { read_liberty $lib }
read_db $build/8_final.odb
read_spef $::env(SPEF_FILE)

# The SDC is a copy without its driving cells, which the model would
# otherwise count into every arc from a port.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The test-mode constraints carry the top's budget for the offset of the
# ring_clk pin against the scan_clk pin, as source latency and as extra
# uncertainty between the two clocks. A view gives each arc against its
# own clock pin, and the top brings its real arrival to each pin, so the
# budget is taken out and the clocks keep the plain 30 and 8 ps.
if {$mode ne "func"} {
  set_clock_latency -source 0 [get_clocks scan_clk]
  foreach {from to} {scan_clk scan_clk_cluster  scan_clk_cluster scan_clk} {
    set_clock_uncertainty -setup 30 -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold  8  -from [get_clocks $from] -to [get_clocks $to]
  }
}

# The hand-off's views are written with the timer settings that it gives,
# and the flow's own views, which the top is laid out and signed off on,
# without them.
if {[info exists ::env(TIMER_SETTINGS)]} { eval $::env(TIMER_SETTINGS) }

report_clock_latency
set name   [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
set folder [expr {[info exists ::env(OUTPUT_DIR)] ? $::env(OUTPUT_DIR) : "$build/views"}]
write_timing_model -library_name $name -cell_name $design $folder/$name.lib
