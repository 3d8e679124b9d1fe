# ---------------------------------------------------------------
# netlist.tcl  Verilog netlist of a placed or routed level
# ---------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef] {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

read_def $::env(DEF_FILE)
write_verilog $::env(NETLIST_FILE)
