# ---------------------------------------------------------------
# hold_cells.tcl  Hold cells of one layout by cause
# ---------------------------------------------------------------

source $::env(SETTINGS)
source flow/modes.tcl
set_thread_count $threads
set level  $::env(LEVEL)
set report $::env(REPORT)

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
if {$level eq "chobe_ring"} {
  read_liberty -corner slow $tile_slow_lib
  read_liberty -corner fast $tile_fast_lib
  set slow_libs [concat $slow_libs $tile_slow_lib]
  set fast_libs [concat $fast_libs $tile_fast_lib]
}
read_db $::env(DATABASE)
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

proc read_all_modes {} {
  global slow_libs fast_libs clock_slew
  read_modes $::env(SDC_FILE) $::env(SHIFT_SDC_FILE) $slow_libs $fast_libs $clock_slew
  read_capture $::env(CAPTURE_SDC_FILE) $slow_libs $fast_libs $clock_slew
}

# ---------------------------------------------------------------
# Hold cells and the stage that added each
# ---------------------------------------------------------------
# A hold cell is a delay cell or a buffer that a hold repair named.
# Port buffers that the hold repair resized to delay cells keep their
# port kind and are counted apart.
proc hold_kind {inst} {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match input* $name] || [string match output* $name] || [string match port_buffer_* $name]} {
    return [expr {[string match HB* $master] ? "resized_port" : ""}]
  }
  if {[string match hold* $name] || [string match eco_hold* $name] || [string match HB* $master]} {
    return hold
  }
  return ""
}

set hold_cells {}
set resized_ports 0
foreach inst [$block getInsts] {
  switch [hold_kind $inst] {
    hold         { lappend hold_cells $inst }
    resized_port { incr resized_ports }
  }
}

# Each earlier stage's names are listed in a file of its own, oldest first.
set stage_of {}
foreach {stage file} $::env(STAGE_LISTS) {
  set channel [open $file]
  foreach name [split [string trim [read $channel]] \n] {
    if {![dict exists $stage_of $name]} { dict set stage_of $name $stage }
  }
  close $channel
}
set last_stage $::env(LAST_STAGE)

# ---------------------------------------------------------------
# Endpoints that each hold cell serves
# ---------------------------------------------------------------
proc is_register {inst} {
  regexp {^(SDF|DFF|DLL|DHL|ICG)} [[$inst getMaster] getName]
}

# Timer names carry no escapes, database names do.
proc iterm_name {iterm} {
  return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc db_inst {name} {
  global block
  return [$block findInst [string map {[ \\[ ] \\]} $name]]
}

set hold_set [dict create]
foreach inst $hold_cells { dict set hold_set [$inst getName] 1 }

# Loads reached from a cell through other hold cells
proc loads_beyond {inst} {
  global hold_set
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    foreach bterm [$net getBTerms] { lappend loads [list port [$bterm getName]] }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} { continue }
      set next [$load getInst]
      if {[dict exists $hold_set [$next getName]]} {
        lappend loads {*}[loads_beyond $next]
      } else {
        lappend loads [list pin [iterm_name $load] $next]
      }
    }
  }
  return $loads
}

extract_parasitics -ext_model_file $rcx_rules
set spef [file join [file dirname $report] [file rootname [file tail $report]].spef]
write_spef $spef
set ::clock_tree_built 1
read_all_modes
read_spef $spef
read_all_modes
set fast_scenes {fast shift_fast capture_fast}
set all_scenes  {slow fast shift_slow shift_fast capture_slow capture_fast}

set cells_of {}
set endpoint_of_cell {}
foreach inst $hold_cells {
  set endpoints {}
  foreach load [loads_beyond $inst] {
    if {[lindex $load 0] eq "port"} {
      lappend endpoints [lindex $load 1]
      continue
    }
    set pin  [lindex $load 1]
    set next [lindex $load 2]
    if {[is_register $next] || [[$next getMaster] getType] eq "BLOCK"} {
      lappend endpoints $pin
      continue
    }
    # A cell ahead of logic serves every endpoint whose early path passes it.
    foreach end [find_timing_paths -through [get_pins $pin] -path_delay min -scenes $fast_scenes \
                   -group_path_count 2000 -endpoint_path_count 1] {
      lappend endpoints [get_full_name [$end pin]]
    }
  }
  set endpoints [lsort -unique $endpoints]
  dict set endpoint_of_cell [$inst getName] $endpoints
  foreach endpoint $endpoints { dict lappend cells_of $endpoint [$inst getName] }
}
set endpoints [dict keys $cells_of]
puts "hold_cells: [llength $hold_cells] cells, [llength $endpoints] endpoints, $resized_ports resized port buffers"

proc endpoint_objects {names} {
  set objects {}
  foreach name $names {
    if {[string first / $name] >= 0} {
      lappend objects [get_pins [string map {[ \\[ ] \\]} $name]]
    } else {
      lappend objects [get_ports $name]
    }
  }
  return $objects
}
set endpoint_objects [endpoint_objects $endpoints]

