# ---------------------------------------------------------------
# handoff_views.tcl  Read-back of one level's LEF and Liberty
# ---------------------------------------------------------------

set level    $::env(LEVEL)
set netlist  $::env(NETLIST)
set view_dir $::env(VIEW_DIR)
set sites    [expr {[info exists ::env(SENSOR_SITES)] ? $::env(SENSOR_SITES) : ""}]
set corners  {SS TT FF}
set modes    [expr {[info exists ::env(MODES)] ? $::env(MODES) : "func shift capture"}]

source flow/$level/settings.tcl

set failures 0
set shown    0

proc fail {text} {
  puts "FAIL check-handoff-views $::level: $text"
  exit 1
}

# Every difference is counted, and the first 40 are printed, so that a
# broken view does not bury the log.
proc miss {text} {
  incr ::failures
  if {[incr ::shown] <= 40} { puts "FAIL check-handoff-views $::level: $text" }
}

set lef_file $view_dir/$level.lef
set files [list $netlist $lef_file]
# Each view by mode and corner, with the name of its library
set views {}
foreach mode $modes {
  foreach corner $corners {
    set name [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
    lappend views $mode $corner $view_dir/$name.lib $name
    lappend files $view_dir/$name.lib
  }
}
if {$sites ne ""} { lappend files $sites }
foreach file $files {
  if {![file isfile $file]} { fail "$file is missing" }
}

# A view is unreadable when its reader raises an error, prints an ERROR
# line, or prints a WARNING that names the view's own file, because such a
# warning means that a statement of the view was skipped or misread. Other
# warnings printed during the read are counted only.
proc read_view {kind command file} {
  utl::teeStringBegin
  set failed [catch { {*}$command $file } message]
  set text [utl::teeStringEnd]
  set errors 0
  set warnings 0
  foreach line [split $text \n] {
    if {[string match {*\[ERROR *} $line]} {
      incr errors
    } elseif {[string match {*\[WARNING *} $line]} {
      if {[string first [file tail $file] $line] >= 0} { incr errors } else { incr warnings }
    }
  }
  if {$failed} { incr errors }
  puts [format "FIGURE handoff_views %-10s %-12s errors %d  warnings %d" $::level $kind $errors $warnings]
  if {$errors} {
    if {$failed} { puts "read error: $message" }
    fail "$file does not read cleanly ($errors errors)"
  }
}

# ---------------------------------------------------------------
# Ports of the final netlist
# ---------------------------------------------------------------
# The header and the declarations that follow it are read line by line,
# and any line in between that is neither fails the check.
set file [open $netlist]
set header ""
set number 0
while {[gets $file line] >= 0} {
  incr number
  if {$header eq "" && ![regexp "^module $design \\(" $line]} continue
  append header $line " "
  if {[string match {*);*} $line]} break
}
if {$header eq ""} { fail "$netlist has no module $design" }
if {![regexp "^module $design \\((.*)\\);\\s*\$" [string trim $header] -> names]} {
  fail "$netlist line $number: unparsed module header"
}
set listed [lmap name [split $names ,] { string trim $name }]

set ports {}
while {[gets $file line] >= 0} {
  incr number
  if {[regexp {^\s*$} $line] || [regexp {^\s*wire\s} $line]} break
  if {![regexp {^\s*(input|output|inout)\s+(?:\[(-?\d+):(-?\d+)\]\s+)?(\S+)\s*;\s*$} $line -> direction left right name]} {
    fail "$netlist line $number: unparsed line in the port declarations"
  }
  set bits {}
  if {$left ne ""} {
    set step [expr {$left <= $right ? 1 : -1}]
    for {set index $left} {$index != $right + $step} {incr index $step} { lappend bits $index }
  }
  dict set ports $name [list $direction $bits]
}
close $file

if {[lsort [dict keys $ports]] ne [lsort $listed]} {
  fail "$netlist: the declarations do not match the port list of $design"
}

# Bit names as the LEF gives them
set port_bits {}
dict for {name entry} $ports {
  lassign $entry direction bits
  if {![llength $bits]} {
    dict set port_bits $name $direction
  } else {
    foreach index $bits { dict set port_bits "$name\[$index\]" $direction }
  }
}
puts [format "FIGURE handoff_views %-10s netlist      ports %d  bits %d" $level [dict size $ports] [dict size $port_bits]]

# ---------------------------------------------------------------
# LEF abstract
# ---------------------------------------------------------------
read_lef $tech_lef
read_view lef read_lef $lef_file

set masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getName] eq $design} { lappend masters $master }
  }
}
if {[llength $masters] != 1} { fail "$lef_file holds [llength $masters] macros named $design" }
set master [lindex $masters 0]
if {[$master getType] ne "BLOCK"} { fail "$lef_file: $design is of class [$master getType], not BLOCK" }

