# ---------------------------------------------------------------
# views_timing.tcl  Timing view of one level against its layout
# ---------------------------------------------------------------

set level   $::env(LEVEL)
set mode    $::env(MODE)
set corner  $::env(CORNER)
set session "$level $mode $corner"
source checks/views_common.tcl
source flow/$level/settings.tcl

set sdc     $::env(SDC_FILE)
set view    $::env(VIEW)
set work    $::env(WORK_DIR)
set inputs  [list $::env(NETLIST) $::env(SPEF_FILE) $sdc $view $::env(CONTEXT)]
if {$level eq "chobe_ring"} { lappend inputs $::env(TILE_VIEW) $::env(TILE_LEF) }
require_files $inputs
file mkdir $work

# ---------------------------------------------------------------
# Points of the view's tables in the level's context
# ---------------------------------------------------------------
set passes_file $work/passes.tsv
set points_file $work/points.json
set figures_file $work/figures.tsv
set python [list python3 checks/views_compare.py]
set command [list {*}$python points --view $view --level $level --context $::env(CONTEXT) \
  --passes $passes_file --points $points_file --session $session]
if {$level eq "chobe_ring"} { lappend command --sdc $sdc }
if {[catch { exec {*}$command 2>@1 } message]} { fail "points not written: $message" }
puts $message

# ---------------------------------------------------------------
# Constraints without the port environment
# ---------------------------------------------------------------
# Driving cells, input delays and loads are left out and set per pass.
# A load changed after the first timing update must be followed by the
# port nets' parasitics read again, or the timer takes the larger of the
# load and the extracted wire where it should take their sum. Port
# exceptions of set_max_delay are left out too, since the view holds
# those pins' arcs as plain checks. Source latency and the uncertainty
# between two clocks go as well, since no arc of a view holds them (the
# test-mode constraints carry the ring pin's offset budget in both).
set commands [sdc_commands $sdc]
check_commands $sdc $commands
set kept {}
set derates {}
foreach command $commands {
  set word [command_word $command]
  if {$word in {set_driving_cell set_input_delay set_input_transition set_load}} continue
  if {$word eq "set_max_delay" && [string match "*get_ports*" $command]} continue
  if {$word eq "set_clock_latency" && [string match "*-source*" $command]} continue
  if {$word eq "set_clock_uncertainty" && [regexp -- {-(rise_|fall_)?from\M} $command]} continue
  if {$word eq "set_timing_derate"} { lappend derates $command }
  lappend kept $command
}
if {![llength $derates]} { fail "$sdc sets no derate" }
set level_sdc $work/level.sdc
set file [open $level_sdc w]
puts -nonewline $file [join $kept ""]
close $file

# ---------------------------------------------------------------
# Level with its hand-off parasitics
# ---------------------------------------------------------------
read_kit $corner
if {$level eq "chobe_ring"} {
  read_lef $::env(TILE_LEF)
  read_liberty $::env(TILE_VIEW)
}
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF_FILE)
if {[catch { read_sdc $level_sdc } message]} { fail "$level_sdc does not read: $message" }
signoff_settings

# The top's shift view is written with scan_en free, which the shift
# constraints hold at 1, so that it gives its arcs.
if {$mode eq "shift" && $level eq "chobe_ring"} { unset_case_analysis [get_ports scan_en] }

# Arcs hold neither uncertainty nor source latency, which the parent's
# own constraints add at the pin.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The timing graph must exist before a pin's arrival is read.
report_worst_slack -max -digits 3

# ---------------------------------------------------------------
# Pins, their clocks and the passes
# ---------------------------------------------------------------
set file [open $passes_file]
set pass_count 0
foreach table {pin_direction pin_clocks pass_kind clock_slew data_slew port_load} { set $table [dict create] }
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    pin   { lassign $fields - pin direction clocks
            dict set pin_direction $pin $direction
            dict set pin_clocks $pin [expr {$clocks eq "-" ? {} : [split $clocks ,]}] }
    pass  { dict set pass_kind [lindex $fields 1] [lindex $fields 2]; incr pass_count }
    clock { lassign $fields - number port slew; dict set clock_slew $number $port $slew }
    slew  { lassign $fields - number port rise fall; dict set data_slew $number $port [list $rise $fall] }
    load  { lassign $fields - number port load; dict set port_load $number $port $load }
    default { fail "$passes_file: unparsed line $line" }
  }
}
close $file
if {$pass_count == 0} { fail "no pass to time" }

