# ---------------------------------------------------------------
# check_floorplan.tcl  Placed level against its floorplan settings
# ---------------------------------------------------------------

source $::env(SETTINGS)
source flow/scan.tcl
set build $::env(BUILD_DIR)

if {[info exists ::env(DEF_FILE)]} {
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach lef [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}] { read_lef $lef }
  read_def $::env(DEF_FILE)
} else {
  read_db $build/4_place.odb
}

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set passed 0
set failed 0

proc result {name ok detail} {
  global passed failed
  if {$ok} {
    puts "PASS $name: $detail"
    incr passed
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

set die  [$block getDieArea]
set core [$block getCoreArea]

# ---------------------------------------------------------------
# Utilization and shape
# ---------------------------------------------------------------
if {[info exists core_utilization]} {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock] || [string match DECAP* [$master getName]]} { continue }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {$area / (double([$core dx]) * [$core dy])}]
  result utilization [expr {abs($utilization - $core_utilization) <= $utilization_band}] \
    [format "%.1f%% of the core, target %.1f%% +- %.1f" [expr {100 * $utilization}] [expr {100 * $core_utilization}] [expr {100 * $utilization_band}]]
}

if {[info exists aspect_ratio]} {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  result aspect_ratio [expr {abs($ratio - $aspect_ratio) <= $aspect_band}] \
    [format "die %.3f x %.3f um, ratio %.3f, target %.2f +- %.2f" [um [$die dx]] [um [$die dy]] $ratio $aspect_ratio $aspect_band]
}

# ---------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------
proc covers {box x1 y1 x2 y2} {
  return [expr {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

proc check_keepout {name x1 y1 x2 y2 layers placement} {
  global block
  if {$placement} {
    set found 0
    foreach blockage [$block getBlockages] {
      if {[covers [$blockage getBBox] $x1 $y1 $x2 $y2]} { set found 1 }
    }
    result "$name placement blockage" $found [format "%.2f %.2f %.2f %.2f" [um $x1] [um $y1] [um $x2] [um $y2]]

    set inside {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} { continue }
      if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} { lappend inside [$inst getName] }
    }
    result "$name empty" [expr {[llength $inside] == 0}] "[llength $inside] cells inside [lrange $inside 0 4]"
  }

  set missing {}
  foreach layer_name $layers {
    set found 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer_name && [covers $box $x1 $y1 $x2 $y2]} { set found 1 }
    }
    if {!$found} { lappend missing $layer_name }
  }
  result "$name routing blockages" [expr {[llength $missing] == 0}] "layers $layers, missing {$missing}"
}

if {[info exists keepout_size]} {
  set size [ord::microns_to_dbu $keepout_size]
  check_keepout keepout [expr {[$die xMax] - $size}] [expr {[$die yMax] - $size}] [$die xMax] [$die yMax] $keepout_layers 1
}

# The top blocks the layer above each tile's own keep-out.
if {[info exists tile_keepout_layers]} {
  set size [ord::microns_to_dbu $tile_keepout_size]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    switch [$inst getOrient] {
      R0 { set corner [list [$box xMax] [$box yMax]] }
      MX { set corner [list [$box xMax] [$box yMin]] }
      MY { set corner [list [$box xMin] [$box yMax]] }
      R180 { set corner [list [$box xMin] [$box yMin]] }
    }
    lassign $corner cx cy
    set x1 [expr {min($cx, $cx + ($cx == [$box xMax] ? -$size : $size))}]
    set y1 [expr {min($cy, $cy + ($cy == [$box yMax] ? -$size : $size))}]
    check_keepout "[$inst getName] keep-out" $x1 $y1 [expr {$x1 + $size}] [expr {$y1 + $size}] $tile_keepout_layers 0
  }
}

# ---------------------------------------------------------------
# Pins
# ---------------------------------------------------------------
proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} { return "" }
  return [[lindex $pins 0] getBBox]
}

proc pin_side {box} {
  global die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set expected ""
  dict for {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} { set expected $side }
    }
  }
  set box [pin_box $bterm]
  set actual [expr {$box eq "" ? "unplaced" : [pin_side $box]}]
  if {$expected eq "" || $actual ne $expected} {
    lappend wrong "$name ($actual, not [expr {$expected eq "" ? "listed" : $expected}])"
  }
}
result pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] ports off their side [lrange $wrong 0 4]"

if {[info exists straight_pairs]} {
  set bent {}
  set pairs 0
  foreach {input output} $straight_pairs {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![string match "${input}*" $name]} { continue }
      set partner [$block findBTerm "${output}[string range $name [string length $input] end]"]
      if {$partner eq "NULL"} {
        lappend bent "$name (no partner)"
        continue
      }
      set a [pin_box $bterm]
      set b [pin_box $partner]
      if {$a eq "" || $b eq "" || [$a yCenter] != [$b yCenter]} { lappend bent $name }
      incr pairs
    }
  }
  result pass_through_pins [expr {[llength $bent] == 0 && $pairs > 0}] "$pairs pairs, [llength $bent] not opposite [lrange $bent 0 4]"
}

