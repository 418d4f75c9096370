source [file join [file dirname [info script]] backend_settings.tcl]
file mkdir $reports

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $results/6_final.def

save_image -width $picture_width $reports/final.png

# a small copy for the documents
set summary_picture_width 640
save_image -width $summary_picture_width $reports/final_small.png
