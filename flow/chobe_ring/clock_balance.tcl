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

proc read_clock_tree_path {lib_file pin_name {kind max}} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set pin_at [string first "pin(\"$pin_name\")" $text]
  if {$pin_at < 0} { set pin_at [string first "pin($pin_name)" $text] }
  if {$pin_at < 0} { error "balance: no pin $pin_name in $lib_file" }
  set group [string range $text $pin_at end]
  set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}]
  if {![regexp $pattern $group -> template values]} {
    error "balance: no ${kind}_clock_tree_path of $pin_name in $lib_file"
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

proc clock_tree_path {slew {table ""}} {
  if {$table eq ""} { set table $::tile_clock_tree }
  lassign $table slews delays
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
# cluster tree. The tile's constraints hold the offset of its ring_clk pin
# against its scan_clk pin to a window at each corner. Each tile's window
# runs from its early ring_clk arrival less its late scan_clk arrival to
# the late less the early, with the common path's pessimism given back on
# both sides, so its middle is the mean of the two pins' early and late
# arrivals apart, as the current mode's derates give them.
proc scene_arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "scan leaves: no rising arrival at [get_full_name $pin] in $scene"
  }
  list $early $late
}

proc window_middle {tile scene} {
  lassign [scene_arrival [get_pins $tile/ring_clk] $scene] ring_early ring_late
  lassign [scene_arrival [get_pins $tile/scan_clk] $scene] scan_early scan_late
  expr {($ring_early + $ring_late - $scan_early - $scan_late) / 2.0}
}

# The largest distance of a tile's window middle from the budget's middle,
# over the tiles and over the capture scenes of both corners
proc offset_error {tiles middles} {
  set error 0.0
  dict for {scene middle} $middles {
    foreach tile $tiles {
      set error [expr {max($error, abs([window_middle $tile $scene] - $middle))}]
    }
  }
  return $error
}

# The clock port that a clock net leads back to through buffers
proc clock_source {net} {
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set cell  [$driver getInst]
    set input [$cell findITerm A]
    if {$input eq "NULL" || ![string match BUF* [[$cell getMaster] getName]]} { return "" }
    set net [$input getNet]
    if {$net eq "NULL"} { return "" }
  }
}

# The ring clock mux is the cell that takes both clocks, and its scan
# leaf the buffer that drives its scan_clk pins.
proc scan_mux_leaf {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match BUF* [$master getName]]} { continue }
    set sources [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} { continue }
      dict set sources [clock_source $net] $net
    }
    if {![dict exists $sources ring_clk] || ![dict exists $sources scan_clk]} { continue }
    set driver [[dict get $sources scan_clk] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} { return [$driver getInst] }
    error "scan leaves: [$inst getName] takes scan_clk from no buffer"
  }
  error "scan leaves: no cell takes both ring_clk and scan_clk"
}

