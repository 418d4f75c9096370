source [file join [file dirname [info script]] backend_settings.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] clock_hookup.tcl]
file mkdir $reports

read_design $results/5_route.odb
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
set_routing_layers -signal $signal_layers
dict for {layer share} $layer_adjustments { set_global_routing_layer_adjustment $layer $share }

# parasitics of the routed database
# Nets that the edits change are estimated on their global routes until the
# final extraction; all others keep their extracted values. Extraction leaves
# the wires as they are, so the database can still be written after it.
estimate_parasitics -global_routing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/5_route.spef
read_spef $results/5_route.spef

# The port budgets count from the mean clock arrival, which the constraints
# take when they are read, so they are read again over the extracted layout.
proc read_modes_again {} {
    read_modes
    foreach mode {func shift} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}
read_modes_again

set eco_report $reports/6_eco.rpt
file delete $eco_report

proc report_line {line} {
    tee -file $::eco_report -append -quiet [list puts $line]
}

report_line "slack on the routed database:"
tee -file $eco_report -append -quiet [list report_slacks [concat $func_scenes shift_ss shift_ff]]

# state before the edits
set block [ord::get_db_block]
set footprints {}

# Cells of one footprint differ only in threshold, so a swap between them
# keeps every pin shape and needs no new wire.
proc footprint {master} {
    set name [$master getName]
    if {![dict exists $::footprints $name]} {
        set shapes [list [$master getWidth] [$master getHeight]]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        dict set ::footprints $name [lsort $shapes]
    }
    dict get $::footprints $name
}

proc instance_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# A net keeps its wire while its pins, and the place and footprint of their
# cells, stay as they were.
proc net_states {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [footprint [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient]]
    }
    set states {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            lappend pins [list $name [[$iterm getMTerm] getName] [dict get $cells $name]]
        }
        foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
        dict set states [$net getName] [lsort $pins]
    }
    return $states
}

set instances_before [instance_states]
set nets_before [net_states]

global_route -start_incremental

# SRAM clocks on the extracted layout
# The clock tree stage hung each SRAM's gate and tap on the tree by placement
# parasitics. Their arrivals against the aim, sram_clock_advance ahead of the
# register mean at SS, are reported here and not moved again: a move would
# take the tap to another driver and reroute clock nets of the finished tree.
set latencies [dict values [register_latencies $core_clock_port ss]]
set sram_target [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies] - $sram_clock_advance}]
report_line [format "SRAM clock aim at SS: %.1f ps" $sram_target]
foreach pin [all_registers -rise_clock $core_clock_port -clock_pins] {
    if {![is_hard_macro [get_property $pin instance]]} continue
    set gate [get_property [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0] instance]
    set tap [get_property [lindex [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $gate]/CLK]] -filter "direction == output"] 0] instance]
    set error [expr {[clock_latency $core_clock_port $pin ss] - $sram_target}]
    report_line [format "  %s %+.1f ps from the aim, tap %s on %s" [get_full_name $pin] $error \
        [get_full_name $tap] [get_full_name [get_nets -of_objects [get_pins [get_full_name $tap]/A]]]]
}

# change list, then repair
# The repair runs after the change list, so that it mends what the change
# costs elsewhere, such as hold on a path that a swap made faster.
set changes [expr {[info exists ::env(ECO_CHANGES)] ? $::env(ECO_CHANGES) : ""}]
report_line "change list: [expr {$changes eq "" ? "none" : $changes}]"
if {$changes ne ""} {
    source $changes
}

# scan_mode is held by case analysis in both modes, which hides the slew of its
# nets from repair, and it reaches every chain's output gate across the die.
# The case is lifted for the electrical repair and the modes are read again.
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports scan_mode]
}
set_mode func
repair_design
read_modes_again

# Only the paths that miss are changed here. Sizing every cell for slack, as
# the clock tree stage does, would speed up paths that met and buy hold cells.
repair_timing -setup -setup_margin $repair_setup_margin -few_cells
repair_hold $hold_margin_eco

