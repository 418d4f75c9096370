source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] units.tcl]
file mkdir $report_dir

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $build_dir/3_place.def

set block [ord::get_db_block]
set groups [instance_groups $block]

# highlights and labels need the running GUI
gui::show {
  save_floorplan $block $groups $report_dir/place.png 2400 \
    "Placement of $level from 3_place.def, drawn by flow/place_picture.tcl with supply hidden"
} false