proc size_scan_leaves {tile_master leaf_sizes trim_sizes middles} {
  set block  [ord::get_db_block]
  set leaves [dict create]
  set trims  [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} { continue }
    set tile [$inst getName]
    set net  [[$inst findITerm scan_clk] getNet]
    set trim [$net getFirstOutput]
    if {$trim eq "NULL" || [llength [$net getITerms]] != 2} { error "scan leaves: $tile/scan_clk has no trim of its own" }
    set trim [$trim getInst]
    set leaf [[[$trim findITerm A] getNet] getFirstOutput]
    if {$leaf eq "NULL"} { error "scan leaves: [$trim getName] has no driver" }
    dict set trims $tile $trim
    dict lappend leaves [[$leaf getInst] getName] $tile
  }

  # A trim can only delay the scan side, so a tile whose window lies early
  # with the fastest trim stays there. The mux's own scan leaf moves the
  # ring side of every tile at once, and takes the size under which the
  # worst tile, each with its best trim, comes nearest the middles.
  set resized  {}
  set mux_leaf [scan_mux_leaf]
  set original [[$mux_leaf getMaster] getName]
  set best_size  $original
  set best_error 1e9
  foreach size $trim_sizes {
    replace_cell $mux_leaf $size
    set tile_error [dict create]
    foreach trim_size $trim_sizes {
      dict for {tile trim} $trims { replace_cell $trim $trim_size }
      dict for {tile trim} $trims {
        set error [offset_error [list $tile] $middles]
        if {![dict exists $tile_error $tile] || $error < [dict get $tile_error $tile]} { dict set tile_error $tile $error }
      }
    }
    set error [tcl::mathfunc::max {*}[dict values $tile_error]]
    puts [format "scan leaves: ring side %-20s worst tile %.1f ps from the middles" $size $error]
    if {$error < $best_error} {
      set best_size  $size
      set best_error $error
    }
  }
  replace_cell $mux_leaf $best_size
  if {$best_size ne $original} { lappend resized [$mux_leaf getName] }
  puts [format "scan leaves: ring side %s %s -> %s" [$mux_leaf getName] $original $best_size]

  # Each leaf takes the size that brings its tiles nearest the middles,
  # then each tile's trim the size that brings its own tile nearest,
  # twice over.
  dict for {leaf_name tiles} $leaves {
    set leaf     [$block findInst $leaf_name]
    set original [[$leaf getMaster] getName]
    set before   [format %.1f [offset_error $tiles $middles]]
    for {set pass 0} {$pass < 2} {incr pass} {
      set best_size  [[$leaf getMaster] getName]
      set best_error [offset_error $tiles $middles]
      foreach size $leaf_sizes {
        replace_cell $leaf $size
        set error [offset_error $tiles $middles]
        if {$error < $best_error} {
          set best_size  $size
          set best_error $error
        }
      }
      replace_cell $leaf $best_size
      foreach tile $tiles {
        set trim       [dict get $trims $tile]
        set best_trim  [[$trim getMaster] getName]
        set best_error [offset_error [list $tile] $middles]
        foreach size $trim_sizes {
          replace_cell $trim $size
          set error [offset_error [list $tile] $middles]
          if {$error < $best_error} {
            set best_trim  $size
            set best_error $error
          }
        }
        replace_cell $trim $best_trim
      }
    }
    if {[[$leaf getMaster] getName] ne $original} { lappend resized $leaf_name }
    foreach tile $tiles { lappend resized [[dict get $trims $tile] getName] }
    puts [format "scan leaves: %-24s %-20s -> %-20s trims %s, tiles %s, worst %s -> %.1f ps from the middles" \
      $leaf_name $original [[$leaf getMaster] getName] \
      [lmap tile $tiles { [[dict get $trims $tile] getMaster] getName }] \
      $tiles $before [offset_error $tiles $middles]]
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

# ---------------------------------------------------------------
# The top's early clock gates
# ---------------------------------------------------------------
# Each link's credit registers hang on its control gate through leaves of
# their own, and in run 20 three of those groups came 2 to 7 ps before
# every tile register at SS, which set the ring-domain skew against the
# tiles' latest registers. The leaves of a gate whose registers come
# before the tiles' earliest register take the slower size that brings
# them closest to it from after, as long as the slew at the registers
# stays within the clock limit and they come no later than the tiles'
# latest. A group that no leaf size brings that late gets a buffer of its
# own behind the gate. Arrivals are those of the functional scene at SS,
# and the tiles' registers are their pins' arrivals plus the view's
# internal path at the pin's slew.
proc gate_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} { lappend leaves $inst }
  }
  return $leaves
}

proc group_span {pins scene} {
  set early 1e9
  set late -1e9
  foreach pin $pins {
    lassign [scene_arrival $pin $scene] pin_early pin_late
    set early [expr {min($early, $pin_early)}]
    set late  [expr {max($late, $pin_late)}]
  }
  list $early $late
}

proc group_slew {pins} {
  tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max_rise }]
}

