source [file join [file dirname [info script]] backend_settings.tcl]
file mkdir $reports

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $results/6_final.def

gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
save_image -width $picture_width $reports/final.png
