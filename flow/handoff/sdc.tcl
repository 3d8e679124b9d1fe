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
# Final layout at both corners
# ---------------------------------------------------------------
# The top times its tiles by their own views.
set slow [concat [gate_libs $slow_libs] [expr {[info exists tile_slow_lib] ? $tile_slow_lib : ""}]]
set fast [concat [gate_libs $fast_libs] [expr {[info exists tile_fast_lib] ? $tile_fast_lib : ""}]]

define_corners slow fast
foreach lib $slow { read_liberty -corner slow $lib }
foreach lib $fast { read_liberty -corner fast $lib }
read_db $build/8_final.odb
read_spef $::env(SPEF_FILE)

# ---------------------------------------------------------------
# Constraints as the timer holds them
# ---------------------------------------------------------------
# With the tree built, each port budget takes a reference pin, the
# register nearest the mean clock arrival at both corners. write_sdc
# then gives that pin by name and every value as a number.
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
foreach pattern {{^\s*source\s} {^\s*read_sdc\s} {/opt/} {at_mean_arrival} {mean_clock_arrival} {\[expr}} {
  foreach line [regexp -all -inline -line "^.*${pattern}.*\$" $text] {
    puts "sdc: outside reference: $line"
    incr outside
  }
}
if {$outside} {
  file delete $output
  error "sdc: $output needs $outside lines from outside"
}
puts "sdc: $output stands alone, [llength [split $text \n]] lines"
