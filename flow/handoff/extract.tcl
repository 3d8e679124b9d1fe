# ---------------------------------------------------------------
# extract.tcl  Hand-off parasitics of one level
# ---------------------------------------------------------------

source flow/$::env(LEVEL)/settings.tcl
set build $::env(BUILD_DIR)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
if {[info exists tile_dir]} { read_lef $tile_dir/views/ring_stop.lef }
read_def [expr {[info exists ::env(DEF_FILE)] ? $::env(DEF_FILE) : "$build/final.def"}]

# The technology LEF gives the cuts no resistance, so each via layer gets
# the kit's figure from its RC script (there in kilohms), as sign-off
# extracts with it.
set rc_file [open $rc_script]
foreach line [split [read $rc_file] \n] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc_file

# The kit has one set of extraction rules, so one extraction serves the
# slow, typical and fast corners alike.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(SPEF_FILE)
