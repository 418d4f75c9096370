source [file join [file dirname [info script]] backend_settings.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set_thread_count $thread_count
file mkdir $reports

read_design $results/3_place.odb
read_modes
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc location {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

# macro clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# before the registers; they are hung on the register tree once it stands.
set macro_clock_pins {}
foreach pin [all_registers -clock_pins] {
    if {![is_hard_macro [get_property $pin instance]]} continue
    set net [get_nets -of_objects $pin]
    lappend macro_clock_pins [list [get_full_name $pin] [get_full_name $net]]
    disconnect_pin [get_full_name $net] [get_full_name $pin]
}
puts "macro clock pins: [llength $macro_clock_pins]"

# trunk from the port to the taps
set root_net [get_full_name [get_nets -of_objects [get_ports $core_clock_port]]]
set sinks [get_pins -of_objects [get_nets $root_net] -filter "direction == input"]
set xs {}
set ys {}
foreach pin $sinks {
    lassign [location $pin] x y
    lappend xs $x
    lappend ys $y
}
set west [tcl::mathfunc::min {*}$xs]
set east [tcl::mathfunc::max {*}$xs]
set south [tcl::mathfunc::min {*}$ys]
set north [tcl::mathfunc::max {*}$ys]
puts [format "trunk: %d sinks in x %.1f to %.1f, y %.1f to %.1f" [llength $sinks] $west $east $south $north]

set trunk_cells {}
set trunk_nets {}
set leaves {}

proc trunk_buffer {name x y input_net} {
    place_inst -name $name -cell $::clock_trunk_cell -location [list $x $y] -status PLACED
    make_net ${name}_clock
    connect_pin $input_net $name/A
    connect_pin ${name}_clock $name/Y
    lappend ::trunk_cells $name
    lappend ::trunk_nets ${name}_clock
    return ${name}_clock
}

# Each branch drives two halves of its region from the region's centre, so the
# wire to both halves is equally long and every tap sits at the same depth.
proc trunk_branch {name x0 y0 x1 y1 columns rows input_net} {
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set net [trunk_buffer $name $x $y $input_net]
    if {$columns * $rows == 1} {
        lappend ::leaves [list $name $x $y $input_net $net]
    } elseif {$columns >= $rows} {
        set columns [expr {$columns / 2}]
        trunk_branch ${name}_west $x0 $y0 $x $y1 $columns $rows $net
        trunk_branch ${name}_east $x $y0 $x1 $y1 $columns $rows $net
    } else {
        set rows [expr {$rows / 2}]
        trunk_branch ${name}_south $x0 $y0 $x1 $y $columns $rows $net
        trunk_branch ${name}_north $x0 $y $x1 $y1 $columns $rows $net
    }
}

set port_box [[$block findBTerm $core_clock_port] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set core [$block getCoreArea]
set entry_y [expr {max($port_y, double([$core yMin]) / $dbu)}]
make_net core_clk_entry_clock
foreach pin $sinks { disconnect_pin $root_net [get_full_name $pin] }
place_inst -name core_clk_entry -cell $clock_root_cell -location [list $port_x $entry_y] -status PLACED
connect_pin $root_net core_clk_entry/A
connect_pin core_clk_entry_clock core_clk_entry/Y
lappend trunk_cells core_clk_entry
lappend trunk_nets core_clk_entry_clock
trunk_branch core_clk_trunk $west $south $east $north $clock_tap_columns $clock_tap_rows core_clk_entry_clock

# sinks to the nearest tap
# Clock gates go on a tap of their own beside each register tap, fed from the
# same trunk net. Its tree is shallower, which makes up for the gate and the
# tree behind it.
set gate_taps {}
set tap_loads {}
foreach pin $sinks {
    lassign [location $pin] x y
    set best {}
    set best_distance inf
    foreach leaf $leaves {
        lassign $leaf name leaf_x leaf_y
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    lassign $best name leaf_x leaf_y input_net net
    if {[get_property [get_property $pin instance] is_clock_gate]} {
        if {![dict exists $gate_taps $name]} {
            set buffer ${name}_gates
            place_inst -name $buffer -cell $clock_trunk_cell -location [list $leaf_x $leaf_y] -status PLACED
            make_net ${buffer}_clock
            connect_pin $input_net $buffer/A
            connect_pin ${buffer}_clock $buffer/Y
            lappend trunk_cells $buffer
            lappend trunk_nets ${buffer}_clock
            dict set gate_taps $name ${buffer}_clock
        }
        set net [dict get $gate_taps $name]
    }
    connect_pin $net [get_full_name $pin]
    dict incr tap_loads $net
}
set register_tap_nets [lmap leaf $leaves { lindex $leaf 4 }]
set tap_nets [concat $register_tap_nets [dict values $gate_taps]]
dict for {net count} $tap_loads { puts "tap $net: $count sinks" }

detailed_placement

# trees below the taps, behind the clock gates and for the other clocks
set gated_nets {}
foreach gate [get_cells -filter "is_clock_gate"] {
    lappend gated_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]]
}
set other_nets [lmap port $other_clock_ports { get_full_name [get_nets -of_objects [get_ports $port]] }]
clock_tree_synthesis -clk_nets [concat $tap_nets $gated_nets $other_nets] \
    -root_buf $clock_trunk_cell \
    -buf_list $clock_tree_cells \
    -max_slew $clock_max_slew \
    -apply_ndr none
estimate_parasitics -placement

# balance the taps
# The tree builder balances each listed net on its own. Taps whose registers
# come early get delay cells at their input, and gate taps that come late move
# up the trunk, until each is within half a delay cell of the latest register
# tap as it was built.
proc branch_registers {net} {
    set pins {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
            set cell [get_property $pin instance]
            if {[get_property $cell is_buffer] || [get_property $cell is_clock_gate]} {
                lappend pending [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
            } elseif {[get_property $pin is_register_clock] && ![is_hard_macro $cell]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

proc branch_latency {pins} {
    set step [expr {max(1, [llength $pins] / $::clock_balance_sample)}]
    set sum 0.0
    set count 0
    for {set i 0} {$i < [llength $pins]} {incr i $step} {
        set sum [expr {$sum + [clock_latency $::core_clock_port [lindex $pins $i] ss]}]
        incr count
    }
    expr {$sum / $count}
}

# A tap is either delayed or moved, never both, so that it cannot swing.
set adjusted {}
set branches {}
foreach net $tap_nets {
    set pins [branch_registers $net]
    if {[llength $pins]} { dict set branches $net $pins }
}
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
    set latencies [dict map {net pins} $branches { branch_latency $pins }]
    if {!$round} {
        set target [tcl::mathfunc::max {*}[lmap net $register_tap_nets { dict get $latencies $net }]]
    }
    set changes 0
    dict for {net latency} $latencies {
        set buffer [get_full_name [get_property [lindex [get_pins -of_objects [get_nets $net] -filter "direction == output"] 0] instance]]
        set input [get_full_name [get_nets -of_objects [get_pins $buffer/A]]]
        set state [expr {[dict exists $adjusted $net] ? [dict get $adjusted $net] : ""}]
        if {$target - $latency > $clock_balance_tolerance && $state ne "earlier"} {
            dict set adjusted $net later
            lassign [location [get_pins $buffer/A]] x y
            insert_buffer -net $input -load_pins [get_pins $buffer/A] -buffer_cell $clock_delay_cell \
                -buffer_name ${buffer}_delay -net_name ${buffer}_delay -location [list $x $y]
            incr changes
        } elseif {$latency - $target > $clock_balance_tolerance && $net ni $register_tap_nets && $state ne "later"} {
            set driver [get_property [lindex [get_pins -of_objects [get_nets $input] -filter "direction == output"] 0] instance]
            if {[get_full_name $driver] eq "core_clk_entry"} continue
            dict set adjusted $net earlier
            set upper [get_full_name [get_nets -of_objects [get_pins [get_full_name $driver]/A]]]
            disconnect_pin $input $buffer/A
            connect_pin $upper $buffer/A
            # The tap moves halfway to its new driver, so that neither of its wires runs long.
            lassign [location [lindex [get_pins -of_objects [get_nets $upper] -filter "direction == output"] 0]] driver_x driver_y
            lassign [location [get_pins $buffer/Y]] x y
            place_inst -name $buffer -location [list [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]]
            incr changes
        }
    }
    puts [format "balance round %d: target %.1f, taps %.1f to %.1f, %d changes" $round $target \
        [tcl::mathfunc::min {*}[dict values $latencies]] [tcl::mathfunc::max {*}[dict values $latencies]] $changes]
    if {!$changes} break
    estimate_parasitics -placement
}
detailed_placement

# SRAMs by arrival
# An SRAM's buffer may take any net of the buffer tree that carries its clock.
# The chosen net is the one whose driver is nearest in time to what the pin
# needs, with a price on distance and a cap on the pins each net takes.
proc buffer_tree {root} {
    set nets {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lappend nets $net
        foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
            set cell [get_property $pin instance]
            if {[get_property $cell is_buffer]} {
                lappend pending [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
            }
        }
    }
    return $nets
}

proc net_timing {nets} {
    set timing {}
    foreach net $nets {
        set driver [lindex [get_pins -of_objects [get_nets $net] -filter "direction == output"] 0]
        if {$driver eq ""} continue
        dict set timing $net [list [clock_latency $::core_clock_port $driver ss] {*}[location $driver]]
    }
    return $timing
}

proc nearest_in_time {timing pin required} {
    lassign [location $pin] pin_x pin_y
    set best {}
    set best_cost inf
    dict for {net place} $timing {
        lassign $place arrival x y
        if {[dict exists $::added_pins $net] && [dict get $::added_pins $net] >= $::clock_pins_per_net} continue
        set cost [expr {abs($arrival - $required) + (abs($x - $pin_x) + abs($y - $pin_y)) * $::clock_ps_per_um}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    return $best
}

proc move_pin {pin net} {
    set old [get_full_name [get_nets -of_objects [get_pins $pin]]]
    if {$old eq $net} return
    disconnect_pin $old $pin
    connect_pin $net $pin
    dict incr ::added_pins $net
}

set added_pins {}

# SRAM clock pins, each behind a buffer of its own
# An SRAM clocked sram_clock_advance before the register mean serves the
# 50 ps hold of its inputs and its 218 ps read.
set latencies [dict values [register_latencies $core_clock_port ss]]
set sram_target [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies] - $sram_clock_advance}]
set main_timing [net_timing [buffer_tree core_clk_entry_clock]]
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
set main_timing [net_timing [buffer_tree core_clk_entry_clock]]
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

# the trunk and the SRAM buffers stay as built
foreach name [concat $trunk_cells [dict values $sram_buffers]] { set_dont_touch [get_cells $name] }
foreach net $trunk_nets {
    if {$net ni $tap_nets} { set_dont_touch [get_nets $net] }
}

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
foreach scene $func_scenes {
    tee -file $report -append -quiet [list report_clock_skew -scenes $scene]
    tee -file $report -append -quiet [list report_clock_latency -scenes $scene]
}
tee -file $report -append -quiet [list report_slacks [concat $func_scenes shift_ss shift_ff]]
tee -file $report -append -quiet [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
tee -file $report -append -quiet report_cts

write_db $results/4_cts.odb
write_def $results/4_cts.def
