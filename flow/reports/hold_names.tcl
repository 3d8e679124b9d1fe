# ---------------------------------------------------------------
# hold_names.tcl  Names of the hold cells of one database
# ---------------------------------------------------------------

read_db $::env(DATABASE)
set channel [open $::env(REPORT) w]
foreach inst [[ord::get_db_block] getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match input* $name] || [string match output* $name] || [string match port_buffer_* $name]} { continue }
  if {[string match hold* $name] || [string match eco_hold* $name] || [string match HB* $master]} {
    puts $channel $name
  }
}
close $channel
