# ---------------------------------------------------------------
# clock_balance.tcl  Ring clock leaves sized to the tiles' pins
# ---------------------------------------------------------------

# The tree builder leaves the tiles' ring_clk pins some 27 ps apart at SS
# (run 13), because it balances the pins against the top's registers with
# the coarse steps of its buffer sizes, and the tiles' registers then reach
# past the top's on both sides. Each pin has a leaf buffer of its own, and
# a leaf's size moves its pin by 2 to 20 ps, a finer step than any delay
# cell. The buffers that feed the leaves are first sized to bring each
# one's latest pin as early as it goes, and each leaf is then given the size
# that brings the eight pins closest together at that latest arrival, on
# the extracted parasitics. Arrivals are read again after each change,
# since a buffer's input load also moves its siblings a little.

# A pin's slew also moves the tile's own tree: the tile's first clock
# buffer takes the pin's transition, and the tile's timing view gives the
# latest path from ring_clk to its registers as a table of that slew. At
# SS the slews left at the pins (18 to 34 ps) moved the tiles' latest
# registers 5 ps apart with the pins balanced (run 19). Each pin is
# therefore judged by its arrival plus the view's latest internal path at
# its slew, which is the tile's latest register as the top sees it.
set ::tile_clock_tree {}

proc read_clock_tree_path {lib_file pin_name} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set pin_at [string first "pin(\"$pin_name\")" $text]
  if {$pin_at < 0} { set pin_at [string first "pin($pin_name)" $text] }
  if {$pin_at < 0} { error "balance: no pin $pin_name in $lib_file" }
  set group [string range $text $pin_at end]
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $group -> template values]} {
    error "balance: no max_clock_tree_path of $pin_name in $lib_file"
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
  if {![regexp $pattern $text -> index]} {
    error "balance: no template $template in $lib_file"
  }
  set slews [split $index ,]
  set delays [split $values ,]
  if {[llength $slews] != [llength $delays] || [llength $slews] < 2} {
    error "balance: table $template of $pin_name in $lib_file does not match its index"
  }
  return [list $slews $delays]
}