set lef_direction {input INPUT output OUTPUT inout INOUT}
set lef_pins {}
set supply 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  dict set lef_pins $name 1
  if {![llength [$mterm getMPins]]} { miss "LEF pin $name has no shape" }
  if {[dict exists $port_bits $name]} {
    set wanted [dict get $lef_direction [dict get $port_bits $name]]
    if {[$mterm getIoType] ne $wanted} { miss "LEF pin $name is [$mterm getIoType], the netlist has $wanted" }
  } elseif {$name in {VDD VSS} && [$mterm getSigType] in {POWER GROUND}} {
    incr supply
  } else {
    miss "LEF pin $name is not a port of the netlist"
  }
}
foreach name [dict keys $port_bits] {
  if {![dict exists $lef_pins $name]} { miss "LEF has no pin $name" }
}
puts [format "FIGURE handoff_views %-10s lef          pins %d  supply %d" $level [dict size $lef_pins] $supply]

# ---------------------------------------------------------------
# Sensor sites blocked on M1 to M7
# ---------------------------------------------------------------
# Each site must lie under the union of the abstract's obstructions on
# every layer. The x axis is cut at every box edge, and in each strip the
# boxes' y spans must join up across the site.
proc covered {site boxes} {
  lassign $site x1 y1 x2 y2
  set cuts [list $x1 $x2]
  foreach box $boxes {
    foreach x [list [lindex $box 0] [lindex $box 2]] {
      if {$x > $x1 && $x < $x2} { lappend cuts $x }
    }
  }
  set cuts [lsort -integer -unique $cuts]
  foreach left [lrange $cuts 0 end-1] right [lrange $cuts 1 end] {
    set spans {}
    foreach box $boxes {
      lassign $box bx1 by1 bx2 by2
      if {$bx1 <= $left && $bx2 >= $right} { lappend spans [list $by1 $by2] }
    }
    set reach $y1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low > $reach} break
      if {$high > $reach} { set reach $high }
    }
    if {$reach < $y2} { return 0 }
  }
  return 1
}

if {$sites ne ""} {
  # The sites are given in the top's DEF frame, which is the macro's own
  # only while the macro has its origin at 0 0.
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  if {[$master getOrigin] ne {0 0}} { fail "$lef_file: $design has its origin at [$master getOrigin], not 0 0" }

  set file [open $sites]
  set rows {}
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    if {[regexp {^(#|tile frame:)} $line] || [regexp {^tile\torientation\tx1_um\ty1_um\tx2_um\ty2_um\t} $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != 10 || ![regexp {^u_stop\d+$} [lindex $fields 0]]} {
      fail "$sites line $number: unparsed line"
    }
    set box {}
    foreach value [lrange $fields 2 5] {
      if {![string is double -strict $value]} { fail "$sites line $number: unparsed line" }
      lappend box [expr {round($value * $units)}]
    }
    lappend rows [lindex $fields 0] $box
  }
  close $file
  if {[dict size $rows] != 8} { fail "$sites lists [dict size $rows] sites, not 8" }

  set layers {M1 M2 M3 M4 M5 M6 M7}
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer in $layers} {
      dict lappend obstructions $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set open 0
  dict for {tile site} $rows {
    foreach layer $layers {
      set boxes {}
      if {[dict exists $obstructions $layer]} {
        lassign $site x1 y1 x2 y2
        foreach box [dict get $obstructions $layer] {
          lassign $box bx1 by1 bx2 by2
          if {$bx1 < $x2 && $bx2 > $x1 && $by1 < $y2 && $by2 > $y1} { lappend boxes $box }
        }
      }
      if {![covered $site $boxes]} {
        incr open
        miss "LEF leaves the sensor site of $tile open on $layer"
      }
    }
  }
  puts [format "FIGURE handoff_views %-10s sensor sites %d  layers %d  open %d" $level [dict size $rows] [llength $layers] $open]
}

# ---------------------------------------------------------------
# Liberty views, each after the kit's libraries of its corner
# ---------------------------------------------------------------
# Header attributes that tie a view to its corner, compared with the
# kit's sequential library of the same corner.
proc header {path} {
  set file [open $path]
  if {[string match *.gz $path]} {
    fconfigure $file -translation binary
    zlib push gunzip $file
    fconfigure $file -translation auto
  }
  set found {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*cell\s*\(} $line]} break
    if {[regexp {^\s*(time_unit|voltage_unit|nom_process|nom_temperature|nom_voltage)\s*:\s*"?([^";]+)"?\s*;} $line -> key value]
        || [regexp {^\s*(capacitive_load_unit)\s*\(([^)]*)\)\s*;} $line -> key value]} {
      if {![dict exists $found $key]} { dict set found $key [string tolower [string map {" " ""} $value]] }
    }
  }
  close $file
  return $found
}

