# clock pins by arrival
# An SRAM's gate may take any net of the buffer tree that carries its clock and
# whose driver lies within sram_gate_reach of the gate, so that no clock pin
# hangs on a long wire. Of those, the chosen net is the one whose driver is
# nearest in time to what the pin needs, with a price on distance and a cap on
# the pins each net takes.
proc location {pin} {
    set dbu [[ord::get_db_block] getDefUnits]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# Nets that drive an SRAM's clock pin are left out, so that no clock pin is
# hung behind another SRAM's buffer or its own.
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
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance > $::sram_gate_reach} continue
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

proc move_pin {pin net} {
    set old [get_full_name [get_nets -of_objects [get_pins $pin]]]
    if {$old eq $net} return
    disconnect_pin $old $pin
    connect_pin $net $pin
    dict incr ::added_pins $net
}

# Each SRAM's clock gate tries the tree nets that come nearest in time, all
# gates at once, one candidate a round, and keeps the one that its SRAM's
# clock pin measured closest to the aim. A far net brings wire delay that the
# ranking cannot see, so the choice rests on the measured latency.
proc aim_gates {gates root target candidates} {
    estimate_parasitics -placement
    set timing [net_timing [buffer_tree $root]]
    set choices {}
    dict for {pin gate} $gates {
        set clock_pin [get_pins $gate/CLK]
        set gate_delay [expr {[clock_latency $::core_clock_port [get_pins $pin] ss] - [clock_latency $::core_clock_port $clock_pin ss]}]
        set required [expr {$target - $gate_delay}]
        lassign [location $clock_pin] pin_x pin_y
        set ranked {}
        dict for {net place} $timing {
            lassign $place arrival x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance > $::sram_gate_reach} continue
            lappend ranked [list [expr {abs($arrival - $required) + $distance * $::clock_ps_per_um}] $net]
        }
        set current [get_full_name [get_nets -of_objects $clock_pin]]
        set nets {}
        if {[dict exists $timing $current]} {
            lassign [dict get $timing $current] arrival x y
            if {abs($x - $pin_x) + abs($y - $pin_y) <= $::sram_gate_reach} { lappend nets $current }
        }
        foreach entry [lsort -real -index 0 $ranked] {
            if {[llength $nets] > $candidates} break
            if {[lindex $entry 1] ni $nets} { lappend nets [lindex $entry 1] }
        }
        if {![llength $nets]} {
            error "no clock net within $::sram_gate_reach um of $gate/CLK"
        }
        dict set choices $pin $nets
    }
    set best {}
    for {set round 0} {$round <= $candidates} {incr round} {
        dict for {pin gate} $gates {
            set nets [dict get $choices $pin]
            if {$round < [llength $nets]} { move_pin $gate/CLK [lindex $nets $round] }
        }
        estimate_parasitics -placement
        dict for {pin gate} $gates {
            set error [expr {[clock_latency $::core_clock_port [get_pins $pin] ss] - $target}]
            set net [get_full_name [get_nets -of_objects [get_pins $gate/CLK]]]
            if {![dict exists $best $pin] || abs($error) < abs([lindex [dict get $best $pin] 0])} {
                dict set best $pin [list $error $net]
            }
        }
    }
    dict for {pin gate} $gates {
        lassign [dict get $best $pin] error net
        move_pin $gate/CLK $net
        puts [format "macro clock %s %+.1f ps from the aim, behind %s on %s" $pin $error $gate $net]
    }
    estimate_parasitics -placement
}