proc clock_tree_path {slew} {
  lassign $::tile_clock_tree slews delays
  set last [expr {[llength $slews] - 2}]
  for {set i 0} {$i < $last && $slew > [lindex $slews [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $slews $i]
  set x1 [lindex $slews [expr {$i + 1}]]
  set y0 [lindex $delays $i]
  set y1 [lindex $delays [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc ring_pin_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[llength $::tile_clock_tree]} {
      set arrival [expr {$arrival + [clock_tree_path [get_property $pin slew_max_rise]]}]
    }
    lappend arrivals $arrival
  }
  return $arrivals
}

proc ring_pin_spread {pins} {
  set arrivals [ring_pin_arrivals $pins]
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

proc ring_pin_latest {pins} {
  return [tcl::mathfunc::max {*}[ring_pin_arrivals $pins]]
}

# Returns the buffers whose size changed, as a list of name and master.
proc balance_ring_pins {tile_master clock_pin sizes} {
  set block [ord::get_db_block]

  # Leaves that drive one tile pin alone
  set leaves {}
  set pins   {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} { continue }
    set net    [[$inst findITerm $clock_pin] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
      puts "balance: [$inst getName]/$clock_pin has no leaf of its own, left as built"
      continue
    }
    lappend leaves [[$driver getInst] getName]
    lappend pins   [get_pins [$inst getName]/$clock_pin]
  }
  if {[llength $pins] < 2} {
    return {}
  }
  set before [ring_pin_arrivals $pins]

  # Buffers that feed the leaves
  set feeders {}
  set fed [dict create]
  foreach leaf $leaves pin $pins {
    set driver [[[[$block findInst $leaf] findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} { continue }
    set feeder [[$driver getInst] getName]
    if {![string match clkbuf_* $feeder]} { continue }
    if {$feeder ni $feeders} {
      lappend feeders $feeder
    }
    dict lappend fed $feeder $pin
  }
  set resizable [concat $feeders $leaves]
  set built [lmap name $resizable { [[$block findInst $name] getMaster] getName }]

  foreach pass {1 2} {
    foreach feeder $feeders {
      set kept   [[[$block findInst $feeder] getMaster] getName]
      set own    [dict get $fed $feeder]
      set latest [ring_pin_latest $own]
      foreach size $sizes {
        if {$size eq $kept} { continue }
        replace_cell $feeder $size
        set trial [ring_pin_latest $own]
        if {$trial < $latest - 0.05} {
          set latest $trial
          set kept $size
        }
      }
      replace_cell $feeder $kept
    }
  }

  # Arrival of each pin at each leaf size
  set options {}
  foreach leaf $leaves pin $pins {
    set master [[[$block findInst $leaf] getMaster] getName]
    set row {}
    foreach size $sizes {
      replace_cell $leaf $size
      lappend row [get_property $pin arrival_max_rise]
    }
    replace_cell $leaf $master
    lappend options $row
  }

  # The window of least width that ends at the earliest latest arrival:
  # each candidate earliest arrival takes, at every pin, the earliest size
  # that is not before it.
  set best_latest inf
  set best_spread inf
  set choice {}
  foreach floor [lsort -real [concat {*}$options]] {
    set picks {}
    set latest $floor
    foreach row $options {
      set pick -1
      set value inf
      foreach arrival $row index [lsearch -all $row *] {
        if {$arrival >= $floor - 0.05 && $arrival < $value} {
          set value $arrival
          set pick $index
        }
      }
      if {$pick < 0} { break }
      lappend picks $pick
      set latest [expr {max($latest, $value)}]
    }
    if {[llength $picks] != [llength $options]} { continue }
    set spread [expr {$latest - $floor}]
    if {$latest < $best_latest - 0.5 || ($latest < $best_latest + 0.5 && $spread < $best_spread)} {
      set best_latest [expr {min($latest, $best_latest)}]
      set best_spread $spread
      set choice $picks
    }
  }
  foreach leaf $leaves pick $choice {
    replace_cell $leaf [lindex $sizes $pick]
  }

  # One pass of single changes on the real arrivals, which may not move
  # the latest pin later
  set spread [ring_pin_spread $pins]
  set latest [ring_pin_latest $pins]
  foreach leaf $leaves {
    set kept [[[$block findInst $leaf] getMaster] getName]
    foreach size $sizes {
      if {$size eq $kept} { continue }
      replace_cell $leaf $size
      set trial [ring_pin_spread $pins]
      if {$trial < $spread - 0.05 && [ring_pin_latest $pins] < $latest + 0.5} {
        set spread $trial
        set kept $size
      }
    }
    replace_cell $leaf $kept
  }

  set changed {}
  foreach name $resizable master $built {
    set size [[[$block findInst $name] getMaster] getName]
    if {$size ne $master} {
      lappend changed $name $size
      puts "balance: $name $master -> $size"
    }
  }
  set after [ring_pin_arrivals $pins]
  puts [format "balance: pins %s ps before, %s ps after" \
    [join [lmap value $before { format %.1f $value }] " "] [join [lmap value $after { format %.1f $value }] " "]]
  puts [format "balance: spread %.1f ps before, %.1f ps after" \
    [expr {[tcl::mathfunc::max {*}$before] - [tcl::mathfunc::min {*}$before]}] $spread]
  return $changed
}

# ---------------------------------------------------------------
# Scan clock leaves sized to the tiles' pin offset
# ---------------------------------------------------------------
# In test mode scan_clk reaches a tile's ring-domain registers through the
# ring clock mux, the top's ring tree and the tile's ring tree, and its
# cluster-domain registers through the top's scan tree and the tile's
# cluster tree. Each leaf buffer of the scan tree that drives only tiles'
# scan_clk pins, and a buffer of each tile's own behind it, take the sizes
# that bring the offsets of its tiles closest to the target. Arrivals are those of the current mode, which
# must hold the capture constraints alone at the slow corner.
proc pin_offset {tile} {
  expr {[get_property [get_pins $tile/ring_clk] arrival_max_rise]
        - [get_property [get_pins $tile/scan_clk] arrival_max_rise]}
}


proc offset_error {tiles target} {
  tcl::mathfunc::max {*}[lmap tile $tiles { expr {abs([pin_offset $tile] - $target)} }]
}

proc size_scan_leaves {tile_master sizes target buffer_cell} {
  set block  [ord::get_db_block]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} { continue }
    set net    [[$inst findITerm scan_clk] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "scan leaves: [$inst getName]/scan_clk has no driver" }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      if {[[[$iterm getInst] getMaster] getName] ne $tile_master || [[$iterm getMTerm] getName] ne "scan_clk"} {
        error "scan leaves: [[$driver getInst] getName] drives more than tiles' scan_clk pins"
      }
    }
    dict lappend leaves [[$driver getInst] getName] [$inst getName]
  }

  set resized {}
  dict for {leaf_name tiles} $leaves {
    set leaf     [$block findInst $leaf_name]
    set original [[$leaf getMaster] getName]
    set before   [lmap tile $tiles { format %.1f [pin_offset $tile] }]

    # Each tile gets a buffer of its own ahead of its scan_clk pin, so
    # that the two tiles of a leaf, which sit at different distances from
    # it, are trimmed apart.
    set trims [dict create]
    foreach tile $tiles {
      set buffer [insert_buffer -load_pins [get_pins $tile/scan_clk] -buffer_cell $buffer_cell \
        -buffer_name clkbuf_scan_offset -net_name clknet_scan_offset]
      set name [expr {[catch {$buffer getName} db_name] ? [get_full_name $buffer] : $db_name}]
      dict set trims $tile [$block findInst $name]
      lappend resized $name
    }

    # The leaf takes the size that brings its tiles closest to the target,
    # then each tile's buffer the size that brings its own tile closest,
    # twice over.
    for {set pass 0} {$pass < 2} {incr pass} {
      set best_size  [[$leaf getMaster] getName]
      set best_error [offset_error $tiles $target]
      foreach size $sizes {
        replace_cell $leaf $size
        set error [offset_error $tiles $target]
        if {$error < $best_error} {
          set best_size  $size
          set best_error $error
        }
      }
      replace_cell $leaf $best_size
      dict for {tile trim} $trims {
        set best_trim  [[$trim getMaster] getName]
        set best_error [offset_error [list $tile] $target]
        foreach size $sizes {
          replace_cell $trim $size
          set error [offset_error [list $tile] $target]
          if {$error < $best_error} {
            set best_trim  $size
            set best_error $error
          }
        }
        replace_cell $trim $best_trim
      }
    }
    if {[[$leaf getMaster] getName] ne $original} { lappend resized $leaf_name }
    puts [format "scan leaves: %-24s %-20s -> %-20s trims %s, tiles %s offsets %s -> %s ps (target %.1f)" \
      $leaf_name $original [[$leaf getMaster] getName] \
      [lmap trim [dict values $trims] { [$trim getMaster] getName }] \
      $tiles $before [lmap tile $tiles { format %.1f [pin_offset $tile] }] $target]
  }
  return $resized
}

# ---------------------------------------------------------------
# The top's own clock gates
# ---------------------------------------------------------------
# Each link's control gate drives its 48 registers through one buffer,
# and the smallest gate, the one that synthesis maps, is slow into that
# buffer's input. Five of the sixteen left their registers the latest of
# the whole ring domain at SS, up to 9 ps after the tiles' latest, and so
# set the ring-domain skew (run 19). Each gate of the top whose registers
# come later than every register of the top that no gate clocks takes the
# size that brings its latest register to that latest ungated one or
# before it, as late as it goes, or else as early as it goes. Arrivals
# are those of the current mode.
proc gate_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    } elseif {[string match BUF* [$master getName]]} {
      lappend pins {*}[gate_registers [[$inst findITerm Y] getNet]]
    }
  }
  return $pins
}

