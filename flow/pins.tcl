# ---------------------------------------------------------------
# pins.tcl  Port lists and pin spreading along die edges
# ---------------------------------------------------------------

# Link bundle bits in field order: valid, flit, credit, be_credit
proc bundle_bits {prefix} {
  set names {}
  foreach field {valid flit credit be_credit} {
    set bits [lsort -integer -index 1 [lmap port [get_ports -quiet ${prefix}_${field}*] {
      set name [get_full_name $port]
      if {![regexp "^${prefix}_${field}(\\\[(\[0-9\]+)\\\])?\$" $name -> - index]} { continue }
      list $name [expr {$index eq "" ? 0 : $index}]
    }]]
    lappend names {*}[lmap bit $bits {lindex $bit 0}]
  }
  return $names
}

# Port bits matching a pattern, lowest index first
proc bus_bits {pattern} {
  set bits [lmap port [get_ports $pattern] {
    set name [get_full_name $port]
    regexp {\[([0-9]+)\]$} $name -> index
    if {![info exists index]} { set index 0 }
    set entry [list $name $index]
    unset index
    set entry
  }]
  return [lmap bit [lsort -integer -index 1 $bits] {lindex $bit 0}]
}

# Alternate two lists of equal length
proc interleave {first second} {
  set names {}
  foreach a $first b $second { lappend names $a $b }
  return $names
}

# Spread pins evenly over [low, high] along an edge, each on a track.
proc place_edge_pins {names side layer_name low high} {
  global die_width die_height pin_length
  set layer  [[ord::get_db_tech] findLayer $layer_name]
  set width  [ord::dbu_to_microns [$layer getWidth]]
  set grid   [[ord::get_db_block] findTrackGrid $layer]
  if {$side in {west east}} {
    lassign [$grid getGridPatternY 0] offset - pitch
  } else {
    lassign [$grid getGridPatternX 0] offset - pitch
  }
  set offset [ord::dbu_to_microns $offset]
  set pitch  [ord::dbu_to_microns $pitch]
  set count  [llength $names]
  set first  [expr {int(ceil(($low - $offset) / $pitch))}]
  set last   [expr {int(floor(($high - $offset) / $pitch))}]
  set step   [expr {double($last - $first) / max(1, $count - 1)}]
  if {$step < 2} {
    error "place_edge_pins: $count pins do not fit on the $side edge"
  }
  set i 0
  foreach name $names {
    set along [expr {$offset + ($first + round($i * $step)) * $pitch}]
    set inset [expr {$pin_length / 2}]
    switch $side {
      west  { set location [list $inset $along];                          set size [list $pin_length $width] }
      east  { set location [list [expr {$die_width - $inset}] $along];    set size [list $pin_length $width] }
      south { set location [list $along $inset];                          set size [list $width $pin_length] }
      north { set location [list $along [expr {$die_height - $inset}]];   set size [list $width $pin_length] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    incr i
  }
}
