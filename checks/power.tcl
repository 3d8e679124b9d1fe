# ---------------------------------------------------------------
# power.tcl  Power of one bench run over its window
# ---------------------------------------------------------------

set load $::env(LOAD)

# ---------------------------------------------------------------
# Design
# ---------------------------------------------------------------
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)

foreach entry $::env(SPEFS) {
  set parts [split $entry =]
  if {[llength $parts] == 2} {
    read_spef -path [lindex $parts 0] [lindex $parts 1]
  } else {
    read_spef $entry
  }
}

set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------
# Activity of the window
# ---------------------------------------------------------------
# The dump counts in picoseconds and starts at the window.
read_vcd -scope $::env(SCOPE) -begin_time $::env(BEGIN_PS) -end_time $::env(END_PS) $::env(VCD_FILE)

with_output_to_variable annotation {report_activity_annotation}
puts $annotation
set annotated 0
set unannotated 0
foreach {line kind number} [regexp -all -inline -line {^\s*(\w+)\s+([0-9]+)\s*$} $annotation] {
  if {$kind eq "unannotated"} {
    incr unannotated $number
  } else {
    incr annotated $number
  }
}
if {$annotated + $unannotated == 0} {
  puts "FAIL power $load: no pin counts in the annotation report"
  exit 1
}
set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
puts "FIGURE power_annotated_pct_$load [format %.1f $share]"

# A dump whose names miss the netlist leaves pins at default activity.
if {$share < 95.0} {
  puts "FAIL check-power: only [format %.1f $share]% of the pins of test=$load have activity from the dump"
}

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------
report_power
report_power -instances [get_cells *] -digits 6 > $::env(REPORT_FILE)
puts "PASS power $load"
