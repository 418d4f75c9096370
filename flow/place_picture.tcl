source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $build_dir/3_place.def

# cells and macros over the lower metals; the mesh above M6 would hide them
set options {}
foreach layer {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.1 {*}$options $report_dir/place.png
