# ---------------------------------------------------------------
# modes.tcl  Functional and shift modes at both corners
# ---------------------------------------------------------------

# The functional mode holds the scenes slow and fast of define_corners.
# Shift gets scenes of its own on the same libraries. Its SDC is read
# after its scenes exist, so that its port budgets find the registers'
# mean clock arrival at each corner. A second call reads both SDCs
# again, as after parasitics that only the first scenes received.
# Clock paths in both modes are held to the clock pin slew that
# sign-off allows, which the SDCs leave out.
proc read_modes {func_sdc shift_sdc slow_libs fast_libs clock_slew} {
  set_mode func
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
  set_max_transition -clock_path $clock_slew [all_clocks]

  set_mode shift
  if {[lsearch [lmap scene [sta::scenes] {$scene name}] shift_slow] < 0} {
    define_scene shift_slow -mode shift -liberty $slow_libs
    define_scene shift_fast -mode shift -liberty $fast_libs
  }
  read_sdc -mode shift $shift_sdc
  set_mode shift
  set_propagated_clock [all_clocks]
  set_max_transition -clock_path $clock_slew [all_clocks]

  set_mode func
}
