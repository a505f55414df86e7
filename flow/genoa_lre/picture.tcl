source [file join [file dirname [info script]] setup.tcl]
set stage $::env(STAGE)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $build_dir/$stage.def
file mkdir $build_dir/pictures

# one pixel is die width / width um; the default keeps 2 um a pixel
set resolution 2.0
if {[info exists ::env(WIDTH)]} {
  set die [[ord::get_db_block] getDieArea]
  set resolution [expr {[$die dx] / 1000.0 / $::env(WIDTH)}]
}

# taps and supply straps would cover the logic
save_image -resolution $resolution \
  -display_option {{Instances/Physical/*} false} \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  $build_dir/pictures/$stage.png
