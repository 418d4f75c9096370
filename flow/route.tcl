source [file join [file dirname [info script]] backend_settings.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set_thread_count $thread_count
file mkdir $reports

read_design $results/4_cts.odb
set ::clock_tree_built 1
read_modes
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

# global route
set_routing_layers -signal $signal_layers
dict for {layer share} $layer_adjustments { set_global_routing_layer_adjustment $layer $share }
set started [clock seconds]
# Global routing fails where overflow is left, and the stage stops there.
if {[catch {global_route -congestion_report_file $reports/5_congestion.rpt} message]} {
    puts "global route stopped, see $reports/5_congestion.rpt: $message"
    exit 1
}
set global_route_time [expr {[clock seconds] - $started}]

# repair on global routes
estimate_parasitics -global_routing
report_slacks [concat $func_scenes shift_ss shift_ff]
global_route -start_incremental
# Only the paths that miss are changed here. Sizing every cell for slack, as
# the clock tree stage does, would speed up paths that met and buy hold cells.
repair_timing -setup -setup_margin $repair_setup_margin -few_cells
repair_hold $hold_margin_route
detailed_placement
if {[catch {global_route -end_incremental -congestion_report_file $reports/5_congestion.rpt} message]} {
    puts "global route after repair stopped: $message"
    exit 1
}
estimate_parasitics -global_routing
tee -file $reports/5_global_route.rpt -quiet [list puts "global route: no overflow, $global_route_time s"]
tee -file $reports/5_global_route.rpt -append -quiet [list report_slacks [concat $func_scenes shift_ss shift_ff]]
tee -file $reports/5_global_route.rpt -append -quiet [list report_clock_arrivals $core_clock_port $func_scenes]

# antennas
set antennas [check_antennas -report_file $reports/5_antenna.rpt]
puts "antenna violations on global routes: $antennas"
if {$antennas} { repair_antennas -jumper_only }

# detailed route
set started [clock seconds]
detailed_route -output_drc $reports/5_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1
set violations [detailed_route_num_drvs]
puts "detailed route: [expr {[clock seconds] - $started}] s, $violations violations"
tee -file $reports/5_route.rpt -quiet [list puts "router violations: $violations"]
write_db $results/5_route.odb
write_def $results/5_route.def

