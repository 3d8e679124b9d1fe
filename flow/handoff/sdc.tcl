# ---------------------------------------------------------------
# sdc.tcl  Stand-alone constraints of one level and mode
# ---------------------------------------------------------------

source flow/$::env(LEVEL)/settings.tcl
set build  $::env(BUILD_DIR)
set output $::env(OUTPUT_SDC)

# The kit's clock gates carry a condition (ENA or SE) on the falling arc
# from CLK to GCLK, which sign-off takes out of its libraries. Copies
# without it are read instead, so that every gated clock arrives as
# sign-off times it.
proc gate_libs {libs} {
  lmap lib $libs { expr {[string match *_SEQ_* $lib] ? "$::env(GATE_LIB_DIR)/[file tail $lib]" : $lib} }
}

# ---------------------------------------------------------------
# Final layout at one corner
# ---------------------------------------------------------------
# The top times its tiles by their own views.
set corner $::env(CORNER)
set libs [gate_libs [dict get [list SS $slow_libs TT $typical_libs FF $fast_libs] $corner]]
if {[info exists tile_dir]} {
  lappend libs $tile_dir/views/ring_stop_$corner.lib
}
foreach lib $libs { read_liberty $lib }

# The final DEF is read, as for the extraction, so that the design and
# timer are those that the hand-off's users and the check read. The
# layout tool's timer put the top's shift budgets 1.7 ps away from that.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
if {[info exists tile_dir]} { read_lef $tile_dir/views/ring_stop.lef }
read_def $build/final.def
read_spef $::env(SPEF_FILE)

# ---------------------------------------------------------------
# Constraints as the timer holds them
# ---------------------------------------------------------------
# With the tree built, each port budget takes a reference pin, the
# register nearest the mean clock arrival at this corner. write_sdc then
# gives that pin by name and every value as a number.
#
# Constraints that differ by corner take it from SIGNOFF_CORNER, as in
# sign-off's sessions, so it is set to this session's corner.
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 6 $output

# The writer names the slow library in every driving cell and heads the
# file with its own name and library list. The library is taken out, so
# that each corner finds the cell in its own library, as the project's
# constraints do.
set file [open $output]
set lines {}
foreach line [split [read $file] \n] {
  if {[regexp {^# (generated-by|libraries):} $line]} continue
  lappend lines [regsub {^(set_driving_cell) -library \S+} $line {\1}]
}
close $file
set file [open $output w]
puts -nonewline $file [join $lines \n]
close $file

# ---------------------------------------------------------------
# Nothing from outside
# ---------------------------------------------------------------
set file [open $output]
set text [read $file]
close $file
set outside 0
foreach pattern {{^\s*source\s} {^\s*read_sdc\s} {/opt/} {at_mean_arrival} {mean_clock_arrival} {\[expr} {::env} {SIGNOFF_}} {
  foreach line [regexp -all -inline -line "^.*${pattern}.*\$" $text] {
    puts "sdc: outside reference: $line"
    incr outside
  }
}
if {$outside} {
  file delete $output
  error "sdc: $output needs $outside lines from outside"
}

# A source latency (the tile's ring_clk offset in capture) must come
# through as a number.
set file [open $::env(SDC_FILE)]
set source_text [read $file]
close $file
if {[regexp -line {^\s*set_clock_latency\s.*-source} $source_text] && ![regexp -line {^\s*set_clock_latency\s.*-source} $text]} {
  file delete $output
  error "sdc: $::env(SDC_FILE) sets a clock latency that $output has lost"
}
puts "sdc: $output stands alone, [llength [split $text \n]] lines"
