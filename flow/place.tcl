source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
file mkdir $report_dir

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/2_pdn.odb
read_sdc $sdc_file

# wire estimates; clock wires go on M5, whose resistance is a third of the default
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# first placement, then the spare cells and the scan chains by location
global_placement -timing_driven -density $place_density
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] stitch.tcl]
global_connect

# a buffer at every port, so that no port meets logic directly
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# Buffers put on the SRAM pins' nets start in the channels and land below the
# macro row, up to 40 um away; a second pass repairs from their legal places.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# Slew repair on a wide input net can leave some of its loads on the port
# itself, beside the port's buffer. Those loads get a buffer of their own, so
# that every input meets a buffer first, and it is kept from the later
# stages' repair, which would otherwise remove it and hang the loads back on
# the port.
foreach port [get_ports -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq "" || [get_full_name $port] in [list $core_clock $fabric_clock]} continue
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {![get_property [get_property $pin instance] is_buffer]} { lappend loads [get_full_name $pin] }
    }
    if {[llength $loads]} {
        set_dont_touch [insert_buffer -buffer_cell $port_buffer_cell -load_pins $loads -buffer_name port_load]
        puts "[get_full_name $port]: [llength $loads] loads moved behind a buffer"
    }
}
detailed_placement
improve_placement
check_placement -verbose

# timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max > $report_dir/place_summary.rpt
report_tns >> $report_dir/place_summary.rpt
report_design_area >> $report_dir/place_summary.rpt
report_checks -path_delay max -group_path_count $report_path_count -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt

# The functional mode still times scan_in to SI and QN to scan_out; the
# paths without a scan port are summed apart.
set functional [open $report_dir/place_functional.rpt w]
set listed 0
set functional_wns ""
set functional_tns 0.0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  if {[string match scan_* $start] || [string match scan_* $end] || [string match */SI $end]} {
    continue
  }
  set slack [get_property $path slack]
  if {$functional_wns eq ""} {
    set functional_wns $slack
  }
  if {$slack < 0} {
    set functional_tns [expr {$functional_tns + $slack}]
  }
  if {$listed < $report_path_count} {
    puts $functional [format "%8.1f  %s -> %s" $slack $start $end]
    incr listed
  }
}
close $functional

# setup paths by class and unit
source [file join [file dirname [info script]] path_classes.tcl]
report_path_classes $report_dir/place_classes.rpt $rail_loop_pattern

# rail loop: paths from and to the headroom counters
set rail_loop [get_cells $rail_loop_pattern]
report_checks -path_delay max -from $rail_loop -fields {slew cap fanout} -digits 1 \
  > $report_dir/place_rail_loop.rpt
report_checks -path_delay max -to $rail_loop -fields {slew cap fanout} -digits 1 \
  >> $report_dir/place_rail_loop.rpt

set summary [open $report_dir/place_summary.rpt a]
puts $summary [format "worst slack without scan ports %.2f" $functional_wns]
puts $summary [format "tns without scan ports %.2f" $functional_tns]
foreach direction {from to} {
  set path [lindex [find_timing_paths -path_delay max -$direction $rail_loop] 0]
  puts $summary [format "rail loop, worst path %s the headroom counters %.2f" $direction [get_property $path slack]]
}
close $summary

# static drop estimate with the SRAMs at their stated power; M8 and M9 carry no
# resistance in the technology, which stops the analysis
set_layer_rc -layer M8 -resistance $mesh_resistance_m8
set_layer_rc -layer M9 -resistance $mesh_resistance_m9
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $sram_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $sram_power $master]
  }
}
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
set summary [open $report_dir/place_summary.rpt a]
foreach {net level} [list VDD $supply_voltage VSS 0] {
  analyze_power_grid -net $net -voltage_file $report_dir/place_ir_$net.csv
  set drops {}
  set channel [open $report_dir/place_ir_$net.csv]
  gets $channel
  while {[gets $channel line] >= 0} {
    lappend drops [expr {1000 * abs([lindex [split $line ,] end] - $level)}]
  }
  close $channel
  set drops [lsort -real $drops]
  set worst [lindex $drops end]
  puts $summary [format "static drop %s worst %.1f mV (%.2f%% of %.2f V), 99th percentile of pins %.1f mV" \
    $net $worst [expr {$worst / $supply_voltage / 10}] $supply_voltage [lindex $drops [expr {int(0.99 * [llength $drops])}]]]
}
close $summary

global_connect
write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
