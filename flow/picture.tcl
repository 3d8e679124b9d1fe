# ---------------------------------------------------------------
# picture.tcl  Layout picture of a placed level
# ---------------------------------------------------------------

source $::env(SETTINGS)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# A picture may name a resolution setting of its own, where the level
# has one.
set resolution $image_resolution
if {[info exists ::env(RESOLUTION_SETTING)] && [info exists $::env(RESOLUTION_SETTING)]} {
  set resolution [set $::env(RESOLUTION_SETTING)]
}

save_image -resolution $resolution \
  -display_option {Instances/Physical/* false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Shape\ Types/Pins false} \
  $::env(IMAGE_FILE)
