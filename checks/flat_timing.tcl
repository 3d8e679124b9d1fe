# ---------------------------------------------------------------
# flat_timing.tcl  Flat skew and slack of the top with its tiles
# ---------------------------------------------------------------

set mode   $::env(MODE)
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
    puts "FAIL check-flat-timing $mode $corner: no stream ports of c${k}_clk"
    exit 1
  }
  set_input_delay  -clock $clock -max 450 $stream_inputs
  set_input_delay  -clock $clock -min 0   $stream_inputs
  set_output_delay -clock $clock -max 450 $stream_outputs
  set_output_delay -clock $clock -min 0   $stream_outputs
}

# In shift and capture the top times the streams against the mean arrival
# of scan_clk, which flat lands among the tiles' ring-domain registers,
# some 110 ps after the tiles' cluster port registers at FF. Those sit on
# a short branch of their own, so the stream outputs are timed from the
# scan_clk port, as the tiles' capture constraints time them from their
# scan_clk pin. The stream inputs keep the mean.
if {$mode in {shift capture} && $report eq "timing"} {
  set stream_outputs [get_ports -quiet -filter "direction == output" {c*_s_t* c*_m_t*}]
  if {[llength $stream_outputs] == 0} {
    puts "FAIL check-flat-timing $mode $corner: no stream outputs"
    exit 1
  }
  set_output_delay -clock scan_clk -max 4000 $stream_outputs
  set_output_delay -clock scan_clk -min 0    $stream_outputs
}

