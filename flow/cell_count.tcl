# ---------------------------------------------------------------
# cell_count.tcl  Instance count of one database by kind
# ---------------------------------------------------------------

read_db $::env(DATABASE)
set block [ord::get_db_block]

# ---------------------------------------------------------------
# Kinds
# ---------------------------------------------------------------
# Each instance takes the first kind that matches, by master first and
# then by name. Every delay cell counts as hold, whatever its name, and
# so does every cell that a hold repair named. Cells that the repairs
# create without one of these names carry the TIMING source type, and
# count as repair buffers.
set master_kinds {
  filler     {FILLER*}
  decap      {DECAP*}
  tap        {TAPCELL*}
  hold       {HB*}
}
set name_kinds {
  clock      {clkbuf_* clkload*}
  hold       {hold* eco_hold*}
  repair     {rebuffer* split* fanout* load_slew* wire* max_cap* max_length* remap*}
  strip      {strip_buffer_*}
  port       {input* output* port_buffer_*}
  scan       {scan_en_root* scan_clk_buffer*}
}
set logic_kinds {
  tie        {TIE*}
  register   {SDF* DFF* DHL* DLL*}
  clock_gate {ICG*}
}
set kinds {register clock_gate logic tie block scan strip port repair hold clock tap decap filler}

proc first_match {name patterns} {
  foreach {kind list} $patterns {
    foreach pattern $list {
      if {[string match $pattern $name]} { return $kind }
    }
  }
  return ""
}

# ---------------------------------------------------------------
# Count
# ---------------------------------------------------------------
foreach kind $kinds { set count($kind) 0 }

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind   [first_match [$master getName] $master_kinds]
  if {$kind eq "" && [$master getType] eq "BLOCK"} { set kind block }
  if {$kind eq ""} { set kind [first_match [$inst getName] $name_kinds] }
  if {$kind eq ""} { set kind [first_match [$master getName] $logic_kinds] }
  if {$kind eq "" && [$inst getSourceType] eq "TIMING"} { set kind repair }
  if {$kind eq ""} { set kind logic }
  incr count($kind)
}

# ---------------------------------------------------------------
# Report
# ---------------------------------------------------------------
set total 0
set placed 0
set lines [list "# [$block getName] [file tail $::env(DATABASE)]"]
foreach kind $kinds {
  lappend lines [format "%-12s %8d" $kind $count($kind)]
  incr total $count($kind)
  if {$kind ni {decap filler}} { incr placed $count($kind) }
}
lappend lines [format "%-12s %8d" without_fill $placed]
lappend lines [format "%-12s %8d" total $total]

set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
