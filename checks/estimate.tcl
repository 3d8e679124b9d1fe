# ---------------------------------------------------------------
# estimate.tcl  Estimated parasitics of a placed level
# ---------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef] {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_SS_nldm_2*.lib*] {
  read_liberty $lib
}

read_def $::env(DEF_FILE)
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