proc latest_arrival {pins} {
  set latest -1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} { set latest [expr {max($latest, $arrival)}] }
  }
  return $latest
}

proc size_top_gates {sizes} {
  set block [ord::get_db_block]
  set gates [dict create]
  set gated [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set pins [gate_registers [[$inst findITerm GCLK] getNet]]
    dict set gates [$inst getName] $pins
    foreach pin $pins { dict set gated [get_full_name $pin] 1 }
  }
  set ungated {}
  foreach pin [all_registers -rise_clock [get_clocks ring_clk] -edge_triggered -clock_pins] {
    if {[dict exists $gated [get_full_name $pin]]} { continue }
    if {[[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} { continue }
    lappend ungated $pin
  }
  if {![dict size $gates] || ![llength $ungated]} {
    error "top gates: no clock gate or no ungated register of the top on ring_clk"
  }
  set reference [latest_arrival $ungated]
  puts [format "top gates: %d gates, latest ungated register %.1f ps" [dict size $gates] $reference]

  set resized {}
  dict for {name pins} $gates {
    set before [latest_arrival $pins]
    if {$before <= $reference} { continue }
    set original [[[$block findInst $name] getMaster] getName]
    set best_size   $original
    set best_latest $before
    foreach size $sizes {
      if {$size eq $original} { continue }
      replace_cell $name $size
      set latest [latest_arrival $pins]
      # A size at or before the reference beats one after it; among those
      # at or before it the latest wins, and among those after it the
      # earliest.
      set fits      [expr {$latest <= $reference + 0.05}]
      set best_fits [expr {$best_latest <= $reference + 0.05}]
      if {($fits && !$best_fits) || ($fits && $best_fits && $latest > $best_latest + 0.05)
          || (!$fits && !$best_fits && $latest < $best_latest - 0.05)} {
        set best_size   $size
        set best_latest $latest
      }
    }
    replace_cell $name $best_size
    if {$best_size ne $original} { lappend resized $name }
    puts [format "top gates: %-36s %-18s -> %-18s latest %.1f -> %.1f ps" \
      $name $original $best_size $before [latest_arrival $pins]]
  }
  return $resized
}