# The top's own sign-off counts its other ports from the mean clock
# arrival at its own registers, since the tiles are macros there. Flat,
# the SDC's mean would take in the tiles' registers, some 40 ps later, so
# these ports are timed again from the register of the top that lies
# nearest the mean of the top's own registers.
proc top_reference_pin {clock} {
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[string match u_stop*/* [get_full_name $pin]]} continue
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late]} {
      dict set arrivals $pin [expr {($early + $late) / 2.0}]
    }
  }
  if {![dict size $arrivals]} { return "" }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set best ""
  set gap 1e9
  dict for {pin time} $arrivals {
    if {abs($time - $mean) < $gap} {
      set gap  [expr {abs($time - $mean)}]
      set best $pin
    }
  }
  return $best
}

if {$::env(CLOCK_TREE_BUILT) && $report eq "timing" && $top eq "chobe_ring"} {
  if {$mode eq "func"} {
    set port_clock ring_clk
    set port_max   380
    set top_inputs  [get_ports -quiet -filter "direction == input"  {host_s_t* host_m_t*}]
    set top_outputs [get_ports -quiet -filter "direction == output" {host_s_t* host_m_t* stop_fault*}]
  } else {
    set port_clock scan_clk
    set port_max   4000
    set top_inputs  [get_ports -quiet -filter "direction == input"  {scan_in* host_s_t* host_m_t* ring_rst_n c*_rst_n}]
    set top_outputs [get_ports -quiet -filter "direction == output" {scan_out* host_s_t* host_m_t* stop_fault*}]
  }
  set reference [top_reference_pin $port_clock]
  if {$reference eq "" || ![llength $top_inputs] || ![llength $top_outputs]} {
    puts "FAIL check-flat-timing $mode $corner: no register of the top's own on $port_clock, or no host ports"
    exit 1
  }
  puts "Top ports timed from [get_full_name $reference]"
  set_input_delay  -clock $port_clock -reference_pin $reference -max $port_max $top_inputs
  set_input_delay  -clock $port_clock -reference_pin $reference -min 0 $top_inputs
  set_output_delay -clock $port_clock -reference_pin $reference -max $port_max $top_outputs
  set_output_delay -clock $port_clock -reference_pin $reference -min 0 $top_outputs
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

proc picoseconds {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# ---------------------------------------------------------------
# Clock muxes
# ---------------------------------------------------------------
# Synthesis turns each clock mux into plain logic, so a mux is found as
# the first cell past the buffers and inverters of its functional clock
# port. Registers on the way are passed over.
set register_cells [dict create]
foreach cell [all_registers] {
  dict set register_cells $cell 1
}

proc cells_past_buffers {port} {
  set found {}
  set seen  [dict create]
  set nets  [get_nets -quiet -of_objects [get_ports -quiet $port]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![$pin is_leaf] || ![$pin is_load]} continue
      set cell [$pin instance]
      if {[dict exists $seen $cell]} continue
      dict set seen $cell 1
      set master [$cell liberty_cell]
      if {[$master is_buffer] || [$master is_inverter]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend nets [$output net]
        }
      } elseif {![dict exists $::register_cells $cell]} {
        lappend found $cell
      }
    }
    $pins finish
  }
  return $found
}

proc output_of {cell} {
  lindex [get_pins -of_objects $cell -filter "direction == output"] 0
}

set ring_muxes    [cells_past_buffers ring_clk]
set cluster_muxes {}
foreach port [get_ports -quiet c*_clk] {
  lappend cluster_muxes {*}[cells_past_buffers [get_name $port]]
}
puts "Ring clock mux: [lmap cell $ring_muxes {get_full_name $cell}]"
puts "Cluster clock muxes: [llength $cluster_muxes]"

# ---------------------------------------------------------------
# Ring-domain skew
# ---------------------------------------------------------------
# Skew is the spread of the ring-domain clock's arrival over every
# register of both levels. The OCV derates are taken off first, so that
# the spread is that of the tree alone and not the early and late margins.
proc latency_spread {clock} {
  set text [capture [list report_clock_latency -clock $clock -digits 1]]
  puts $text
  set rising [string first "rise -> rise" $text]
  if {$rising < 0
      || ![regexp -line {^\s*([-+]?[0-9.]+)\s+([-+]?[0-9.]+)\s+latency\s*$} \
             [string range $text $rising end] -> earliest latest]} {
    return {}
  }
  list $earliest $latest
}

if {$report eq "skew"} {
  unset_timing_derate

  # In shift and capture the ring domain runs on scan_clk through the
  # ring clock mux, and a clock generated on the mux output keeps its
  # registers apart from the cluster domains on the same scan_clk.
  if {$mode eq "func"} {
    set ring_clock ring_clk
  } else {
    set spread [latency_spread scan_clk]
    if {![llength $spread]} {
      puts "FAIL check-skew $mode $corner: no rising-edge latency of scan_clk in the report"
      exit 1
    }
    figure all_${mode}_registers_$corner [llength [all_registers -clock scan_clk -clock_pins]]
    figure all_${mode}_skew_ps_$corner [format %.1f [expr {[lindex $spread 1] - [lindex $spread 0]}]]

    if {[llength $ring_muxes] != 1} {
      puts "FAIL check-skew $mode $corner: [llength $ring_muxes] cells past the buffers of ring_clk, where one clock mux should be"
      exit 1
    }
    set ring_clock ring_domain_clk
    create_generated_clock -name $ring_clock -source [get_ports scan_clk] -divide_by 1 \
        [output_of [lindex $ring_muxes 0]]
    set_propagated_clock [get_clocks $ring_clock]
  }

  set registers [llength [all_registers -clock $ring_clock -clock_pins]]
  if {$registers == 0} {
    puts "FAIL check-skew $mode $corner: no register on $ring_clock"
    exit 1
  }
  set spread [latency_spread $ring_clock]
  if {![llength $spread]} {
    puts "FAIL check-skew $mode $corner: no rising-edge latency of $ring_clock in the report"
    exit 1
  }
  lassign $spread earliest latest
  set skew [expr {$latest - $earliest}]

  figure ring_${mode}_registers_$corner $registers
  figure ring_${mode}_latency_min_ps_$corner $earliest
  figure ring_${mode}_latency_max_ps_$corner $latest
  figure ring_${mode}_skew_ps_$corner [format %.1f $skew]
  if {$skew <= $::env(SKEW_MAX_PS)} {
    puts "PASS check-skew $mode $corner: [format %.1f $skew] ps"
  } else {
    puts "FAIL check-skew $mode $corner: [format %.1f $skew] ps, over $::env(SKEW_MAX_PS) ps"
  }
}

# ---------------------------------------------------------------
# Path classes
# ---------------------------------------------------------------
# A register belongs to the ring domain when its clock path passes the
# ring clock mux, and to a cluster domain when it passes a tile's
# cluster or port clock mux. The path pins run from the endpoint back
# to the clock port, so the launch clock path follows the startpoint.
set domain_of [dict create]
foreach cell $ring_muxes {
  dict set domain_of [output_of $cell] ring
}
foreach cell $cluster_muxes {
  dict set domain_of [output_of $cell] cluster
}

proc clock_domain {pins} {
  foreach pin $pins {
    if {[dict exists $::domain_of $pin]} {
      return [dict get $::domain_of $pin]
    }
  }
  return ""
}

proc launch_clock_pins {end} {
  set pins [[$end path] pins]
  set start [lsearch -exact $pins [get_property $end startpoint]]
  if {$start < 0} {
    return {}
  }
  lrange $pins [expr {$start + 1}] end
}

proc capture_clock_pins {end} {
  set path [$end target_clk_path]
  if {$path eq "NULL"} {
    return {}
  }
  $path pins
}

proc path_class {end} {
  set start  [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set from_port [$start is_top_level_port]
  if {[$end check_role] in {recovery removal}
      || ($from_port && [regexp {^(ring_rst_n|c[0-9]+_rst_n)$} [get_full_name $start]])} {
    return reset
  }
  if {$from_port || [$finish is_top_level_port]} {
    return port
  }
  set launch  [clock_domain [launch_clock_pins $end]]
  set capture [clock_domain [capture_clock_pins $end]]
  if {$launch eq "" || $capture eq ""} {
    return undecided
  }
  expr {$launch eq $capture ? "inside" : "crossing"}
}

# Launch clock arrival at the register's clock pin, in ps
proc launch_arrival {end side} {
  set pins [launch_clock_pins $end]
  if {![llength $pins]} {
    return "-"
  }
  set arrival [get_property [lindex $pins 0] arrival_${side}_rise]
  if {![string is double -strict $arrival]} {
    return "-"
  }
  format %.1f $arrival
}

# ---------------------------------------------------------------
# Setup and hold
# ---------------------------------------------------------------
# Failing endpoints are counted by class for the record. The search
# takes one path an endpoint and stops at a few thousand a path group,
# which keeps a session short where a mode fails wholesale.
set failing_limit 3000

if {$report eq "timing"} {
  foreach check {setup hold} side {max min} {
    set what "check-flat-timing $mode $check $corner"
    set wns [number_from [capture [list report_worst_slack -$side -digits 1]] {([-+]?[0-9]+\.[0-9]+)} $what]
    set tns [number_from [capture [list report_tns -$side -digits 1]] {([-+]?[0-9]+\.[0-9]+)} $what]
    figure flat_${mode}_${check}_wns_ps_$corner $wns
    figure flat_${mode}_${check}_tns_ps_$corner $tns

    # Five worst endpoints
    set worst [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    puts "Five worst $check endpoints, $mode $corner (ps)"
    puts [format "%9s %9s %9s  %s" slack launch capture "startpoint -> endpoint"]
    foreach end [lrange $worst 0 4] {
      puts [format "%9.1f %9s %9s  %s -> %s" [get_property $end slack] [launch_arrival $end $side] \
                [picoseconds [$end target_clk_delay]] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    puts ""

    # Failing endpoints by class
    set counts [dict create crossing 0 inside 0 reset 0 port 0 undecided 0]
    set failing [find_timing_paths -path_delay $side -group_path_count $failing_limit \
                     -endpoint_path_count 1 -slack_max 0]
    set classified 0
    foreach end $failing {
      if {[$end slack] >= 0} continue
      set class [path_class $end]
      dict incr counts $class
      incr classified
      if {$class eq "undecided" && [dict get $counts undecided] <= 3} {
        puts "Undecided: [get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
      }
    }
    set total [sta::endpoint_violation_count $side]
    figure flat_${mode}_${check}_failing_$corner $total
    dict for {class count} $counts {
      figure flat_${mode}_${check}_failing_${class}_$corner $count
    }
    if {$classified < $total} {
      puts "Classes cover $classified of $total failing endpoints, past that the report stops."
    }

    report_checks -path_delay $side -digits 1
    set floor [expr {$check eq "setup" ? $::env(SETUP_MIN_PS) : $::env(HOLD_MIN_PS)}]
    if {$wns >= $floor} {
      puts "PASS $what: worst slack $wns ps, at least $floor ps"
    } else {
      puts "FAIL $what: worst slack $wns ps, under $floor ps, total $tns ps"
    }
  }
}

# ---------------------------------------------------------------
# Link port minimums
# ---------------------------------------------------------------
# A tile's minimum input and output delays on its ring ports count from
# the mean clock arrival at its ring registers, early for an input, which
# launches, and late for an output, which the timer captures. Flat, the
# earliest data at each input is measured against the early mean. At each
# output, the earliest arrival that the top's link register allows is its
# arrival less its hold slack, taken against the late mean. The tile's own
# timing starts its clock at its ring_clk pin, so both figures lose the
# spread between early and late arrival there. Pins are read at the
# tile's port buffers, which sit against the tile's edge.
proc port_buffer_pin {tile port direction} {
  set net [get_nets -quiet $tile/$port]
  if {$net eq ""} { return "" }
  set side [expr {$direction eq "input" ? "is_load" : "is_driver"}]
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[$pin is_leaf] && [$pin $side] && [string match $tile/* [get_full_name $pin]]} { return $pin }
  }
  return ""
}

proc earliest {pin} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_min_$edge]
    if {[string is double -strict $value]} { lappend values $value }
  }
  if {![llength $values]} { return "" }
  tcl::mathfunc::min {*}$values
}

if {$report eq "links"} {
  set groups {
    link_input     input  {cw_in_* ccw_in_*}
    control_input  input  {slot_sync ring_rst_n}
    link_output    output {cw_out_* ccw_out_*}
    fault_output   output {stop_fault}
  }
  set ring_clock [expr {$mode eq "func" ? "ring_clk" : "scan_clk"}]
  set tiles [lsort [lmap cell [get_cells -filter "ref_name == ring_stop" *] {get_full_name $cell}]]
  if {![llength $tiles]} {
    puts "FAIL check-link-minimum $mode $corner: no tile in the top"
    exit 1
  }
  foreach {group direction patterns} $groups { set bound($group) 1e9 }

  foreach tile $tiles {
    set early_arrivals {}
    set late_arrivals {}
    foreach pin [all_registers -clock $ring_clock -clock_pins] {
      if {![string match $tile/* [get_full_name $pin]]} continue
      set early [get_property $pin arrival_min_rise]
      set late  [get_property $pin arrival_max_rise]
      if {[string is double -strict $early] && [string is double -strict $late]} {
        lappend early_arrivals $early
        lappend late_arrivals $late
      }
    }
    if {![llength $early_arrivals]} {
      puts "FAIL check-link-minimum $mode $corner: no ring register clock arrival in $tile"
      exit 1
    }
    set early_mean [expr {[tcl::mathop::+ {*}$early_arrivals] / [llength $early_arrivals]}]
    set late_mean  [expr {[tcl::mathop::+ {*}$late_arrivals] / [llength $late_arrivals]}]
    set clock_pin [port_buffer_pin $tile ring_clk input]
    if {$clock_pin eq ""} {
      puts "FAIL check-link-minimum $mode $corner: no load on $tile/ring_clk"
      exit 1
    }
    set pin_spread [expr {[get_property $clock_pin arrival_max_rise] - [get_property $clock_pin arrival_min_rise]}]
    puts [format "links: %-8s %5d registers, mean clock arrival %.1f ps early, %.1f ps late, %.1f ps apart at ring_clk" \
      $tile [llength $early_arrivals] $early_mean $late_mean $pin_spread]

    foreach {group direction patterns} $groups {
      set worst 1e9
      set worst_port ""
      foreach pattern $patterns {
        foreach port [get_pins -quiet $tile/$pattern] {
          set name [lindex [split [get_full_name $port] /] end]
          set pin [port_buffer_pin $tile $name $direction]
          if {$pin eq ""} {
            puts "FAIL check-link-minimum $mode $corner: no port buffer on $tile/$name"
            exit 1
          }
          set arrival [earliest $pin]
          if {$arrival eq ""} {
            puts "FAIL check-link-minimum $mode $corner: no early arrival at $tile/$name"
            exit 1
          }
          if {$direction eq "input"} {
            set minimum [expr {$arrival - $early_mean - $pin_spread}]
          } else {
            set ends [find_timing_paths -through $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
            if {![llength $ends]} {
              # In shift the top's link registers take no hold check on D.
              if {$mode eq "shift"} { continue }
              puts "FAIL check-link-minimum $mode $corner: no hold path through $tile/$name"
              exit 1
            }
            set slack [get_property [lindex $ends 0] slack]
            set minimum [expr {$late_mean - ($arrival - $slack) - $pin_spread}]
          }
          if {$minimum < $worst} {
            set worst $minimum
            set worst_port $name
          }
        }
      }
      if {$worst_port eq "" && $direction eq "output" && $mode eq "shift"} {
        puts "links: $tile $group has no hold check in shift, where the top's constraints drop hold into its scan flops' D pins"
        continue
      }
      if {$worst_port eq ""} {
        puts "FAIL check-link-minimum $mode $corner: no $group port on $tile"
        exit 1
      }
      puts [format "links: %-8s %-14s least minimum delay %7.1f ps at %s" $tile $group $worst $worst_port]
      set bound($group) [expr {min($bound($group), $worst)}]
    }
  }
  foreach {group direction patterns} $groups {
    if {$bound($group) < 1e8} { figure ${group}_minimum_ps_${mode}_$corner [format %.1f $bound($group)] }
  }
}

# With BUDGET_SDC, each measured minimum must be no tighter than the
# budget of the tile's constraints for this mode.
if {$report eq "links"} {
  if {![info exists ::env(BUDGET_SDC)]} {
    puts "FAIL check-link-minimum $mode $corner: no BUDGET_SDC given"
    exit 1
  }
  set file [open $::env(BUDGET_SDC)]
  set text [read $file]
  close $file
  foreach {group direction patterns} $groups {
    if {![regexp "(?n)^set ${group}_min\\s+(\[-0-9.\]+)" $text -> budget]} {
      if {$group in {control_input fault_output} && $mode ne "func"} { continue }
      puts "FAIL check-link-minimum $mode $corner: no ${group}_min in $::env(BUDGET_SDC)"
      exit 1
    }
    if {$bound($group) > 1e8} {
      puts "NOTE check-link-minimum $mode $corner $group: no hold check in this mode, not measured"
    } elseif {$bound($group) >= $budget} {
      puts [format "PASS check-link-minimum %s %s %s: %.1f ps, budget %.1f ps" $mode $corner $group $bound($group) $budget]
    } else {
      puts [format "FAIL check-link-minimum %s %s %s: %.1f ps, tighter than the budget of %.1f ps" $mode $corner $group $bound($group) $budget]
    }
  }
}