# ---------------------------------------------------------------
# Macro orientation
# ---------------------------------------------------------------
if {[info exists tile_orientations]} {
  set wrong {}
  dict for {name orient} $tile_orientations {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getOrient] ne $orient || ![$inst isFixed]} {
      lappend wrong "$name ([expr {$inst eq "NULL" ? "missing" : [$inst getOrient]}], not $orient)"
    }
  }
  result tile_orientation [expr {[llength $wrong] == 0}] "[dict size $tile_orientations] tiles, wrong: $wrong"
}

if {[info exists channel_limit]} {
  set widths {}
  foreach row [list $north_row $south_row] {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
      set a [$block findInst $west]
      set b [$block findInst $east]
      if {$a eq "NULL" || $b eq "NULL"} {
        lappend widths missing
        continue
      }
      lappend widths [format %.2f [um [expr {[[$b getBBox] xMin] - [[$a getBBox] xMax]}]]]
    }
  }
  set wide [lmap width $widths {if {$width eq "missing" || $width > $channel_limit || $width < 0} {set width} else {continue}}]
  result channels [expr {[llength $wide] == 0}] "widths $widths um, limit $channel_limit"
}

# ---------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------
set by_name [dict create]
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDF* [$master getName]]} {
    dict set by_name [plain_name [$inst getName]] $inst
    incr scan_flops
  } elseif {[scan_twin [$master getName] $scan_flop_map] ne ""} {
    lappend plain_flops [$inst getName]
  }
}
result scan_swap [expr {[llength $plain_flops] == 0 && $scan_flops > 0}] \
  "$scan_flops scan flops, [llength $plain_flops] flops with a twin left plain [lrange $plain_flops 0 4]"

# Driver of a net behind any buffers and inverters that repair put in,
# as {instance-or-port inversions}.
proc net_source {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0 && [[lindex $bterms 0] getIoType] eq "INPUT"} {
      return [list [[lindex $bterms 0] getName] $inversions]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [list "" $inversions] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return [list [$inst getName] $inversions]
    }
    if {[regexp {^(INV|CKINV)} $master]} { incr inversions }
    set net [[lindex [lmap i [$inst getITerms] {if {[$i isInputSignal]} {set i} else {continue}}] 0] getNet]
  }
  return [list "" $inversions]
}

set chain_file $build/scan_chains.tsv
if {![file exists $chain_file]} {
  result scan_chains 0 "no chain list $chain_file"
} else {
  set chains [dict create]
  set file [open $chain_file]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line \t] chain position domain polarity name
    dict lappend chains $chain $name
  }
  close $file

  result chain_count [expr {[dict size $chains] == $scan_chain_count}] "[dict size $chains] chains, $scan_chain_count expected"

  set listed 0
  set problems {}
  set sizes {}
  dict for {chain names} $chains {
    lappend sizes [llength $names]
    incr listed [llength $names]
    if {[llength $names] >= $scan_chain_limit} {
      lappend problems "chain $chain holds [llength $names] flops"
    }
    set previous "scan_in\[$chain\]"
    set chain_domains {}
    foreach name $names {
      if {![dict exists $by_name $name]} {
        lappend problems "chain $chain: $name is no scan flop"
        set previous ""
        continue
      }
      set inst [dict get $by_name $name]
      lappend chain_domains [clock_domain $inst $scan_domains]
      lassign [net_source [[$inst findITerm SI] getNet]] source inversions
      if {$previous eq "" || $source ne $previous || $inversions % 2} {
        lappend problems "chain $chain broken at $name"
      }
      set previous [$inst getName]
    }
    set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
    lassign [expr {$output eq "NULL" ? {"" 0} : [net_source $output]}] source inversions
    if {$source ne $previous || $inversions % 2} {
      lappend problems "chain $chain does not reach scan_out\[$chain\]"
    }
    if {[llength [lsort -unique $chain_domains]] != 1} {
      lappend problems "chain $chain mixes domains [lsort -unique $chain_domains]"
    }
    if {[in_synchronizer $inst $sync_modules $sync_instances]} {
      lappend problems "chain $chain ends on synchronizer stage $name"
    }
  }
  result chain_complete [expr {$listed == $scan_flops}] "$listed of $scan_flops scan flops in chains"
  result chain_rules [expr {[llength $problems] == 0}] \
    "sizes [lsort -integer $sizes], limit $scan_chain_limit, problems: [lrange $problems 0 4]"
}

# ---------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------
proc limit_value {path table key} {
  set section ""
  set file [open $path]
  set value ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*\[([^\]]+)\]} $line -> name]} { set section $name }
    if {$section eq $table && [regexp "^\\s*$key\\s*=\\s*\"(\[^\"\]+)\"" $line -> found]} { set value $found }
  }
  close $file
  return $value
}

if {![file exists $::env(LIMITS)]} {
  result routing_layers 0 "no limits file $::env(LIMITS)"
} else {
  set limit [limit_value $::env(LIMITS) routing top_layer]
  result routing_layers [expr {$limit eq $max_routing_layer}] "flow routes up to $max_routing_layer, limit $limit"
  if {[info exists max_supply_layer]} {
    set limit [limit_value $::env(LIMITS) routing top_supply_layer]
    result supply_layers [expr {$limit eq $max_supply_layer}] "grid up to $max_supply_layer, limit $limit"
  }
}

set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
    }
  }
}
result pin_layers [expr {[llength $high] == 0}] "[llength $high] signal pins above $max_routing_layer [lrange $high 0 4]"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