# Worst hold slack (ps) and its startpoint at each endpoint in a scene
proc endpoint_slacks {objects scene} {
  set result {}
  foreach end [find_timing_paths -to $objects -path_delay min -scenes $scene \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    set name  [get_full_name [$end pin]]
    set start [get_full_name [get_property $end startpoint]]
    if {![dict exists $result $name]} {
      dict set result $name [list [expr {[$end slack] * 1e12}] $start]
    }
  }
  return $result
}

foreach scene $all_scenes {
  set extracted($scene) [endpoint_slacks $endpoint_objects $scene]
}

# ---------------------------------------------------------------
# Clock leaf and domain of each register
# ---------------------------------------------------------------
set skip_pins {ENA SE S S0 S1 SN}
proc clock_roots {net} {
  global roots_of skip_pins
  set key [$net getName]
  if {[info exists roots_of($key)]} { return $roots_of($key) }
  set roots {}
  foreach bterm [$net getBTerms] { lappend roots [$bterm getName] }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    foreach iterm [[$driver getInst] getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $skip_pins} { continue }
      set input [$iterm getNet]
      if {$input ne "NULL"} { lappend roots {*}[clock_roots $input] }
    }
  }
  set roots_of($key) [lsort -unique $roots]
  return $roots_of($key)
}

proc register_clock {inst_name} {
  global block
  set inst [db_inst $inst_name]
  if {$inst eq "NULL"} { return {} }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return {} }
  set leaf [[$clock getNet] getName]
  set roots [clock_roots [$clock getNet]]
  set domain other
  if {[lsearch -glob $roots c*_clk] >= 0 || "clu_clk" in $roots} {
    set domain cluster
  } elseif {"ring_clk" in $roots} {
    set domain ring
  }
  return [list $leaf $domain]
}

# ---------------------------------------------------------------
# Chain stitches across clock leaves and domains
# ---------------------------------------------------------------
# Each scan input is traced back through its hold cells to the register
# before it in its chain.
set stitches 0
set across_leaf 0
set across_domain 0
set leaf_at_latch 0
set domain_at_latch 0
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} { continue }
  set driver [[$scan_input getNet] getFirstOutput]
  while {$driver ne "NULL" && [dict exists $hold_set [[$driver getInst] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver eq "NULL" || ![is_register [$driver getInst]]} { continue }
  incr stitches
  set launch  [register_clock [string map {\\ ""} [[$driver getInst] getName]]]
  set capture [register_clock [string map {\\ ""} [$inst getName]]]
  if {![llength $launch] || ![llength $capture]} {
    puts "FAIL hold_cells: no clock found for the stitch into [$inst getName]"
    exit 1
  }
  set latch   [regexp {^(DLL|DHL)} [[[$driver getInst] getMaster] getName]]
  if {[lindex $launch 0] ne [lindex $capture 0]} { incr across_leaf; if {$latch} { incr leaf_at_latch } }
  if {[lindex $launch 1] ne [lindex $capture 1]} { incr across_domain; if {$latch} { incr domain_at_latch } }
}
puts "hold_cells: stitches $stitches across_leaf $across_leaf (from a lockup latch $leaf_at_latch)\
 across_domain $across_domain (from a lockup latch $domain_at_latch)"

# ---------------------------------------------------------------
# The same endpoints without any hold cell
# ---------------------------------------------------------------
# Both states are timed on the placement estimate, so that the change
# is the cells' alone. The slack without cells is the extracted slack
# less that change.
estimate_parasitics -placement
read_all_modes
foreach scene $all_scenes {
  set estimated($scene) [endpoint_slacks $endpoint_objects $scene]
}

set removable {}
set master_of {}
foreach inst $hold_cells {
  dict set master_of [$inst getName] [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} { $net setDoNotTouch 0 }
  }
  lappend removable [$inst getName]
}
remove_buffers [get_cells $removable]
set left 0
foreach name $removable {
  if {[$block findInst $name] ne "NULL"} { incr left }
}
if {$left > 0} {
  puts "FAIL hold_cells: $left hold cells could not be removed"
  exit 1
}
estimate_parasitics -placement
read_all_modes
set endpoint_objects [endpoint_objects $endpoints]
foreach scene $all_scenes {
  set bare($scene) [endpoint_slacks $endpoint_objects $scene]
}

# ---------------------------------------------------------------
# Path class of each endpoint
# ---------------------------------------------------------------
proc port_class {port} {
  foreach {class patterns} {
    link_input      {cw_in_* ccw_in_*}
    ring_control    {slot_sync ring_rst_n}
    cluster_stream  {clu_s_t* clu_m_tready c*_s_t* c*_m_tready}
    host_stream     {host_*}
    scan_port       {scan_in* scan_out*}
    link_output     {cw_out_* ccw_out_*}
    cluster_output  {clu_s_tready clu_s_tspace* clu_m_t*}
  } {
    foreach pattern $patterns {
      if {[string match $pattern $port]} { return $class }
    }
  }
  return other_port
}

