# ---------------------------------------------------------------
# views_context.tcl  Tile pin context and link slack at the top
# ---------------------------------------------------------------

set mode    $::env(MODE)
set corner  $::env(CORNER)
set session "chobe_ring context $mode $corner"
source checks/views_common.tcl
source flow/chobe_ring/settings.tcl

set sdc       $::env(SDC_FILE)
set tile_view $::env(TILE_VIEW)
require_files [list $::env(NETLIST) $::env(SPEF_FILE) $sdc $tile_view $::env(TILE_LEF)]
check_commands $sdc [sdc_commands $sdc]

# ---------------------------------------------------------------
# Top on the tile's view, as sign-off times it
# ---------------------------------------------------------------
read_kit $corner
read_lef $::env(TILE_LEF)
read_liberty $tile_view
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF_FILE)
if {[catch { read_sdc $sdc } message]} { fail "$sdc does not read: $message" }
signoff_settings

set tiles [lsort [lmap cell [get_cells -filter "ref_name == ring_stop" *] {get_full_name $cell}]]
if {[llength $tiles] != 8} { fail "[llength $tiles] instances of ring_stop, where 8 should be" }
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ---------------------------------------------------------------
# Slew at every tile input and load on every tile output
# ---------------------------------------------------------------
# The load is the total capacitance of the net on the tile's pin, its
# wire and every pin on it, as the timer looks the view's tables up.
proc net_load {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return "" }
  with_output_to_variable text [list report_net -digits 5 [get_full_name $net]]
  if {![regexp {Total capacitance:\s*([-0-9.eE+]+)} $text -> load]} { return "" }
  return $load
}

set file [open $::env(CONTEXT_OUT) w]
foreach tile $tiles {
  foreach pin [get_pins $tile/*] {
    set name [lindex [split [get_full_name $pin] /] end]
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set rise [pin_value $pin slew_max_rise]
      set fall [pin_value $pin slew_max_fall]
      puts $file [join [list $tile $name input $rise $fall ""] \t]
    } elseif {$direction eq "output"} {
      puts $file [join [list $tile $name output "" "" [net_load $pin]] \t]
    }
  }
}
close $file

# ---------------------------------------------------------------
# Slew at every top input
# ---------------------------------------------------------------
# The inputs carry the driving cell of the hand-off constraints. The
# outputs take its load, which the comparison reads from the file.
set file [open $::env(PORTS_OUT) w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set rise [pin_value $port slew_max_rise]
    set fall [pin_value $port slew_max_fall]
    puts $file [join [list chobe_ring $name input $rise $fall ""] \t]
  }
}
close $file

# ---------------------------------------------------------------
# Worst link paths of each tile
# ---------------------------------------------------------------
if {[info exists ::env(LINKS_OUT)]} {
  set file [open $::env(LINKS_OUT) w]
  foreach tile $tiles {
    foreach line [link_worst $tile -to] { puts $file $line }
  }
  close $file
}

puts "PASS $check_name $session: context of [llength $tiles] tiles written"
