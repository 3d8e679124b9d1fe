# ---------------------------------------------------------------
# modes.tcl  Functional, shift and capture modes at both corners
# ---------------------------------------------------------------

# The functional mode holds the scenes slow and fast of define_corners.
# Shift and capture get a mode for each corner, with one scene each on
# the same libraries, because the tile's test-mode constraints take the
# pin offset budget of their corner from SIGNOFF_CORNER. A mode's SDC is
# read after its scene exists, so that its port budgets find the
# registers' mean clock arrival at that corner. A second call reads every
# SDC again, as after parasitics that only the first scenes received.
# Clock paths in every mode are held to the clock pin slew that sign-off
# allows, which the SDCs leave out.
proc read_corner_modes {sdc prefix scene_prefix slow_libs fast_libs clock_slew} {
  set scenes [lmap scene [sta::scenes] {$scene name}]
  foreach {corner libs suffix} [list SS $slow_libs slow FF $fast_libs fast] {
    set mode  ${prefix}_[string tolower $corner]
    set scene ${scene_prefix}_$suffix
    set_mode $mode
    if {$scene ni $scenes} {
      define_scene $scene -mode $mode -liberty $libs
    }
    set ::env(SIGNOFF_CORNER) $corner
    read_sdc -mode $mode $sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
    set_max_transition -clock_path $clock_slew [all_clocks]
  }
  unset ::env(SIGNOFF_CORNER)
  set_mode func
}

proc read_modes {func_sdc shift_sdc slow_libs fast_libs clock_slew} {
  set_mode func
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
  set_max_transition -clock_path $clock_slew [all_clocks]
  read_corner_modes $shift_sdc shift shift $slow_libs $fast_libs $clock_slew
}

proc read_capture {capture_sdc slow_libs fast_libs clock_slew} {
  read_corner_modes $capture_sdc capture capture $slow_libs $fast_libs $clock_slew
}

# Worst hold slack of the capture scenes, in seconds
proc capture_hold {} {
  expr {min([sta::worst_slack_scene [sta::find_scene capture_slow] min],
             [sta::worst_slack_scene [sta::find_scene capture_fast] min])}
}

# Slew repair on the scan_en and test_mode trees. Every mode holds them by
# case analysis, under which the repair sees no transition on them, so they
# are set free for it, and the caller reads the modes again after.
proc repair_scan_control_slew {slew_margin} {
  foreach mode {func shift_ss shift_ff capture_ss capture_ff} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  set_mode func
  repair_design -slew_margin $slew_margin
}
