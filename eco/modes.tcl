# ---------------------------------------------------------------
# modes.tcl  Capture mode scenes for the ECO
# ---------------------------------------------------------------

# The tile's capture constraints take the pin offset budget of their
# corner from SIGNOFF_CORNER, so each corner gets a mode of its own,
# with one scene, read after the functional and shift modes.
proc read_capture {capture_sdc slow_libs fast_libs clock_slew} {
  set scenes [lmap scene [sta::scenes] {$scene name}]
  foreach {mode corner libs} [list capture_ss SS $slow_libs capture_ff FF $fast_libs] {
    set scene [dict get {capture_ss capture_slow capture_ff capture_fast} $mode]
    set_mode $mode
    if {$scene ni $scenes} {
      define_scene $scene -mode $mode -liberty $libs
    }
    set ::env(SIGNOFF_CORNER) $corner
    read_sdc -mode $mode $capture_sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
    set_max_transition -clock_path $clock_slew [all_clocks]
  }
  unset ::env(SIGNOFF_CORNER)
  set_mode func
}

# Worst hold slack of the capture scenes, in seconds
proc capture_hold {} {
  expr {min([sta::worst_slack_scene [sta::find_scene capture_slow] min],
             [sta::worst_slack_scene [sta::find_scene capture_fast] min])}
}
