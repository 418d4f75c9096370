# functional loads ahead of hold chains
# Hold repair delays a net at its driver, so every load behind the chain waits
# for it, although one load (often a scan input) needed the delay. A load on
# one of the worst setup paths at the slow corner is moved to the earliest net
# of its chain at which hold through it keeps the repair margin in every scene.
# Buffers left without a load are removed.
set setup_reach 20
set hold_scenes [concat $func_scenes shift_ss shift_ff]

proc is_hold_buffer {cell} {
    expr {[get_property $cell is_buffer] && [string match hold* [get_name $cell]]}
}

proc driver_cell {net} {
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $driver] != 1} { return "" }
    get_cells -of_objects $driver
}

proc input_net {cell} {
    get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
}

proc has_loads {net} {
    expr {[llength [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"]]
          || [llength [get_ports -quiet -of_objects [get_nets $net]]]}
}

# nets of the chain in front of a pin, from its root to the pin's own net
proc chain_nets {pin} {
    set nets [list [get_full_name [get_nets -of_objects $pin]]]
    while 1 {
        set cell [driver_cell [lindex $nets 0]]
        if {$cell eq "" || ![is_hold_buffer $cell]} break
        set nets [linsert $nets 0 [input_net $cell]]
    }
    return $nets
}

proc worst_slack_through {pin kind scenes} {
    set slack ""
    foreach scene $scenes {
        set path [lindex [find_timing_paths -path_delay $kind -through $pin -scenes $scene] 0]
        if {$path eq ""} continue
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} { set slack $value }
    }
    return $slack
}

set loads {}
foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
        -slack_max $setup_reach] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
        if {[is_hold_buffer [get_cells -of_objects $pin]]} continue
        set nets [chain_nets $pin]
        if {[llength $nets] > 1} { dict set loads [get_full_name $pin] $nets }
    }
}

dict for {name nets} $loads {
    set pin [get_pins $name]
    set own [lindex $nets end]
    set setup_before [worst_slack_through $pin max ss]
    set tap ""
    foreach net [lrange $nets 0 end-1] {
        disconnect_pin $own $name
        connect_pin $net $name
        set hold [worst_slack_through $pin min $hold_scenes]
        if {$hold ne "" && $hold >= $hold_margin_eco} {
            set tap $net
            break
        }
        disconnect_pin $net $name
        connect_pin $own $name
    }
    if {$tap eq ""} {
        report_line "  $name stays behind [expr {[llength $nets] - 1}] hold buffers"
        continue
    }
    set removed {}
    while {![has_loads $own]} {
        set cell [driver_cell $own]
        if {$cell eq "" || ![is_hold_buffer $cell]} break
        set next [input_net $cell]
        lappend removed [get_name $cell]
        delete_instance $cell
        delete_net $own
        set own $next
    }
    report_line [format "  %s moved to %s, %d of %d hold buffers passed, %s removed, setup at ss %.1f to %.1f, hold %.1f" \
        $name $tap [expr {[llength $nets] - 1 - [lsearch $nets $tap]}] [expr {[llength $nets] - 1}] \
        [expr {[llength $removed] ? [join $removed ", "] : "none"}] $setup_before \
        [worst_slack_through $pin max ss] $hold]
}
