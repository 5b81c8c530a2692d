# Layout picture from a DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [glob $platform/lef/fakeram*.lef] {
  read_lef $lef
}
if {[info exists ::env(BLOCK_VIEWS)]} {
  foreach view $::env(BLOCK_VIEWS) {
    read_lef $view.lef
  }
}
read_def $::env(PICTURE_DEF)

# Supply nets would hide the cells. Cells under a pixel high are not drawn,
# so a coarse picture shows the placement density instead.
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / double($::env(PICTURE_WIDTH))}]
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {$resolution > 0.26} {
  lappend options -display_option {{Heat Maps/Placement Density} true}
}
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
