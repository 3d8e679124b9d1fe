# ---------------------------------------------------------------
# flat_timing.tcl  Flat skew and slack of the top with its tiles
# ---------------------------------------------------------------

set corner $::env(CORNER)
set report $::env(REPORT)
set top    $::env(TOP)

# ---------------------------------------------------------------
# Design
# ---------------------------------------------------------------
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $top

# An entry INSTANCE=FILE holds one tile's parasitics, a bare FILE the top's.
foreach entry $::env(SPEFS) {
  set parts [split $entry =]
  if {[llength $parts] == 2} {
    read_spef -path [lindex $parts 0] [lindex $parts 1]
  } else {
    read_spef $entry
  }
}

# Port budgets follow the tree once every level has one.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The top times each cluster's streams from the mean arrival of its
# clock, which at the top is the tile's clu_clk pin, the only register
# that the timing views show. Flat, that mean would land deep in the
# tile's cluster tree, so the streams are timed from the clock port
# again, which drives that pin straight across the strip.
foreach clock [get_clocks -quiet c*_clk] {
  set k [string index [get_name $clock] 1]
  set stream_inputs  [get_ports -quiet -filter "direction == input"  "c${k}_s_t* c${k}_m_t*"]
  set stream_outputs [get_ports -quiet -filter "direction == output" "c${k}_s_t* c${k}_m_t*"]
  if {[llength $stream_inputs] == 0 || [llength $stream_outputs] == 0} {
    puts "FAIL check-flat-timing: no stream ports of c${k}_clk"
    exit 1
  }
  set_input_delay  -clock $clock -max 450 $stream_inputs
  set_input_delay  -clock $clock -min 0   $stream_inputs
  set_output_delay -clock $clock -max 450 $stream_outputs
  set_output_delay -clock $clock -min 0   $stream_outputs
}

# ---------------------------------------------------------------
# Results
# ---------------------------------------------------------------
proc figure {name value} {
  puts "FIGURE $name $value"
}

proc capture {command} {
  with_output_to_variable text $command
  return $text
}

proc number_from {text pattern what} {
  if {![regexp $pattern $text -> value]} {
    puts "FAIL $what: no figure in the report: [string trim $text]"
    exit 1
  }
  return $value
}

# ---------------------------------------------------------------
# Ring-domain skew
# ---------------------------------------------------------------
# Skew is the spread of the ring clock's arrival over every register of
# both levels. The OCV derates are taken off first, so that the spread
# is that of the tree alone and not the early and late margins.
if {$report eq "skew"} {
  unset_timing_derate
  set registers [llength [all_registers -clock ring_clk -clock_pins]]
  if {$registers == 0} {
    puts "FAIL check-skew $corner: no register on ring_clk"
    exit 1
  }
  set text [capture [list report_clock_latency -clock ring_clk -digits 1]]
  puts $text
  set rising [string range $text [string first "rise -> rise" $text] end]
  if {[string first "rise -> rise" $text] < 0
      || ![regexp -line {^\s*([-+]?[0-9.]+)\s+([-+]?[0-9.]+)\s+latency\s*$} $rising -> earliest latest]} {
    puts "FAIL check-skew $corner: no rising-edge latency of ring_clk in the report"
    exit 1
  }
  set skew     [expr {$latest - $earliest}]
  figure ring_registers_$corner $registers
  figure ring_latency_min_ps_$corner $earliest
  figure ring_latency_max_ps_$corner $latest
  figure ring_skew_ps_$corner [format %.1f $skew]
  if {$skew <= $::env(SKEW_MAX_PS)} {
    puts "PASS check-skew $corner: [format %.1f $skew] ps"
  } else {
    puts "FAIL check-skew $corner: [format %.1f $skew] ps, over $::env(SKEW_MAX_PS) ps"
  }
}

# ---------------------------------------------------------------
# Setup at the slow corner, hold at the fast one
# ---------------------------------------------------------------
if {$report in {setup hold}} {
  set side [expr {$report eq "setup" ? "-max" : "-min"}]
  set wns [number_from [capture [list report_worst_slack $side -digits 1]] \
             {([-+]?[0-9]+\.[0-9]+)} "check-flat-timing $corner"]
  set tns [number_from [capture [list report_tns $side -digits 1]] \
             {([-+]?[0-9]+\.[0-9]+)} "check-flat-timing $corner"]
  report_checks -path_delay [string range $side 1 end] -group_path_count 5 -format end
  report_checks -path_delay [string range $side 1 end] -digits 1
  figure flat_${report}_wns_ps_$corner $wns
  figure flat_${report}_tns_ps_$corner $tns
  if {$wns >= 0} {
    puts "PASS check-flat-timing $report $corner: worst slack $wns ps"
  } else {
    puts "FAIL check-flat-timing $report $corner: worst slack $wns ps, total $tns ps"
  }
}