# legalize the new and changed cells alone
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $instances_before $name] || [dict get $instances_before $name] ne $state} {
        dict set changed $name 1
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $changed [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# what changed
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] master x y orient
    if {![dict exists $instances_before $name]} {
        lappend added [format "  %s %s at %.3f %.3f" $name $master [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        continue
    }
    lassign [dict get $instances_before $name] old_master old_x old_y old_orient
    if {$master ne $old_master} {
        lappend resized "  $name $old_master to $master"
    }
    if {$x != $old_x || $y != $old_y || $orient ne $old_orient} {
        lappend moved [format "  %s by %.3f um" $name [expr {(abs($x - $old_x) + abs($y - $old_y)) / 1000.0}]]
    }
}
set removed [lmap name [dict keys $instances_before] {
    if {[$block findInst $name] ne "NULL"} continue
    string cat "  " $name
}]

# incremental routing
set rerouted {}
dict for {name pins} [net_states] {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted "  $name"
}
if {[catch {global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt} message]} {
    puts "global route of the changed nets stopped: $message"
    exit 1
}
set started [clock seconds]
detailed_route -output_drc $reports/6_eco_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1
set violations [detailed_route_num_drvs]
puts "detailed route: [expr {[clock seconds] - $started}] s, $violations violations"
set antennas [check_antennas -report_file $reports/6_eco_antenna.rpt]

foreach {title lines} [list "instances added" $added "instances removed" $removed \
        "instances resized or swapped" $resized "instances moved" $moved "nets rerouted" $rerouted] {
    report_line "$title: [llength $lines]"
    foreach line $lines {
        report_line $line
    }
}
report_line "router violations: $violations"
report_line "antenna violations: $antennas"

# The final views are not written over a routing fault, so that no later
# stage or the sign-off reads them.
if {$violations || $antennas} {
    report_line "final views not written: routing is left with violations"
    exit 1
}

# fill
filler_placement $fill_cells
global_connect
check_placement

# final views
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
read_modes_again

report_line "slack on the final layout:"
tee -file $eco_report -append -quiet [list report_slacks [concat $func_scenes shift_ss shift_ff]]

# rail loop at the slow corner
set rail_loop [get_cells $rail_loop_pattern]
set rail_lines {}
foreach direction {from to} {
    set path [lindex [find_timing_paths -path_delay max -$direction $rail_loop -scenes ss] 0]
    lappend rail_lines [format "rail loop, worst path %s the headroom counters %.2f" $direction [get_property $path slack]]
}
report_checks -path_delay max -from $rail_loop -scenes ss -fields {slew cap fanout} -digits 1 > $reports/6_rail_loop.rpt
report_checks -path_delay max -to $rail_loop -scenes ss -fields {slew cap fanout} -digits 1 >> $reports/6_rail_loop.rpt

# setup paths by class and unit at the slow corner
source [file join [file dirname [info script]] path_classes.tcl]
report_path_classes $reports/6_classes.rpt $rail_loop_pattern -scenes ss

set report $reports/6_final.rpt
tee -file $report -quiet [list puts "router violations: $violations"]
tee -file $report -append -quiet [list report_slacks [concat $func_scenes shift_ss shift_ff]]
foreach line $rail_lines {
    tee -file $report -append -quiet [list puts $line]
}
tee -file $report -append -quiet [list report_clock_arrivals $core_clock_port $func_scenes]
tee -file $report -append -quiet [list report_macro_clocks $core_clock_port {ss ff}]
tee -file $report -append -quiet [list report_clock_cells $core_clock_port]
set sram_gates {}
foreach pin [all_registers -rise_clock $core_clock_port -clock_pins] {
    if {![is_hard_macro [get_property $pin instance]]} continue
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    dict set sram_gates [get_full_name $pin] [get_full_name [get_property $driver instance]]
}
tee -file $report -append -quiet [list report_clock_wires $sram_gates 5]
foreach scene $func_scenes {
    tee -file $report -append -quiet [list report_clock_skew -scenes $scene]
    tee -file $report -append -quiet [list report_clock_latency -scenes $scene]
}
tee -file $report -append -quiet [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
tee -file $report -append -quiet [list report_checks -path_delay max -scenes ss -format full_clock_expanded]
tee -file $report -append -quiet [list report_checks -path_delay min -scenes ff -format full_clock_expanded]
tee -file $report -append -quiet [list report_wire_length -summary -detailed_route]
