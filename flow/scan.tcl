# ---------------------------------------------------------------
# scan.tcl  Scan flop swap, clock domains and chain stitching
# ---------------------------------------------------------------

# Scan twin of a kit flop (same drive and Vt), or "" if it has none.
proc scan_twin {master_name flop_map} {
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base suffix]} {
    return ""
  }
  if {![dict exists $flop_map $base]} {
    return ""
  }
  return "[dict get $flop_map $base]$suffix"
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Driver cells left without loads (ties and buffers that fed scan_out
# or an ICG test enable) are removed, then their input nets.
proc remove_dead_drivers {nets} {
  foreach net $nets {
    if {[$net getBTerms] ne "" || [llength [$net getITerms]] != 1} { continue }
    set iterm [lindex [$net getITerms] 0]
    if {![$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[llength [lsearch -all -inline [lmap i [$inst getITerms] {$i isOutputSignal}] 1]] != 1} { continue }
    set inputs [lmap i [$inst getITerms] {
      if {[$i isInputSignal] && [$i getNet] ne "NULL"} { $i getNet } else { continue }
    }]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    remove_dead_drivers $inputs
  }
}

# ---------------------------------------------------------------
# Swap
# ---------------------------------------------------------------
proc scan_swap {flop_map enable_port} {
  set db     [ord::get_db]
  set block  [ord::get_db_block]
  set enable [port_net $enable_port]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} { continue }
    if {[string match SDF* [$master getName]]} { continue }
    set twin [scan_twin [$master getName] $flop_map]
    if {$twin eq ""} {
      lappend kept "[$inst getName] ([$master getName])"
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      dict set nets $pin $net
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }

  set freed {}
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set test_enable [$inst findITerm SE]
    set old [$test_enable getNet]
    if {$old ne $enable} {
      if {$old ne "NULL"} {
        $test_enable disconnect
        lappend freed $old
      }
      $test_enable connect $enable
    }
    incr gates
  }
  remove_dead_drivers $freed

  puts "scan: $swapped flops swapped, $gates clock gates on $enable_port"
  foreach entry $kept {
    puts "scan: no scan twin, left out of the chains: $entry"
  }
  return $swapped
}

# ---------------------------------------------------------------
# Clock domains
# ---------------------------------------------------------------
# Ports found by tracing a clock pin back through buffers, muxes and
# clock gates (their CLK pin only); a register on the way is an error.
proc clock_ports {net {depth 0}} {
  global clock_port_cache
  set key [$net getName]
  if {[info exists clock_port_cache($key)]} {
    return $clock_port_cache($key)
  }
  if {$depth > 40} {
    error "scan: clock trace from net $key is too deep"
  }
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set inputs [list [$inst findITerm CLK]]
    } elseif {[$master isSequential]} {
      error "scan: clock net $key is driven by register [$inst getName]"
    } else {
      set inputs [lmap i [$inst getITerms] {if {[$i isInputSignal]} {set i} else {continue}}]
    }
    foreach input $inputs {
      set source [$input getNet]
      if {$source ne "NULL"} {
        lappend ports {*}[clock_ports $source [expr {$depth + 1}]]
      }
    }
  }
  set clock_port_cache($key) [lsort -unique $ports]
  return $clock_port_cache($key)
}

proc clock_domain {inst domains} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan: [$inst getName] has no clock"
  }
  set ports [clock_ports $net]
  set found {}
  dict for {domain port} $domains {
    if {$port in $ports} { lappend found $domain }
  }
  if {[llength $found] != 1} {
    error "scan: [$inst getName] has clock sources {$ports}, not one domain of {$domains}"
  }
  return [lindex $found 0]
}

# ---------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------
proc in_synchronizer {inst sync_modules sync_instances} {
  set module [$inst getModule]
  while {$module ne "NULL" && [$module getModInst] ne "NULL"} {
    foreach pattern $sync_modules {
      if {[string match $pattern [$module getName]]} { return 1 }
    }
    set module [[$module getModInst] getParent]
  }
  set name [$inst getName]
  foreach pattern $sync_instances {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# A flop whose D input comes straight from a register of another
# clock domain is the first stage of a synchronizer, whatever its name.
proc crossing_input {inst domain_of} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    if {[dict exists $domain_of $driver]} {
      return [expr {[dict get $domain_of $driver] ne [dict get $domain_of $inst]}]
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$driver getMaster] getName]]} { return 0 }
    set net [[lindex [lmap i [$driver getITerms] {if {[$i isInputSignal]} {set i} else {continue}}] 0] getNet]
  }
  return 0
}

