# clock pins by arrival
# An SRAM's gate is driven by a tap buffer that stands beside the driver of a
# tree net carrying its clock. The net's driver must lie within
# sram_gate_reach of the gate, so that neither the tap's output nor any other
# clock wire of the hookup is long. Of those nets, the chosen one is nearest in
# time to what the pin needs, with a price on distance and a cap on the taps
# that each net takes.
proc location {pin} {
    set dbu [[ord::get_db_block] getDefUnits]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# Nets that drive an SRAM's clock pin, and those behind the taps, are left
# out, so that no clock pin is hung behind another SRAM's gate or its own.
proc buffer_tree {root} {
    set nets {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
        set drives_macro 0
        foreach pin $loads {
            if {[is_hard_macro [get_property $pin instance]]} { set drives_macro 1 }
        }
        if {$drives_macro} continue
        lappend nets $net
        foreach pin $loads {
            set cell [get_property $pin instance]
            if {[get_full_name $cell] in $::sram_tap_cells} continue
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

proc taps_on_net {net except} {
    set count 0
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        set cell [get_full_name [get_property $pin instance]]
        if {$cell ne $except && $cell in $::sram_tap_cells} { incr count }
    }
    return $count
}

proc nearest_in_time {timing pin required {tap ""}} {
    lassign [location $pin] pin_x pin_y
    set best {}
    set best_cost inf
    dict for {net place} $timing {
        lassign $place arrival x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance > $::sram_gate_reach} continue
        if {[taps_on_net $net $tap] >= $::sram_taps_per_net} continue
        set cost [expr {abs($arrival - $required) + $distance * $::clock_ps_per_um}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "no clock net within $::sram_gate_reach um of [get_full_name $pin]"
    }
    return $best
}

# The arrival that a gate's clock pin would reach from each net within reach is
# predicted from the net driver's arrival, the tap and gate delays and the wire
# from the driver, where the tap stands, to the gate. The net whose prediction
# comes nearest the aim is taken, with a cap on the taps that each net takes.
proc predicted_net {timing pin aim {tap ""}} {
    lassign [location $pin] pin_x pin_y
    set best {}
    set best_error inf
    dict for {net place} $timing {
        lassign $place arrival x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance > $::sram_gate_reach} continue
        if {[taps_on_net $net $tap] >= $::sram_taps_per_net} continue
        set predicted [expr {$arrival + $::sram_tap_delay + $distance * $::clock_ps_per_um + $::sram_gate_delay}]
        if {abs($predicted - $aim) < $best_error} {
            set best [list $net $predicted $distance]
            set best_error [expr {abs($predicted - $aim)}]
        }
    }
    if {$best eq ""} {
        error "no clock net within $::sram_gate_reach um of [get_full_name $pin]"
    }
    return $best
}

proc move_pin {pin net} {
    set old [get_full_name [get_nets -of_objects [get_pins $pin]]]
    if {$old eq $net} return
    disconnect_pin $old $pin
    connect_pin $net $pin
}

# A tap moves to a net and stands at the net's driver; legalization finds it
# a place close by.
proc hook_tap {tap net} {
    if {[dict exists $::tap_nets $tap]} {
        set old [dict get $::tap_nets $tap]
        if {$old eq $net} return
        disconnect_pin $old $tap/A
    }
    connect_pin $net $tap/A
    dict set ::tap_nets $tap $net
    set driver [lindex [get_pins -of_objects [get_nets $net] -filter "direction == output"] 0]
    place_inst -name $tap -location [location $driver] -status PLACED
}

# slew allowed at a gate's clock input while the gates are hung
proc gate_slew_budget {} {
    set period [get_property [lindex [get_clocks $::core_clock_port] 0] period]
    expr {$period / 10.0 * $::sram_gate_slew_share}
}

# Each SRAM's tap tries the tree nets within reach that come nearest in time,
# all taps at once, one candidate a round, and measures its SRAM's clock
# arrival and the slew at the tap's and the gate's clock inputs on each. A far
# net brings wire delay that the ranking cannot see, so the choice rests on the
# measured figures: each tap keeps the candidate nearest its aim among those
# whose slew stays within the budget and whose net has room for another tap.
proc aim_gates {gates taps root target candidates} {
    estimate_parasitics -placement
    set timing [net_timing [buffer_tree $root]]
    set choices {}
    dict for {pin gate} $gates {
        set tap [dict get $taps $pin]
        set tap_input [get_pins $tap/A]
        set hookup_delay [expr {[clock_latency $::core_clock_port [get_pins $pin] ss] - [clock_latency $::core_clock_port $tap_input ss]}]
        set required [expr {$target - $hookup_delay}]
        lassign [location [get_pins $gate/CLK]] pin_x pin_y
        set ranked {}
        dict for {net place} $timing {
            lassign $place arrival x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance > $::sram_gate_reach} continue
            lappend ranked [list [expr {abs($arrival - $required) + $distance * $::clock_ps_per_um}] $net]
        }
        set nets {}
        foreach entry [lsort -real -index 0 $ranked] {
            if {[llength $nets] > $candidates} break
            lappend nets [lindex $entry 1]
        }
        if {![llength $nets]} {
            error "no clock net within $::sram_gate_reach um of $gate/CLK"
        }
        dict set choices $pin $nets
    }

    # trials
    set trials {}
    for {set round 0} {$round <= $candidates} {incr round} {
        dict for {pin gate} $gates {
            set nets [dict get $choices $pin]
            hook_tap [dict get $taps $pin] [lindex $nets [expr {min($round, [llength $nets] - 1)}]]
        }
        estimate_parasitics -placement
        dict for {pin gate} $gates {
            set tap [dict get $taps $pin]
            set error [expr {[clock_latency $::core_clock_port [get_pins $pin] ss] - $target}]
            set net [get_full_name [get_nets -of_objects [get_pins $tap/A]]]
            set slew [expr {max([get_property [get_pins $tap/A] slew_max], [get_property [get_pins $gate/CLK] slew_max])}]
            dict set trials $pin $net [list $error $slew]
        }
    }

    # choice
    set budget [gate_slew_budget]
    set taken {}
    set best {}
    dict for {pin gate} $gates {
        set measured {}
        dict for {net figures} [dict get $trials $pin] {
            lappend measured [list {*}$figures $net]
        }
        set chosen ""
        foreach entry [lsort -real -index 0 [lmap entry $measured { list [expr {abs([lindex $entry 0])}] {*}$entry }]] {
            lassign $entry size error slew net
            if {$slew > $budget} continue
            if {[dict exists $taken $net] && [dict get $taken $net] >= $::sram_taps_per_net} continue
            set chosen [list $error $slew $net]
            break
        }
        if {$chosen eq ""} {
            set chosen [lindex [lsort -real -index 1 $measured] 0]
        }
        dict incr taken [lindex $chosen 2]
        dict set best $pin $chosen
    }
    dict for {pin gate} $gates {
        lassign [dict get $best $pin] error slew net
        hook_tap [dict get $taps $pin] $net
        puts [format "macro clock %s %+.1f ps from the aim, slew %.1f ps, behind %s and %s on %s" \
            $pin $error $slew $gate [dict get $taps $pin] $net]
    }
    detailed_placement
    estimate_parasitics -placement
}
