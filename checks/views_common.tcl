# ---------------------------------------------------------------
# views_common.tcl  Shared steps of the timing view check
# ---------------------------------------------------------------

set check_name check-views-timing

proc fail {text} {
  puts "FAIL $::check_name $::session: $text"
  exit 1
}

proc require_files {files} {
  foreach file $files {
    if {![file exists $file] || [file size $file] == 0} { fail "$file is missing or empty" }
  }
}

# The kit's clock gates carry a condition (ENA or SE) on the falling arc
# from CLK to GCLK, which sign-off takes out of its libraries. Copies
# without it are read instead, as sign-off times every gated clock.
proc gate_libs {libs} {
  lmap lib $libs { expr {[string match *_SEQ_* $lib] ? "$::env(GATE_LIB_DIR)/[file tail $lib]" : $lib} }
}

proc corner_libs {corner} {
  gate_libs [dict get [list SS $::slow_libs TT $::typical_libs FF $::fast_libs] $corner]
}

proc read_kit {corner} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs { read_lef $lef }
  foreach lib [corner_libs $corner] { read_liberty $lib }
}

# Timed as sign-off times every session
proc signoff_settings {} {
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
}

# ---------------------------------------------------------------
# Constraint commands
# ---------------------------------------------------------------
# Splits a written SDC into whole commands, joining continued lines.
proc sdc_commands {path} {
  set file [open $path]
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
  if {$command ne ""} { fail "$path ends inside a command" }
  return $commands
}

# Every command must be one the timer knows, so that nothing is passed
# over with a warning.
set known_commands {
  current_design create_clock create_generated_clock set_clock_uncertainty
  set_propagated_clock set_clock_groups set_clock_latency set_clock_transition
  set_input_delay set_output_delay set_max_delay set_min_delay
  set_false_path set_multicycle_path set_case_analysis set_disable_timing
  set_timing_derate set_load set_driving_cell set_input_transition
  set_max_transition set_max_capacitance set_max_fanout set_clock_gating_check
}

proc command_word {command} {
  lindex [regexp -inline {^\s*(\S+)} $command] 1
}

proc check_commands {path commands} {
  foreach command $commands {
    set word [command_word $command]
    if {$word ni $::known_commands} { fail "$path: unparsed command $word" }
  }
}

# ---------------------------------------------------------------
# Output helpers
# ---------------------------------------------------------------
proc picoseconds {seconds} {
  if {![string is double -strict $seconds] || abs($seconds) > 1e-6} { return "" }
  format %.4f [expr {$seconds * 1e12}]
}

proc pin_value {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} { return "" }
  return $value
}

# ---------------------------------------------------------------
# Worst link paths of a tile
# ---------------------------------------------------------------
# The worst path into a tile through its cw_in_* and ccw_in_* pins and
# out of it through its cw_out_* and ccw_out_* pins, found by path
# search. A pin's slack property is not used, since at a view's output
# OpenROAD gave the same 15.2 ps more setup slack on every pin than the
# worst path through it. Inputs of a view end their paths at the pin,
# so they are taken with -to there and with -through in a flat netlist.

# A flat netlist names the leaf pins next to each tile pin in inner_ports
# (leaf pin to tile pin), as its paths hold leaf pins alone.
proc link_pin_of {tile path inner_ports} {
  foreach pin [$path pins] {
    set name [get_full_name $pin]
    if {[dict exists $inner_ports $name]} { return [dict get $inner_ports $name] }
    if {[regexp "^$tile/(c?cw_(in|out)_\[^/\]*)\$" $name -> port]} { return $port }
  }
  return "-"
}

proc link_worst {tile input_option {inner_ports {}}} {
  set lines {}
  foreach {direction patterns option} [list into {cw_in_* ccw_in_*} $input_option out {cw_out_* ccw_out_*} -through] {
    set pins [get_pins [lmap pattern $patterns {string cat $tile/ $pattern}]]
    foreach side {max min} {
      set worst ""
      set pin "-"
      foreach end [find_timing_paths $option $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set pin [link_pin_of $tile [$end path] $inner_ports]
        }
      }
      lappend lines [join [list $tile $direction [expr {$side eq "max" ? "setup" : "hold"}] $worst $pin] \t]
    }
  }
  return $lines
}
