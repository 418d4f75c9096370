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

# macro clock pins off the tree
# The SRAMs are clocked sram_clock_advance ahead of the registers, which the
# tree builder would not aim at. They are hung on the register tree once it
# stands.
set macro_clock_pins {}
foreach pin [all_registers -clock_pins] {
    if {![is_hard_macro [get_property $pin instance]]} continue
    set net [get_nets -of_objects $pin]
    lappend macro_clock_pins [list [get_full_name $pin] [get_full_name $net]]
    disconnect_pin [get_full_name $net] [get_full_name $pin]
}
puts "macro clock pins: [llength $macro_clock_pins]"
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

set added_pins {}

# SRAM clock pins, each behind a buffer of its own
# An SRAM clocked sram_clock_advance before the register mean serves the
# 50 ps hold of its inputs and its 218 ps read.
set latencies [dict values [register_latencies $core_clock_port ss]]
set sram_target [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies] - $sram_clock_advance}]
set main_timing [net_timing [buffer_tree $root_net]]
set sram_buffers {}
foreach entry $macro_clock_pins {
    lassign $entry pin_name old_net
    set macro [get_full_name [get_property [get_pins $pin_name] instance]]
    set buffer [string map {. _ [ _ ] _} $macro]_clock
    lassign [location [get_pins $pin_name]] x y
    place_inst -name $buffer -cell $clock_sram_cell -location [list $x $y] -status PLACED
    make_net ${buffer}_net
    connect_pin ${buffer}_net $buffer/Y
    connect_pin ${buffer}_net $pin_name
    set net [nearest_in_time $main_timing [get_pins $pin_name] [expr {$sram_target - $sram_buffer_delay}]]
    connect_pin $net $buffer/A
    dict incr added_pins $net
    dict set sram_buffers $pin_name $buffer
}
detailed_placement
estimate_parasitics -placement
set main_timing [net_timing [buffer_tree $root_net]]
dict for {pin_name buffer} $sram_buffers {
    set error [expr {[clock_latency $core_clock_port [get_pins $pin_name] ss] - $sram_target}]
    set input [get_full_name [get_nets -of_objects [get_pins $buffer/A]]]
    if {abs($error) > $clock_balance_tolerance} {
        set required [expr {[lindex [dict get $main_timing $input] 0] - $error}]
        move_pin $buffer/A [nearest_in_time $main_timing [get_pins $buffer/A] $required]
    }
    puts "macro clock $pin_name behind $buffer on [get_full_name [get_nets -of_objects [get_pins $buffer/A]]]"
}
estimate_parasitics -placement

# the SRAM buffers stay as built
foreach name [dict values $sram_buffers] { set_dont_touch [get_cells $name] }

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
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# reports
set report $reports/4_cts.rpt
tee -file $report -quiet [list report_clock_arrivals $core_clock_port $func_scenes]
tee -file $report -append -quiet [list report_macro_clocks $core_clock_port {ss ff}]
tee -file $report -append -quiet [list report_clock_cells $core_clock_port]
foreach scene $func_scenes {
    tee -file $report -append -quiet [list report_clock_skew -scenes $scene]
    tee -file $report -append -quiet [list report_clock_latency -scenes $scene]
}
tee -file $report -append -quiet [list report_slacks [concat $func_scenes shift_ss shift_ff]]
tee -file $report -append -quiet [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
tee -file $report -append -quiet report_cts

write_db $results/4_cts.odb
write_def $results/4_cts.def
