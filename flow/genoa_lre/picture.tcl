source [file join [file dirname [info script]] setup.tcl]
set stage $::env(STAGE)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $build_dir/$stage.def
file mkdir $build_dir/pictures

# taps and supply straps would cover the logic
save_image -resolution 2.0 \
  -display_option {{Instances/Physical/*} false} \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  $build_dir/pictures/$stage.png
