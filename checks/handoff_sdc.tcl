# ---------------------------------------------------------------
# handoff_sdc.tcl  Hand-off constraints timed against sign-off
# ---------------------------------------------------------------

set level  $::env(LEVEL)
set mode   $::env(MODE)
set corner $::env(CORNER)
set sdc    $::env(SDC_FILE)
set report $::env(REPORT)
set limit_ps 1.0

source flow/$level/settings.tcl

# The kit's clock gates carry a condition (ENA or SE) on the falling arc
# from CLK to GCLK, which sign-off takes out of its libraries. Copies
# without it are read instead, so that every gated clock arrives as
# sign-off times it.
proc gate_libs {libs} {
  lmap lib $libs { expr {[string match *_SEQ_* $lib] ? "$::env(GATE_LIB_DIR)/[file tail $lib]" : $lib} }
}

proc fail {text} {
  puts "FAIL check-handoff-sdc $::level $::mode $::corner: $text"
  exit 1
}

foreach file [list $sdc $::env(NETLIST) $::env(SPEF_FILE) $report] {
  if {![file exists $file]} { fail "$file is missing" }
}

# ---------------------------------------------------------------
# Sign-off figures
# ---------------------------------------------------------------
set file [open $report]
set text [read $file]
close $file

# A missing figure fails the check, but the hand-off slack is still
# timed and printed, so that a new mode can be compared by hand.
set expected {}
set missing {}
foreach side {setup hold} {
  set key ${side}_slack_${mode}_${corner}_ns
  if {[regexp "\"$key\":\\s*(-?\[0-9.eE+-\]+)" $text -> value]} {
    dict set expected $side [expr {$value * 1000.0}]
  } else {
    lappend missing $key
  }
}

# ---------------------------------------------------------------
# Every line is a constraint the timer knows
# ---------------------------------------------------------------
# A line that the reader would pass by with a warning, or an object that
# matches nothing, fails here rather than changing the figures quietly.
set known {
  current_design create_clock create_generated_clock set_clock_uncertainty
  set_propagated_clock set_clock_groups set_clock_latency set_clock_transition
  set_input_delay set_output_delay set_max_delay set_min_delay
  set_false_path set_multicycle_path set_case_analysis set_disable_timing
  set_timing_derate set_load set_driving_cell set_input_transition
  set_max_transition set_max_capacitance set_max_fanout set_clock_gating_check
}
set file [open $sdc]
set text [read $file]
close $file
set command ""
set number 0
foreach line [split $text \n] {
  incr number
  if {$command eq "" && [regexp {^\s*(#|$)} $line]} continue
  append command $line \n
  if {[string index $line end] eq "\\" || ![info complete $command]} continue
  set word [lindex [regexp -inline {^\s*(\S+)} $command] 1]
  if {$word ni $known} { fail "$sdc line $number: unparsed command $word" }
  set command ""
}
if {$command ne ""} { fail "$sdc ends inside a command" }

# ---------------------------------------------------------------
# Final netlist and parasitics at one corner
# ---------------------------------------------------------------
set libs [gate_libs [dict get [list SS $slow_libs FF $fast_libs] $corner]]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
if {[info exists tile_dir]} {
  read_lef $tile_dir/views/ring_stop.lef
  lappend libs $tile_dir/views/ring_stop_$corner.lib
}
foreach lib $libs { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF_FILE)

if {[catch { read_sdc $sdc } message]} { fail "$sdc does not read: $message" }
foreach {match kind name} [regexp -all -inline {get_(ports|pins|clocks|cells|nets) \{([^\}]*)\}} $text] {
  if {![llength [get_$kind -quiet $name]]} { fail "$sdc names $kind $name, which matches nothing" }
}

# Timed as sign-off times every session
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ---------------------------------------------------------------
# Worst slack against sign-off
# ---------------------------------------------------------------
set failed 0
foreach {side path} {setup max hold min} {
  set slack [worst_slack -$path]
  if {![string is double -strict $slack] || abs($slack) > 1e6} { fail "worst $side slack reads $slack" }
  if {![dict exists $expected $side]} {
    puts [format "FIGURE handoff_sdc %-10s %-7s %-2s %-5s hand-off %9.3f ps  sign-off missing" $level $mode $corner $side $slack]
    continue
  }
  set wanted [dict get $expected $side]
  set difference [expr {$slack - $wanted}]
  puts [format "FIGURE handoff_sdc %-10s %-7s %-2s %-5s hand-off %9.3f ps  sign-off %9.3f ps  difference %7.3f ps" \
    $level $mode $corner $side $slack $wanted $difference]
  if {abs($difference) > $limit_ps} {
    puts [format "FAIL check-handoff-sdc %s %s %s %s: %.3f ps from sign-off, more than %.1f ps" \
      $level $mode $corner $side $difference $limit_ps]
    set failed 1
  }
}
foreach key $missing {
  puts "FAIL check-handoff-sdc $level $mode $corner: $report has no $key"
  set failed 1
}
if {$failed} { exit 1 }
puts "PASS check-handoff-sdc $level $mode $corner: setup and hold within $limit_ps ps of sign-off"