# Clocks defined on each clock port
set port_clocks [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict lappend port_clocks [get_full_name $source] $clock
  }
}

proc related_of {name} {
  expr {[dict exists $::pin_clocks $name] ? [dict get $::pin_clocks $name] : {}}
}

proc clocks_of {port} {
  if {![dict exists $::port_clocks $port]} { fail "no clock is defined on $port" }
  dict get $::port_clocks $port
}

set clock_ports [dict keys $port_clocks]
# Ports held constant by the mode carry no arc.
set data_inputs {}
foreach port [get_ports -filter "direction == input" *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set pin [sta::get_port_pin $port]
  if {[sta::pin_case_logic_value $pin] in {0 1} || [sta::pin_logic_value $pin] in {0 1}} continue
  lappend data_inputs $name
}

# Each data input is launched at an ideal edge of every clock whose
# checks the view holds for it. An input without checks in the view is
# launched on every clock, so that an arc that the view lacks is seen.
set launch_clocks [dict create]
foreach name $data_inputs {
  set clocks {}
  if {[llength [related_of $name]]} {
    foreach related [related_of $name] { lappend clocks {*}[clocks_of $related] }
  } else {
    set clocks [all_clocks]
  }
  set clocks [lsort -unique $clocks]
  dict set launch_clocks $name $clocks
  foreach clock $clocks {
    set_input_delay 0 -clock $clock -add_delay [get_ports $name]
  }
}

# ---------------------------------------------------------------
# Figures of one pass
# ---------------------------------------------------------------
set result [open $figures_file w]
foreach port [get_ports *] {
  puts $result "port\t[get_full_name $port]\t[get_property $port direction]"
}

# Setup is the period less the slack from an ideal launch at the port,
# hold the slack negated. A pin with more than one clock takes the worst
# path launched and captured by each clock alone. The port's launches by
# its other clocks are taken out while it is timed, since they can fill
# every path that a search keeps at an endpoint.
proc check_figure {name clock edge side} {
  set related_clocks [related_of $name]
  set period [get_property $clock period]
  if {[llength $related_clocks] == 1 && [llength [clocks_of [lindex $related_clocks 0]]] == 1} {
    set slack [pin_value [get_ports $name] slack_[expr {$side eq "max" ? "max" : "min"}]_$edge]
  } else {
    set slack ""
    set others [lsearch -all -inline -not -exact [dict get $::launch_clocks $name] $clock]
    foreach other $others { unset_input_delay -clock $other [get_ports $name] }
    set ends [find_timing_paths -${edge}_from [get_ports $name] -to $clock -path_delay $side \
                -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
      set start_clock [get_property $end startpoint_clock]
      set end_clock   [get_property $end endpoint_clock]
      if {$start_clock eq "" || $end_clock eq ""} continue
      if {[get_name $start_clock] ne [get_name $clock] || [get_name $end_clock] ne [get_name $clock]} continue
      set slack [get_property $end slack]
      break
    }
    foreach other $others { set_input_delay 0 -clock $other -add_delay [get_ports $name] }
  }
  if {$slack eq ""} { return "" }
  expr {$side eq "max" ? $period - $slack : -$slack}
}

proc measure_inputs {number} {
  foreach name $::data_inputs {
    foreach related [related_of $name] {
      foreach clock [clocks_of $related] {
        foreach edge {rise fall} {
          foreach {kind side} {setup max hold min} {
            set value [check_figure $name $clock $edge $side]
            if {$value ne ""} { set value [format %.4f $value] }
            puts $::result [join [list figure $number $kind $name $related $edge $value] \t]
          }
        }
      }
    }
  }
}

