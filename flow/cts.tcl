source [file join [file dirname [info script]] backend_settings.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] clock_hookup.tcl]
set_thread_count $thread_count
file mkdir $reports

read_design $results/3_place.odb
read_modes
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

# SRAM clock gates off the tree
# Each SRAM is clocked through a gate of its own, sram_clock_advance ahead of
# the registers, which the tree builder would not aim at. The gates are taken
# off the clock before the tree is built and hung on it once it stands.
set sram_gates {}
foreach pin [all_registers -clock_pins] {
    if {![is_hard_macro [get_property $pin instance]]} continue
    set gate [get_property [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0] instance]
    if {![get_property $gate is_clock_gate]} {
        error "SRAM clock pin [get_full_name $pin] is not driven by a clock gate"
    }
    set gate_name [get_full_name $gate]
    set clock_net [get_full_name [get_nets -of_objects [get_pins $gate_name/CLK]]]
    disconnect_pin $clock_net $gate_name/CLK
    dict set sram_gates [get_full_name $pin] $gate_name
}
puts "SRAM clock gates: [dict size $sram_gates]"
set sram_tap_cells {}
set tap_nets {}
set root_net [get_full_name [get_nets -of_objects [get_ports $core_clock_port]]]

# tree
# The tree builder balances the whole of core_clk at once, the branches behind
# clock gates included, and may copy a gate whose registers lie far apart.
# The skew bound keeps it from spending skew on data paths.
clock_tree_synthesis -root_buf $clock_root_cell \
    -buf_list $clock_tree_cells \
    -max_skew $clock_max_skew \
    -clone_clock_gates \
    -apply_ndr none
estimate_parasitics -placement

# SRAM clock gates on the tree
# An SRAM's clock pin lies at the top of its pin edge, the macro's height away
# from the rows below the macro row, where the tree ends. The gate stands in
# the rows at the foot of that edge and drives the channel up to the pin
# alone. A tap buffer of its own, beside the driver of the tree net that it
# takes, drives the gate, so that the tree net gains one pin close to its
# driver rather than a long branch.
set latencies [dict values [register_latencies $core_clock_port ss]]
set sram_target [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies] - $sram_clock_advance}]
set main_timing [net_timing [buffer_tree $root_net]]
set dbu [[ord::get_db_block] getDefUnits]
set sram_taps {}
set sram_predictions {}
set index 0
dict for {pin_name gate} $sram_gates {
    replace_cell $gate $sram_gate_cell
    set macro [sta::sta_to_db_inst [get_property [get_pins $pin_name] instance]]
    set foot [expr {double([[$macro getBBox] yMin]) / $dbu - $macro_halo_y - 1.0}]
    lassign [location [get_pins $pin_name]] x y
    place_inst -name $gate -location [list $x $foot] -status PLACED

    set tap sram_clock_tap_$index
    make_instance $tap $sram_tap_cell
    make_net ${tap}_net
    connect_pin ${tap}_net $tap/Y
    connect_pin ${tap}_net $gate/CLK
    [sta::sta_to_db_net [get_nets ${tap}_net]] setSigType CLOCK
    dict set sram_taps $pin_name $tap
    lappend sram_tap_cells $tap
    if {$sram_hookup_choice eq "predicted"} {
        lassign [predicted_net $main_timing [get_pins $gate/CLK] [expr {$sram_target + $sram_estimate_excess}] $tap] net predicted distance
        dict set sram_predictions $pin_name [list $predicted $distance]
    } else {
        set net [nearest_in_time $main_timing [get_pins $gate/CLK] [expr {$sram_target - $sram_gate_delay - $sram_tap_delay}] $tap]
    }
    hook_tap $tap $net
    incr index
}
detailed_placement

if {$sram_hookup_choice eq "predicted"} {
    estimate_parasitics -placement
    dict for {pin_name prediction} $sram_predictions {
        lassign $prediction predicted distance
        set tap [dict get $sram_taps $pin_name]
        set gate [dict get $sram_gates $pin_name]
        set slew [expr {max([get_property [get_pins $tap/A] slew_max], [get_property [get_pins $gate/CLK] slew_max])}]
        puts [format "macro clock %s predicted %.1f, estimated %.1f ps against an aim of %.1f, slew %.1f ps, %.1f um from %s on %s" \
            $pin_name $predicted [clock_latency $core_clock_port [get_pins $pin_name] ss] [expr {$sram_target + $sram_estimate_excess}] \
            $slew $distance $tap [dict get $tap_nets $tap]]
    }
} else {
    aim_gates $sram_gates $sram_taps $root_net $sram_target $sram_gate_candidates
}

# the SRAM gates and their taps stay as built
foreach name [concat [dict values $sram_gates] [dict values $sram_taps]] { set_dont_touch [get_cells $name] }

# constraints against the built tree
set ::clock_tree_built 1
read_modes
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -placement
report_clock_arrivals $core_clock_port $func_scenes
report_macro_clocks $core_clock_port {ss ff}

# repair
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
repair_hold $hold_margin_cts
detailed_placement
check_placement
estimate_parasitics -placement

# reports
set report $reports/4_cts.rpt
tee -file $report -quiet [list report_clock_arrivals $core_clock_port $func_scenes]
tee -file $report -append -quiet [list report_macro_clocks $core_clock_port {ss ff}]
tee -file $report -append -quiet [list report_clock_cells $core_clock_port]
tee -file $report -append -quiet [list report_clock_wires $sram_gates 5]
foreach scene $func_scenes {
    tee -file $report -append -quiet [list report_clock_skew -scenes $scene]
    tee -file $report -append -quiet [list report_clock_latency -scenes $scene]
}
tee -file $report -append -quiet [list report_slacks [concat $func_scenes shift_ss shift_ff]]
tee -file $report -append -quiet [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
tee -file $report -append -quiet report_cts

write_db $results/4_cts.odb
write_def $results/4_cts.def
