foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# Drawn large so that the cells show, then scaled down; the supply mesh
# would cover the cells
set options [list -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(PICTURE_AREA)]} {
  lappend options -area $::env(PICTURE_AREA) -display_option {Misc/Instances/Names false} \
    -display_option {Blockages/Routing false} -display_option {Blockages/Placement false}
}
save_image {*}$options $::env(PICTURE)