# Clock to output is the arrival at the port from an ideal edge at the
# clock pin, taken without derates, which the parent applies to the
# view's delay arcs as to any cell's.
proc measure_outputs {number} {
  foreach port [get_ports -filter "direction == output" *] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    foreach related [related_of $name] {
      foreach edge {rise fall} {
        foreach {kind side} {arrival_max max arrival_min min} {
          set value [pin_value $pin arrival_${side}_$edge]
          if {$value ne ""} { set value [format %.4f $value] }
          puts $::result [join [list figure $number $kind $name $related $edge $value] \t]
        }
      }
    }
  }
}

# ---------------------------------------------------------------
# Passes
# ---------------------------------------------------------------
# An input pass sets the slews and takes the checks with the derates.
# An output pass sets the loads and reads the output ports' parasitics
# again, so that each load is added to its wire, and takes the
# arrivals without derates.
set port_spef $work/ports.spef
if {[catch { exec {*}$python port-spef --spef $::env(SPEF_FILE) --out $port_spef --session $session 2>@1 } message]} {
  fail "port parasitics not written: $message"
}
puts $message

for {set number 0} {$number < $pass_count} {incr number} {
  set started [clock seconds]
  set kind [dict get $pass_kind $number]
  foreach port $clock_ports {
    set slew 0
    if {[dict exists $clock_slew $number $port]} { set slew [dict get $clock_slew $number $port] }
    set_input_transition $slew [get_ports $port]
  }
  if {$kind eq "input"} {
    foreach name $data_inputs {
      lassign {0 0} rise fall
      if {[dict exists $data_slew $number $name]} { lassign [dict get $data_slew $number $name] rise fall }
      set_input_transition -rise $rise [get_ports $name]
      set_input_transition -fall $fall [get_ports $name]
    }
    foreach command $derates { eval $command }
    measure_inputs $number
  } else {
    foreach port [get_ports -filter "direction == output" *] {
      set name [get_full_name $port]
      set load 0
      if {[dict exists $port_load $number $name]} { set load [dict get $port_load $number $name] }
      set_load -pin_load $load $port
    }
    read_spef -increment $port_spef
    unset_timing_derate
    measure_outputs $number
  }
  puts "pass $number $kind: [expr {[clock seconds] - $started}] s"
}
foreach command $derates { eval $command }

# ---------------------------------------------------------------
# Arcs that the timer times
# ---------------------------------------------------------------
# In the last pass, every data input with a finite slack and every
# output with an arrival from a clock needs an arc in the view.
foreach name $data_inputs {
  foreach {kind side} {setup max hold min} {
    set slack [pin_value [get_ports $name] slack_$side]
    if {$slack eq ""} continue
    set related_pins [related_of $name]
    if {![llength $related_pins]} { set related_pins - }
    foreach related $related_pins { puts $result [join [list seen $name $related $kind] \t] }
  }
}
foreach port [get_ports -filter "direction == output" *] {
  set name [get_full_name $port]
  set pin [sta::get_port_pin $port]
  foreach {kind side} {arrival_max max arrival_min min} {
    if {[pin_value $pin arrival_${side}_rise] eq "" && [pin_value $pin arrival_${side}_fall] eq ""} continue
    set related_pins [related_of $name]
    if {![llength $related_pins]} { set related_pins - }
    foreach related $related_pins { puts $result [join [list seen $name $related $kind] \t] }
  }
}

# Paths from a data input straight to an output need a port-to-port arc.
set through [find_timing_paths -from [get_ports $data_inputs] -to [get_ports -filter "direction == output" *] \
               -unconstrained -group_path_count 1000 -endpoint_path_count 1]
foreach end $through {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  if {[$start is_top_level_port] && [$finish is_top_level_port]} {
    puts $result [join [list seen [get_full_name $finish] [get_full_name $start] through_max] \t]
  }
}
close $result

# ---------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------
set command [list {*}$python compare --view $view --points $points_file --figures $figures_file \
  --tolerance $::env(TOLERANCE_PS) --session $session]
# The verdict is in the lines printed, so the session ends normally.
# They are printed one at a time, since one long print came out with a
# piece of a line repeated.
catch { exec {*}$command 2>@1 } message
foreach line [split $message \n] { puts $line }
exit 0
