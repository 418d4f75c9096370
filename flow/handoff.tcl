source [file join [file dirname [info script]] backend_settings.tcl]

set corner $::env(HANDOFF_CORNER)
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]
set views_sdc $::env(HANDOFF_SDC)
set view_name [expr {[info exists ::env(HANDOFF_NAME)] ? $::env(HANDOFF_NAME) : $design}]
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$results/handoff"}]
file mkdir $handoff_dir

# one corner a session
# With several corners loaded, every view takes the slow corner's clock-to-output.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach file [corner_libraries $corner] { read_liberty $file }
read_db $results/6_final.odb

# abstract and parasitics
# The abstract is the same at every corner and is written from the slow session, before
# extraction drops the router's patches. The shift sessions run after the functional ones
# and read the same parasitics back.
if {$mode eq "func"} {
    if {$corner eq "ss"} {
        write_abstract_lef -bloat_occupied_layers $handoff_dir/$view_name.lef
    }
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $handoff_dir/${view_name}_$corner.spef
}
read_spef $handoff_dir/${view_name}_$corner.spef

# constraints
# The port drivers are skipped in every mode, because write_timing_model would count the
# clock port's driver into every arc (about 25 ps at SS) and the chip counts its own again.
set ::clock_tree_built 1
rename set_driving_cell mode_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $views_sdc
rename set_driving_cell {}
rename mode_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# port paths of the flat layout
# The shift views are judged on the scan chain ports, the functional ones on the video ports.
if {$mode eq "func"} {
    set report $reports/handoff_$corner.rpt
    set inputs [get_ports vi_data*]
    set outputs [get_ports vo_data*]
    set suffix ""
} else {
    set report $reports/handoff_${mode}_$corner.rpt
    set inputs [get_ports scan_in*]
    set outputs [get_ports scan_out*]
    set suffix _$mode
}
tee -file $report -quiet [list report_checks -path_delay max -from $inputs -format full_clock_expanded]
tee -file $report -append -quiet [list report_checks -path_delay min -from $inputs -format full_clock_expanded]
tee -file $report -append -quiet [list report_checks -path_delay max -to $outputs -format full_clock_expanded]
tee -file $report -append -quiet [list report_checks -path_delay min -to $outputs -format full_clock_expanded]

# clock arrival without the port's driving cell, for the chip's clock budget
tee -file $report -append -quiet [list report_clock_latency]

if {$corner eq "ss"} {
    write_sdc $handoff_dir/$view_name$suffix.sdc
}

# timing view
# The chip level applies its own on-chip variation, so the view's arcs carry
# no derate.
unset_timing_derate
write_timing_model -library_name ${view_name}${suffix}_$corner $handoff_dir/${view_name}${suffix}_$corner.lib
