source [file join [file dirname [info script]] backend_settings.tcl]
source [file join [file dirname [info script]] units.tcl]
file mkdir $reports

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $results/6_final.def

set block [ord::get_db_block]
set groups [instance_groups $block]

# Highlights and labels only work while the GUI runs, so both pictures are drawn from a
# script that the GUI runs before it closes again.
gui::show {
  set caption "Routed layout of $level from 6_final.def, drawn by flow/picture.tcl with routing and supply hidden"
  save_floorplan $block $groups $reports/final.png 2400 $caption
  save_floorplan $block $groups $reports/final_small.png 700 $caption
} false
