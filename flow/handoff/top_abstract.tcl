# ---------------------------------------------------------------
# top_abstract.tcl  Ring top LEF abstract with its sensor sites
# ---------------------------------------------------------------

source flow/chobe_ring/settings.tcl
set build $::env(BUILD_DIR)

read_db $build/8_final.odb
set block [ord::get_db_block]

# ---------------------------------------------------------------
# Sensor sites blocked on M1 to M7
# ---------------------------------------------------------------
# The tiles block M1 to M6 over their sites and the top blocks M7. The
# abstract sees only the top's own shapes, so every layer gets its own
# obstruction over each site (in this session only).
set keepout [ord::microns_to_dbu $tile_keepout_size]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} { continue }
  set box [$inst getBBox]
  switch [$inst getOrient] {
    MX { set corner [list [expr {[$box xMax] - $keepout}] [$box yMin]] }
    MY { set corner [list [$box xMin] [expr {[$box yMax] - $keepout}]] }
    default { error "top_abstract: [$inst getName] is [$inst getOrient]" }
  }
  lassign $corner x y
  foreach layer_name {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] $x $y [expr {$x + $keepout}] [expr {$y + $keepout}]
  }
}

write_abstract_lef -bloat_factor 0 -edge_detail 1.0 $::env(OUTPUT_LEF)
