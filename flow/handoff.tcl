source [file join [file dirname [info script]] backend_settings.tcl]

set corner $::env(HANDOFF_CORNER)
set views_sdc [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "constraints/lpl_views.sdc"}]
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$results/handoff"}]
file mkdir $handoff_dir

# one corner a session
# With several corners loaded, every view takes the slow corner's clock-to-output.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach file [corner_libraries $corner] { read_liberty $file }
read_db $results/6_final.odb

# abstract
# The abstract is the same at every corner and is written from the slow session, before
# extraction drops the router's patches.
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
}

# parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/${design}_$corner.spef
read_spef $handoff_dir/${design}_$corner.spef

# constraints
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]

# port paths of the flat layout
set report $reports/handoff_$corner.rpt
tee -file $report -quiet [list report_checks -path_delay max -from [get_ports vi_data*] -format full_clock_expanded]
tee -file $report -append -quiet [list report_checks -path_delay min -from [get_ports vi_data*] -format full_clock_expanded]
tee -file $report -append -quiet [list report_checks -path_delay max -to [get_ports vo_data*] -format full_clock_expanded]
tee -file $report -append -quiet [list report_checks -path_delay min -to [get_ports vo_data*] -format full_clock_expanded]

# clock arrival without the port's driving cell, for the chip's clock budget
tee -file $report -append -quiet [list report_clock_latency]

if {$corner eq "ss"} {
    write_sdc $handoff_dir/$design.sdc
}

# timing view
# The chip level applies its own on-chip variation, so the view's arcs carry
# no derate.
unset_timing_derate
write_timing_model -library_name ${design}_$corner $handoff_dir/${design}_$corner.lib
