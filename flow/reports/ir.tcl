# ---------------------------------------------------------------
# ir.tcl  Static drop of one supply rail at scaled power
# ---------------------------------------------------------------

set net_name $::env(NET)
set scale    $::env(POWER_SCALE)
set supply   0.7

# One library sets the resistance unit that the layer values are in.
read_liberty [lindex $::env(LIBS) 0]
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# ---------------------------------------------------------------
# Layer resistance
# ---------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the solver
# (PSM-0021), so they take the extraction rules' values per micron.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ---------------------------------------------------------------
# Supply voltages
# ---------------------------------------------------------------
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER   { set_pdnsim_net_voltage -net [$net getName] -voltage $supply }
    GROUND  { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}
set volts [expr {[[$block findNet $net_name] getSigType] eq "POWER" ? $supply : 0}]

# ---------------------------------------------------------------
# Instance powers
# ---------------------------------------------------------------
# Every instance takes the full-load figure times the scale, and one
# that the report does not list (fillers, taps, decaps) takes none.
set watts [dict create]
set file [open $::env(POWER_FILE)]
while {[gets $file line] >= 0} {
  lassign [split $line \t] name value
  dict set watts $name $value
}
close $file

set listed 0
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set value 0.0
  if {[dict exists $watts $name]} {
    set value [expr {[dict get $watts $name] * $scale}]
    incr listed
  }
  set total [expr {$total + $value}]
  set_pdnsim_inst_power -inst [$inst getName] -power $value
}
puts "ir: $listed of [dict size $watts] listed instances found, [format %.3f [expr {$total * 1e3}]] mW at scale $scale"
if {$listed < [dict size $watts]} {
  puts "FAIL ir $net_name: [expr {[dict size $watts] - $listed}] listed instances are not in the layout"
  exit 1
}

# ---------------------------------------------------------------
# Sources
# ---------------------------------------------------------------
# The tile is fed along its M6 supply pins, a point every micron, and
# the top only at the feed points under its bumps.
set size $::env(SOURCE_SIZE)
set sources [open $::env(SOURCE_FILE) w]
set points 0
if {[info exists ::env(BUMP_FILE)] && $::env(BUMP_FILE) ne ""} {
  set file [open $::env(BUMP_FILE)]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line \t] site net layer x y
    if {$net ne $net_name} { continue }
    puts $sources [format "%.3f, %.3f, %.3f, %g" $x $y $size $volts]
    incr points
  }
  close $file
} else {
  set step [ord::microns_to_dbu 1.0]
  foreach port [[$block findNet $net_name] getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set horizontal [expr {[$box getDX] >= [$box getDY]}]
        if {$horizontal} {
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
            puts $sources [format "%.3f, %.3f, %.3f, %g" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $size $volts]
            incr points
          }
        } else {
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          for {set y [expr {[$box yMin] + $step / 2}]} {$y < [$box yMax]} {incr y $step} {
            puts $sources [format "%.3f, %.3f, %.3f, %g" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $size $volts]
            incr points
          }
        }
      }
    }
  }
}
close $sources
puts "ir: $points source points on $net_name"
if {$points == 0} {
  puts "FAIL ir $net_name: no source points"
  exit 1
}

# ---------------------------------------------------------------
# Outlines for the map
# ---------------------------------------------------------------
proc box_microns {box} {
  return [format "%.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
set outline [open $::env(OUTLINE_FILE) w]
puts $outline "die [box_microns [$block getDieArea]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $outline "block [$inst getName] [box_microns [$inst getBBox]]"
  }
}
foreach blockage [$block getBlockages] {
  puts $outline "keepout [box_microns [$blockage getBBox]]"
}
set file [open $::env(SOURCE_FILE)]
while {[gets $file line] >= 0} {
  lassign [split $line ,] x y
  puts $outline "source [string trim $x] [string trim $y]"
}
close $file
close $outline

# ---------------------------------------------------------------
# Analysis
# ---------------------------------------------------------------
analyze_power_grid -net $net_name -vsrc $::env(SOURCE_FILE) \
  -voltage_file $::env(VOLTAGE_FILE) -error_file $::env(VOLTAGE_FILE).errors
puts "PASS ir $net_name"
