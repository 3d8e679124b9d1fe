# ---------------------------------------------------------------
# sdc_names.tcl  Every object a mode's SDC names exists
# ---------------------------------------------------------------

set level $::env(LEVEL)
set mode  $::env(MODE)
set sdc   $::env(SDC_FILE)

source flow/$level/settings.tcl

proc fail {text} {
  puts "FAIL check-sdc-names $::level $::mode: $text"
}

foreach file [list $sdc $::env(DB_FILE)] {
  if {![file exists $file]} {
    fail "$file is missing"
    exit 1
  }
}

# ---------------------------------------------------------------
# Placed tile and slow libraries
# ---------------------------------------------------------------
read_db $::env(DB_FILE)
foreach lib $slow_libs { read_liberty $lib }

# Port budgets count from the ideal clock before the tree is built
set ::clock_tree_built 0

# ---------------------------------------------------------------
# Constraints as the timer reads them
# ---------------------------------------------------------------
# The timer passes an unknown object by with a warning, so every warning
# of the read fails the check. The body sets globals, because the
# redirect runs it in a scope of its own and some timers catch its error
# there.
with_output_to_variable warnings { set ::read_status [catch { read_sdc $::sdc } ::read_message] }

set failed 0
set warning_count 0
foreach line [split $warnings \n] {
  if {![regexp {^\[WARNING ([A-Z]+-[0-9]+)\]\s*(.*)$} $line -> id text]} continue
  incr warning_count
  set failed 1

  # Object not found, and a command left with no object
  if {$id in {STA-0349 STA-0351 STA-0361 STA-0363 STA-0366 STA-0471}} {
    fail "$sdc names an object that matches nothing ($id $text)"
  } else {
    fail "$sdc reads with a warning ($id $text)"
  }
}
if {$::read_status} {
  fail "$sdc does not read: $::read_message"
  set failed 1
}

# ---------------------------------------------------------------
# Each name in the text against the tile
# ---------------------------------------------------------------
# A list in one query passes as long as one of its names matches, so
# each name is looked up on its own, with the query's options.
set file [open $sdc]
set text [read $file]
close $file

set commands {}
set command ""
foreach line [split $text \n] {
  if {$command eq "" && [regexp {^\s*(#|$)} $line]} continue
  append command $line \n
  if {[string index $line end] eq "\\" || ![info complete $command]} continue
  lappend commands $command
  set command ""
}
if {$command ne ""} {
  fail "$sdc ends inside a command"
  set failed 1
}

set name_count 0
foreach command $commands {
  foreach {query kind arguments} [regexp -all -inline {\[\s*get_(ports|pins|cells|nets|clocks)\s+([^\]\[]*)\]} $command] {
    if {[catch { set words [lrange $arguments 0 end] }]} {
      fail "$sdc has a query that does not parse: $query"
      set failed 1
      continue
    }
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $words]} {incr index} {
      set word [lindex $words $index]
      switch -glob -- $word {
        -filter -
        -of_objects { lappend options $word [lindex $words [incr index]] }
        -*          { lappend options $word }
        default     { lappend patterns $word }
      }
    }
    foreach pattern $patterns {
      foreach name $pattern {
        if {[string match {*[$]*} $name]} continue
        incr name_count
        if {![llength [get_$kind -quiet {*}$options $name]]} {
          set query_options [expr {[llength $options] ? " ($options)" : ""}]
          fail "$sdc names $kind $name$query_options, which matches nothing"
          set failed 1
        }
      }
    }
  }
}

# ---------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------
puts [format "FIGURE sdc_names %-10s %-8s commands %4d  names %4d  warnings %3d" \
  $level $mode [llength $commands] $name_count $warning_count]
if {$failed} { exit 1 }
puts "PASS check-sdc-names $level $mode: [llength $commands] commands, every name matched"
