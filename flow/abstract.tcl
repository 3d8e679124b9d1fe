# ---------------------------------------------------------------
# abstract.tcl  Pin obstructions cut back in a block abstract
# ---------------------------------------------------------------

# The abstract writer turns every routed shape into an obstruction,
# the wire that runs through a pin included. The top's router then
# sees foreign metal on the pin and breaks the end-of-line rule at
# every wire into it. Each obstruction that runs along a pin on its
# layer is cut back to a gap beyond the pin's ends, wide enough for
# that rule (the metal so hidden is the pin's own net). Other shapes
# stay whole. Returns the number of obstructions cut.
proc trim_pin_obstructions {path gap} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file

  # Pin shapes by layer
  set pins [dict create]
  set section ""
  set layer ""
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN   { set section pin }
      OBS   { set section obs }
      LAYER { set layer [lindex $words 1] }
      RECT  { if {$section eq "pin"} { dict lappend pins $layer [lrange $words 1 4] } }
      END   { if {[lindex $words 1] ne "" && $section eq "pin"} { set section "" } }
    }
  }

  set output {}
  set section ""
  set cut 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      OBS   { set section obs }
      LAYER { set layer [lindex $words 1] }
      END   { set section "" }
    }
    if {$section ne "obs" || [lindex $words 0] ne "RECT" || ![dict exists $pins $layer]} {
      lappend output $line
      continue
    }
    set pieces [list [lrange $words 1 4]]
    foreach pin [dict get $pins $layer] {
      lassign $pin px1 py1 px2 py2
      set next {}
      foreach piece $pieces {
        lassign $piece x1 y1 x2 y2
        set along_y [expr {$x1 >= $px1 && $x2 <= $px2 && $y1 < $py2 + $gap && $y2 > $py1 - $gap}]
        set along_x [expr {$y1 >= $py1 && $y2 <= $py2 && $x1 < $px2 + $gap && $x2 > $px1 - $gap}]
        if {$along_y} {
          if {$y1 < $py1 - $gap} { lappend next [list $x1 $y1 $x2 [expr {$py1 - $gap}]] }
          if {$y2 > $py2 + $gap} { lappend next [list $x1 [expr {$py2 + $gap}] $x2 $y2] }
        } elseif {$along_x} {
          if {$x1 < $px1 - $gap} { lappend next [list $x1 $y1 [expr {$px1 - $gap}] $y2] }
          if {$x2 > $px2 + $gap} { lappend next [list [expr {$px2 + $gap}] $y1 $x2 $y2] }
        } else {
          lappend next $piece
        }
      }
      if {$next ne $pieces} { incr cut }
      set pieces $next
    }
    foreach piece $pieces {
      lappend output "     RECT  [join $piece { }] ;"
    }
  }

  set file [open $path w]
  puts -nonewline $file [join $output \n]
  close $file
  return $cut
}