proc same_value {a b} {
  if {[string is double -strict $a] && [string is double -strict $b]} { return [expr {abs($a - $b) < 1e-6}] }
  return [expr {$a eq $b}]
}

set lib_direction {input input output output inout bidirect}
foreach {mode corner view library_name} $views {
  set label [expr {$mode eq "func" ? $corner : "$mode $corner"}]
  set kit_libs [dict get [list SS $slow_libs TT $typical_libs FF $fast_libs] $corner]
  # The kit's own messages are left out of the log.
  utl::redirectStringBegin
  set failed [catch { foreach lib $kit_libs { read_liberty $lib } } message]
  utl::redirectStringEnd
  if {$failed} { fail "the kit's $corner libraries do not read: $message" }
  read_view "liberty $label" read_liberty $view

  set library ""
  set iterator [sta::liberty_library_iterator]
  while {[$iterator has_next]} {
    set candidate [$iterator next]
    if {[file normalize [sta::liberty_library_property $candidate filename]] eq [file normalize $view]} { set library $candidate }
  }
  $iterator finish
  if {$library eq ""} { fail "$view was read but holds no library" }

  # Cell name and corner
  if {[$library name] ne $library_name} { miss "$view: library [$library name], expected $library_name" }
  set cells [$library find_liberty_cells_matching * 0 0]
  if {[llength $cells] != 1 || [[lindex $cells 0] name] ne $design} {
    fail "$view: cells [lmap cell $cells { $cell name }], expected $design alone"
  }
  set cell [lindex $cells 0]

  set reference [lsearch -inline $kit_libs *_SEQ_*]
  set kit [header $reference]
  set own [header $view]
  foreach key {time_unit capacitive_load_unit voltage_unit nom_process nom_temperature nom_voltage} {
    if {![dict exists $own $key]} {
      miss "$view has no $key"
    } elseif {![same_value [dict get $own $key] [dict get $kit $key]]} {
      miss "$view: $key [dict get $own $key], the kit's $corner library has [dict get $kit $key]"
    }
  }

  # Pins and buses against the netlist
  set seen {}
  set supply 0
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set name [$port name]
    set direction [sta::liberty_port_direction $port]
    if {$direction in {power ground}} {
      if {$name ni {VDD VSS}} { miss "Liberty $label supply pin $name is neither VDD nor VSS" }
      incr supply
      continue
    }
    dict set seen $name 1
    if {![dict exists $ports $name]} {
      miss "Liberty $label pin $name is not a port of the netlist"
      continue
    }
    lassign [dict get $ports $name] wanted bits
    if {$direction ne [dict get $lib_direction $wanted]} {
      miss "Liberty $label pin $name is $direction, the netlist has $wanted"
    }
    set members {}
    if {[$port is_bus]} {
      set iterator_bits [$port member_iterator]
      while {[$iterator_bits has_next]} { lappend members [[$iterator_bits next] name] }
      $iterator_bits finish
    }
    set expected [lmap index $bits { string cat $name \[ $index \] }]
    if {[lsort $members] ne [lsort $expected]} {
      miss "Liberty $label pin $name has [llength $members] bits, the netlist has [llength $bits]"
    }
  }
  $iterator finish
  foreach name [dict keys $ports] {
    if {![dict exists $seen $name]} { miss "Liberty $label has no pin $name" }
  }
  puts [format "FIGURE handoff_views %-10s liberty %-13s ports %d  supply %d" $level $label [dict size $seen] $supply]
}

# ---------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------
if {$failures} {
  puts "FAIL check-handoff-views $level: $failures faults in the views"
  exit 1
}
puts "PASS check-handoff-views $level: LEF and Liberty of [join $modes {, }] at [join $corners {, }] read back and match the final netlist"