proc classify {endpoint start} {
  global level block
  set end_inst  [lindex [split $endpoint /] 0]
  set end_pin   [lindex [split $endpoint /] end]
  set start_inst [lindex [split $start /] 0]
  set start_is_port [expr {[string first / $start] < 0}]
  set end_is_port   [expr {[string first / $endpoint] < 0}]
  set end_block [expr {!$end_is_port && [[[db_inst $end_inst] getMaster] getType] eq "BLOCK"}]
  set start_block [expr {!$start_is_port && [[[db_inst $start_inst] getMaster] getType] eq "BLOCK"}]

  if {$level eq "chobe_ring"} {
    if {$end_pin eq "scan_in" || [string match scan_in* $end_pin] || ($start_block && [string match scan_out* [lindex [split $start /] end]])} {
      return scan_stitch
    }
    if {$start_is_port && [port_class $start] eq "cluster_stream"} { return cluster_strip }
    if {$end_is_port && [port_class $endpoint] in {cluster_stream cluster_output}} { return cluster_strip }
    if {$start_block && !$end_block} { return tile_output_to_link }
    if {$end_block && !$start_block && !$start_is_port} { return link_to_tile_input }
    if {$start_is_port} { return [port_class $start] }
    if {$end_is_port} { return [port_class $endpoint] }
    return register_to_register
  }

  if {$end_is_port} { return tile_output }
  if {$end_pin eq "SI"} { return scan_stitch }
  if {$start_is_port} {
    set class [port_class $start]
    return [expr {$class eq "other_port" ? "other_port" : $class}]
  }
  set launch  [register_clock $start_inst]
  set capture [register_clock $end_inst]
  if {[string match -nocase *reset* $start_inst] || [string match -nocase *rst* $start_inst]} {
    return reset
  }
  if {[lindex $launch 1] ne [lindex $capture 1]} { return crossing }
  return register_to_register
}

# ---------------------------------------------------------------
# Table of endpoints
# ---------------------------------------------------------------
proc ps {value} { format %.1f $value }
set modes {func {slow fast} shift {shift_slow shift_fast} capture {capture_slow capture_fast}}

set channel [open $report w]
puts $channel [join {endpoint class cells stages modes_needed
  func_ff_with func_ff_without shift_ff_with shift_ff_without capture_ff_with capture_ff_without
  worst_without_ps worst_scene start} \t]
foreach endpoint $endpoints {
  set worst 1e9
  set worst_scene ""
  set worst_start ""
  set needed {}
  foreach {mode scenes} $modes {
    set mode_worst 1e9
    foreach scene $scenes {
      if {![dict exists $bare($scene) $endpoint]} { continue }
      lassign [dict get $bare($scene) $endpoint] slack start
      set delta 0
      if {[dict exists $extracted($scene) $endpoint] && [dict exists $estimated($scene) $endpoint]} {
        set delta [expr {[lindex [dict get $extracted($scene) $endpoint] 0] - [lindex [dict get $estimated($scene) $endpoint] 0]}]
      }
      set without [expr {$slack + $delta}]
      set without_of($scene) $without
      if {$without < $mode_worst} { set mode_worst $without }
      if {$without < $worst} {
        set worst $without
        set worst_scene $scene
        set worst_start $start
      }
    }
    if {$mode_worst < 0} { lappend needed $mode }
  }
  if {$worst_start eq "" && [dict exists $extracted(fast) $endpoint]} {
    set worst_start [lindex [dict get $extracted(fast) $endpoint] 1]
  }
  set class [classify $endpoint $worst_start]
  set cells [dict get $cells_of $endpoint]
  set stages [lsort -unique [lmap cell $cells {
    expr {[dict exists $stage_of $cell] ? [dict get $stage_of $cell] : $last_stage}
  }]]
  set row [list $endpoint $class [llength $cells] [join $stages ,] [expr {[llength $needed] ? [join $needed ,] : "margin"}]]
  foreach scene {fast shift_fast capture_fast} {
    lappend row [expr {[dict exists $extracted($scene) $endpoint] ? [ps [lindex [dict get $extracted($scene) $endpoint] 0]] : "-"}]
    lappend row [expr {[info exists without_of($scene)] ? [ps $without_of($scene)] : "-"}]
  }
  lappend row [ps $worst] $worst_scene $worst_start
  puts $channel [join $row \t]
  array unset without_of
}
close $channel

# ---------------------------------------------------------------
# Table of cells
# ---------------------------------------------------------------
set channel [open [file rootname $report].cells.tsv w]
puts $channel [join {cell master stage endpoints} \t]
foreach name $removable {
  puts $channel [join [list $name [dict get $master_of $name] \
    [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : $last_stage}] \
    [join [dict get $endpoint_of_cell $name] ,]] \t]
}
close $channel

# ---------------------------------------------------------------
# Cells by stage
# ---------------------------------------------------------------
set stage_count {}
foreach name $removable {
  dict incr stage_count [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : $last_stage}]
}
puts "hold_cells: by stage $stage_count"
