# ---------------------------------------------------------------
# views_flat.tcl  Flat slack at the tiles' link pins
# ---------------------------------------------------------------

set mode    $::env(MODE)
set corner  $::env(CORNER)
set session "flat $mode $corner"
source checks/views_common.tcl
source flow/chobe_ring/settings.tcl

set sdc $::env(SDC_FILE)
set tile_spef $::env(TILE_SPEF)
require_files [list $::env(NETLIST) $::env(TILE_NETLIST) $::env(SPEF_FILE) $tile_spef $sdc]
check_commands $sdc [sdc_commands $sdc]

# ---------------------------------------------------------------
# Top and tile netlists, each tile with its own parasitics
# ---------------------------------------------------------------
# No LEF is read, so that the netlist keeps its hierarchy and each
# tile's parasitics join the top's at the tile's pins.
foreach lib [corner_libs $corner] { read_liberty $lib }
read_verilog $::env(NETLIST)
read_verilog $::env(TILE_NETLIST)
link_design $design
read_spef $::env(SPEF_FILE)

set tiles [lsort [concat $north_row $south_row]]
foreach tile $tiles {
  if {![llength [get_cells -quiet $tile]]} { fail "no tile instance $tile in the flat netlist" }
}
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}

# The top's hand-off constraints, which its sign-off on the views reads
if {[catch { read_sdc $sdc } message]} { fail "$sdc does not read: $message" }
signoff_settings
# Timer settings from the tools folder, as the layout stages read theirs
if {[info exists ::env(TIMER_SETTINGS)]} { eval $::env(TIMER_SETTINGS) }
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ---------------------------------------------------------------
# Worst link paths of each tile
# ---------------------------------------------------------------
# The leaf pins next to each link pin inside the tile, the loads of an
# input's net and the driver of an output's net, name the pin that a
# path crosses.
proc inner_pins {tile name direction} {
  set net [get_nets -quiet $tile/$name]
  if {$net eq ""} { return {} }
  set side [expr {$direction eq "input" ? "is_load" : "is_driver"}]
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[$pin is_leaf] && [$pin $side] && [string match $tile/* [get_full_name $pin]]} { lappend found $pin }
  }
  return $found
}

set file [open $::env(LINKS_OUT) w]
foreach tile $tiles {
  set inner_ports [dict create]
  foreach pattern {cw_in_* ccw_in_* cw_out_* ccw_out_*} {
    set direction [expr {[string match *_in_* $pattern] ? "input" : "output"}]
    foreach pin [get_pins $tile/$pattern] {
      set name [lindex [split [get_full_name $pin] /] end]
      set inner [inner_pins $tile $name $direction]
      if {![llength $inner]} { fail "no leaf pin inside $tile on $name" }
      foreach leaf $inner { dict set inner_ports [get_full_name $leaf] $name }
    }
  }
  foreach line [link_worst $tile -through $inner_ports] { puts $file $line }
}
close $file
puts "PASS $check_name $session: worst link paths of [llength $tiles] tiles written"