# Keys of {key x y} entries in the order of a walk that always takes the
# nearest one left, from the point given. Returns the walk and its end.
proc nearest_walk {entries start} {
  lassign $start here_x here_y
  set walk {}
  while {[llength $entries]} {
    set best 0
    set best_distance Inf
    set i 0
    foreach entry $entries {
      set distance [expr {abs([lindex $entry 1] - $here_x) + abs([lindex $entry 2] - $here_y)}]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
      incr i
    }
    lassign [lindex $entries $best] key here_x here_y
    lappend walk $key
    set entries [lreplace $entries $best $best]
  }
  return [list $walk [list $here_x $here_y]]
}

# Flops of one domain in chain order. Flops behind one clock net stay
# together, so that a hop's two flops share their clock path down to its
# last buffers. The groups are taken nearest first from the start point,
# and so are the flops within each group.
proc local_order {flops start} {
  set groups [dict create]
  foreach entry $flops {
    lassign $entry inst x y
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $entry
  }
  set centres {}
  dict for {name members} $groups {
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    lappend centres [list $name [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  set order {}
  set here $start
  foreach name [lindex [nearest_walk $centres $start] 0] {
    lassign [nearest_walk [dict get $groups $name] $here] walk here
    lappend order {*}$walk
  }
  return $order
}

# Returns a list of chains, each {domain {inst ...}}.
proc scan_stitch {chain_count chain_limit domains sync_modules sync_instances {chain_base 0}} {
  set block [ord::get_db_block]

  set members [dict create]
  set domain_of [dict create]
  dict for {domain port} $domains { dict set members $domain {} }
  set total 0
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} { continue }
    lassign [$inst getLocation] x y
    set domain [clock_domain $inst $domains]
    dict lappend members $domain [list $inst $x $y]
    dict set domain_of $inst $domain
    incr total
  }
  if {$total == 0} {
    error "scan: no scan flops to stitch"
  }

  # Chains per domain in proportion to its flops, at least one each.
  set counts [dict create]
  set left $chain_count
  set used [lmap domain [dict keys $members] {
    if {[llength [dict get $members $domain]] > 0} { set domain } else { continue }
  }]
  foreach domain $used {
    set share [expr {max(1, round(double($chain_count) * [llength [dict get $members $domain]] / $total))}]
    dict set counts $domain $share
  }
  set biggest [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
  set spare [expr {$chain_count - [tcl::mathop::+ {*}[dict values $counts]]}]
  dict incr counts $biggest $spare

  # Each domain's walk starts at the first scan input and is cut into
  # its chains.
  set start [[$block findBTerm "scan_in\[$chain_base\]"] getBBox]
  set start [list [$start xCenter] [$start yCenter]]
  set chains {}
  foreach domain $used {
    set flops [local_order [dict get $members $domain] $start]
    set count [dict get $counts $domain]
    set size  [expr {int(ceil(double([llength $flops]) / $count))}]
    if {$size >= $chain_limit} {
      error "scan: $domain chains would hold $size flops, limit $chain_limit"
    }
    for {set c 0} {$c < $count} {incr c} {
      set order [lrange $flops [expr {$c * $size}] [expr {($c + 1) * $size - 1}]]

      # The last flop drives scan_out, so it must be neither a
      # synchronizer stage nor a flop that already drives a port.
      for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
        set inst [lindex $order $i]
        set output [[$inst findITerm QN] getNet]
        if {![in_synchronizer $inst $sync_modules $sync_instances] && ![crossing_input $inst $domain_of]
            && ($output eq "NULL" || [$output getBTerms] eq "")} {
          break
        }
      }
      if {$i < 0} {
        error "scan: no flop of a $domain chain can end it"
      }
      set order [concat [lreplace $order $i $i] [list $inst]]
      lappend chains [list $domain $order]
    }
  }

  set index $chain_base
  foreach chain $chains {
    lassign $chain domain order
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [[$inst findITerm QN] getNet]
      if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $output
      }
      set previous $output
    }

    set bterm [$block findBTerm "scan_out\[$index\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
      $bterm disconnect
      remove_dead_drivers [list $old]
    }
    $bterm connect $previous
    incr index
  }
  puts "scan: $total flops in [llength $chains] chains from scan_in\[$chain_base\]"
  return $chains
}

# One line a flop: chain, position from scan_in, domain, the polarity
# of its state against the bit shifted in (it flips at every stage,
# because the kit's scan flops have only QN) and the instance name as
# the netlist spells it.
proc write_chain_list {chains path {chain_base 0}} {
  set file [open $path w]
  puts $file "chain\tposition\tdomain\tpolarity\tinstance"
  set index $chain_base
  foreach chain $chains {
    lassign $chain domain order
    set position 0
    foreach inst $order {
      set polarity [expr {$position % 2 ? "-" : "+"}]
      puts $file "$index\t$position\t$domain\t$polarity\t[string map {\\ {}} [$inst getName]]"
      incr position
    }
    incr index
  }
  close $file
}
