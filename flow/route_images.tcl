source [file join [file dirname [info script]] settings.tcl]
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach master $macro_masters { read_lef $platform/lef/$master.lef }
read_def $::env(RESULTS_DIR)/9_route.def

set die [[ord::get_db_block] getDieArea]
set width [expr {int(ceil(max([$die dx], [$die dy]) / 1000.0 / $route_image_resolution))}]
set folder $::env(RESULTS_DIR)/images
file mkdir $folder
save_image -width $width $folder/route_layout.png
exit