# At or after the tiles' earliest register beats before it; after it the
# earliest wins, and before it the latest.
proc earlier_fit {early best_early floor} {
  set fits      [expr {$early >= $floor - 0.05}]
  set best_fits [expr {$best_early >= $floor - 0.05}]
  expr {($fits && !$best_fits) || ($fits && $best_fits && $early < $best_early - 0.05)
        || (!$fits && !$best_fits && $early > $best_early + 0.05)}
}

# The leaf size, and the stage size where a stage is given, that brings a
# group nearest the floor within the limits. Returns the sizes and the
# group's earliest arrival, or nothing if no size keeps the limits.
proc size_gate_group {pins leaves stage sizes slew_limit floor ceiling scene} {
  set best {}
  set best_early -1e9
  foreach stage_size [expr {$stage eq "" ? {-} : $sizes}] {
    if {$stage ne ""} { replace_cell $stage $stage_size }
    foreach size $sizes {
      foreach leaf $leaves { replace_cell $leaf $size }
      lassign [group_span $pins $scene] early late
      if {[group_slew $pins] > $slew_limit || $late > $ceiling} { continue }
      if {$best eq "" || [earlier_fit $early $best_early $floor]} {
        set best [list $size $stage_size]
        set best_early $early
      }
    }
  }
  if {$best eq ""} { return {} }
  lassign $best size stage_size
  if {$stage ne ""} { replace_cell $stage $stage_size }
  foreach leaf $leaves { replace_cell $leaf $size }
  list $size $stage_size $best_early
}

proc delay_early_gates {tile_master sizes slew_limit min_tree max_tree scene} {
  set block [ord::get_db_block]
  set tile_early 1e9
  set tile_late -1e9
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} { continue }
    set pin [get_pins [$inst getName]/ring_clk]
    lassign [scene_arrival $pin $scene] pin_early pin_late
    set slew [get_property $pin slew_max_rise]
    set tile_early [expr {min($tile_early, $pin_early + [clock_tree_path $slew $min_tree])}]
    set tile_late  [expr {max($tile_late, $pin_late + [clock_tree_path $slew $max_tree])}]
  }
  puts [format "early gates: tiles' registers %.1f to %.1f ps" $tile_early $tile_late]

  set resized {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set gclk   [[$inst findITerm GCLK] getNet]
    set leaves [gate_leaves $gclk]
    if {![llength $leaves]} { continue }
    set pins [gate_registers $gclk]
    if {![llength $pins]} { continue }
    lassign [group_span $pins $scene] before_early before_late
    if {$before_early >= $tile_early} { continue }

    set originals [lmap leaf $leaves { [$leaf getMaster] getName }]
    set result [size_gate_group $pins $leaves "" $sizes $slew_limit $tile_early $tile_late $scene]
    if {![llength $result] || [lindex $result 2] < $before_early + 0.05} {
      foreach leaf $leaves original $originals { replace_cell $leaf $original }
      set result {}
    }

    # The stage takes a size with the leaves
    set stage ""
    if {![llength $result] || [lindex $result 2] < $tile_early - 0.05} {
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell [lindex $sizes 0] -net [$gclk getName] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name early_stage -net_name early_stage
      set stage [[[[lindex $leaves 0] findITerm A] getNet] getFirstOutput]
      if {$stage eq "NULL" || [$stage getInst] eq $inst} { error "early gates: no stage after [$inst getName]" }
      set stage [$stage getInst]
      set staged [size_gate_group $pins $leaves $stage $sizes $slew_limit $tile_early $tile_late $scene]
      if {![llength $staged]} { error "early gates: [$stage getName] after [$inst getName] keeps no size within the limits" }
      set result $staged
    }

    if {![llength $result]} {
      puts [format "early gates: %-36s kept, registers from %.1f ps" [$inst getName] $before_early]
      continue
    }
    lappend resized {*}[lmap leaf $leaves { $leaf getName }]
    lassign $result size stage_size early
    puts [format "early gates: %-36s leaves %s -> %s%s, registers from %.1f -> %.1f ps" \
      [$inst getName] [lsort -unique $originals] $size \
      [expr {$stage eq "" ? "" : " behind [$stage getName] $stage_size"}] $before_early $early]
  }
  return $resized
}
