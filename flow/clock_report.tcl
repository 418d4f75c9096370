proc is_hard_macro {cell} {
    expr {[get_property $cell is_macro] || [get_property $cell is_memory]}
}

# A pin's latency is taken midway between its early and late arrival of the
# rising edge, as the port budgets count it.
proc clock_latency {clock pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin] in $scene"
    }
    expr {($early + $late) / 2}
}

# clock gates and macros are left out
proc register_latencies {clock scene} {
    set latencies {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        if {[is_hard_macro $cell] || [get_property $cell is_clock_gate]} continue
        dict set latencies [get_full_name $pin] [clock_latency $clock $pin $scene]
    }
    return $latencies
}

proc port_register_clock_pins {} {
    set cells [lmap pin [get_fanout -from [get_ports $::input_port_pattern] -endpoints_only] { get_property $pin instance }]
    foreach pin [get_fanin -to [get_ports $::output_port_pattern] -startpoints_only] {
        if {![get_property $pin is_port]} { lappend cells [get_property $pin instance] }
    }
    set names {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] { lappend names [get_full_name $pin] }
    }
    lsort -unique $names
}

proc report_clock_arrivals {clock scenes} {
    set port_pins [port_register_clock_pins]
    foreach scene $scenes {
        set latencies [register_latencies $clock $scene]
        set values [dict values $latencies]
        if {![llength $values]} {
            puts "$clock $scene: no register"
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set spread 0
        set worst ""
        dict for {pin latency} $latencies {
            if {$pin ni $port_pins} continue
            if {abs($latency - $mean) > abs($spread)} {
                set spread [expr {$latency - $mean}]
                set worst $pin
            }
        }
        puts [format "%s %s: %d registers, insertion %.1f to %.1f, mean %.1f, range %.1f; port registers at most %+.1f from the mean (%s)" \
            $clock $scene [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            $mean [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $spread $worst]
    }
}

proc report_macro_clocks {clock scenes} {
    foreach scene $scenes {
        set values [dict values [register_latencies $clock $scene]]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        foreach pin [all_registers -rise_clock $clock -clock_pins] {
            if {![is_hard_macro [get_property $pin instance]]} continue
            set latency [clock_latency $clock $pin $scene]
            puts [format "%s %s: %s at %.1f, %+.1f from the register mean" $clock $scene \
                [get_full_name $pin] $latency [expr {$latency - $mean}]]
        }
    }
}

proc report_slacks {scenes} {
    foreach scene $scenes {
        puts [format "%s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
}

# cells of a clock's tree, and the hold buffers that repair added
proc report_clock_cells {clock_port} {
    set buffers 0
    set gates 0
    set pending [list [get_full_name [get_nets -of_objects [get_ports $clock_port]]]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
            set cell [get_property $pin instance]
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                incr buffers
            } elseif {[get_property $cell is_clock_gate]} {
                incr gates
            } else {
                continue
            }
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend pending [get_full_name [get_nets -of_objects $output]]
            }
        }
    }
    puts [format "%s: %d clock buffers, %d clock gates; %d hold buffers in the design" \
        $clock_port $buffers $gates [llength [get_cells -quiet hold*]]]
}

# longest wires from a clock driver to a clock pin
# Distances run from the driver's pin to the load's pin, on the nets that
# carry the clock of a clock port, and the SRAM clock gates are listed apart.
proc report_clock_wires {gates count} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set wires {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        foreach term [$net getITerms] {
            if {$term eq $driver} continue
            lassign [$term getAvgXY] found x y
            set load [string map {\\ {}} "[[$term getInst] getName]/[[$term getMTerm] getName]"]
            lappend wires [list [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}] \
                [[$driver getInst] getName] $load]
        }
    }
    set wires [lsort -real -decreasing -index 0 $wires]
    foreach wire [lrange $wires 0 [expr {$count - 1}]] {
        puts [format "clock wire %.1f um from %s to %s" {*}$wire]
    }
    set gate_pins [lmap gate [dict values $gates] { string cat $gate /CLK }]
    foreach wire $wires {
        if {[lindex $wire 2] in $gate_pins || [string match sram_clock_tap_*/A [lindex $wire 2]]} {
            puts [format "SRAM hookup clock wire %.1f um from %s to %s" {*}$wire]
        }
    }
}
