# ---------------------------------------------------------------
# summary.tcl  Stage figures for the run table
# ---------------------------------------------------------------

# Functional setup is read at the slow corner and hold at the fast one,
# each as worst slack and total negative slack. Shift adds its worst
# hold over both corners. The timer answers in seconds.
proc ps {seconds} {
  return [format %.1f [expr {1e12 * $seconds}]]
}

proc timing_figures {} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set figures [list \
    setup_ws_ps  [ps [sta::worst_slack_scene $slow max]] \
    setup_tns_ps [ps [sta::total_negative_slack_scene_cmd $slow max]] \
    hold_ws_ps   [ps [sta::worst_slack_scene $fast min]] \
    hold_tns_ps  [ps [sta::total_negative_slack_scene_cmd $fast min]]]
  if {[lsearch [lmap scene [sta::scenes] {$scene name}] shift_fast] >= 0} {
    set shift_hold [expr {min([sta::worst_slack_scene [sta::find_scene shift_slow] min], \
                              [sta::worst_slack_scene [sta::find_scene shift_fast] min])}]
    lappend figures shift_hold_ws_ps [ps $shift_hold]
  }
  if {[lsearch [lmap scene [sta::scenes] {$scene name}] capture_fast] >= 0} {
    lappend figures capture_setup_ws_ps [ps [sta::worst_slack_scene [sta::find_scene capture_slow] max]]
    lappend figures capture_hold_ws_ps [ps [capture_hold]]
  }
  return $figures
}

proc cell_figures {} {
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]} { continue }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  return [list cells $cells cell_area_um2 [format %.1f $area] utilization_pct [format %.1f [expr {100 * $area / $core_area}]]]
}

# One "name value" line for each figure, in the order given.
proc write_summary {path figures} {
  set file [open $path w]
  foreach {name value} $figures {
    puts $file [format "%-18s %s" $name $value]
  }
  close $file
  puts "summary: [join $figures { }]"
}

# Worst slack of the paths that neither start nor end at a port of the
# level, in ps, or "none". A port's name holds no hierarchy separator.
proc internal_slack {scene path_delay} {
  set paths [find_timing_paths -path_delay $path_delay -scenes [list $scene] -sort_by_slack \
    -group_path_count 20000 -endpoint_path_count 1]
  foreach path $paths {
    set from [get_full_name [get_property $path startpoint]]
    set to   [get_full_name [get_property $path endpoint]]
    if {[string first / $from] >= 0 && [string first / $to] >= 0} {
      return [format %.1f [get_property $path slack]]
    }
  }
  return none
}
