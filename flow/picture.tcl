foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros and pins, without wiring; cells under a pixel are drawn only in the detailed view
set options [list -display_option [list "Misc/Detailed view" true]]
foreach control {Nets/Signal Nets/Clock Nets/Power Nets/Ground Misc/Instances/Pins Misc/Instances/Names} {
  lappend options -display_option [list $control false]
}

set block [ord::get_db_block]
set width_um [expr { [[$block getDieArea] dx] / double([$block getDefUnits]) }]
save_image {*}$options -resolution [expr { $width_um / $::env(PICTURE_WIDTH) }] $::env(PICTURE_PNG)
