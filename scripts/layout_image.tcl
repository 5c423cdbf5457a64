# Layout picture

set stage place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
source flow/load.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $build_dir/$stage.def

# Scale the picture to about 1,200 pixels across, or the width asked for
set pixels 1200
if {[info exists ::env(IMAGE_WIDTH)]} {
  set pixels $::env(IMAGE_WIDTH)
}
set image $build_dir/$stage.png
if {[info exists ::env(IMAGE)]} {
  set image $::env(IMAGE)
}
# Draw the die alone, so that a picture's pixels map to the die's microns
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -resolution [expr {$width / double($pixels)}] $image
