# ---------------------------------------------------------------
# final.tcl  Stop tile final database, netlist and parasitics
# ---------------------------------------------------------------

source flow/ring_stop/settings.tcl
source flow/modes.tcl
source flow/summary.tcl
source flow/abstract.tcl
set_thread_count $threads
set build $::env(BUILD_DIR)
set start [clock seconds]

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build/7_eco.odb

# ---------------------------------------------------------------
# Layout views
# ---------------------------------------------------------------
# Extraction drops the router's patches from the database, so the
# database and the DEF are written first.
write_db      $build/8_final.odb
write_def     $build/final.def
write_verilog $build/final.v

# The abstract keeps pins and obstructions as they are routed near the
# edges, and closes the rest. Shapes are merged only where they nearly
# touch, and the tile's own wire is cut off each pin so that the top's
# wire can end on it.
file mkdir $build/views
write_abstract_lef -bloat_factor $abstract_bloat -edge_detail $abstract_edge $build/views/$design.lef
puts "final: [trim_pin_obstructions $build/views/$design.lef $pin_clearance] obstructions cut back at pins"

drt::check_drc -output_file $build/8_final_drc.rpt
set report [open $build/8_final_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report

# ---------------------------------------------------------------
# Parasitics and timing
# ---------------------------------------------------------------
# The kit has one set of extraction rules, so every scene reads the
# same SPEF. The modes are read once more behind it, so that their
# port budgets count from the extracted clock arrival.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final.spef

set ::clock_tree_built 1
read_modes $::env(SDC_FILE) $::env(SHIFT_SDC_FILE) $slow_libs $fast_libs $clock_slew
read_spef $build/final.spef
read_modes $::env(SDC_FILE) $::env(SHIFT_SDC_FILE) $slow_libs $fast_libs $clock_slew

report_clock_skew
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes {shift_slow shift_fast} -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_summary $build/8_final.summary [concat \
  [timing_figures] drc $violations [cell_figures] \
  run_time_s [expr {[clock seconds] - $start}]]
