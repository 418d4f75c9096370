# FAST_FALL, bit 2 of CTRL, made in metal from the base's spare cells
# Every register is a scan flop with QN alone, so the net on a register's own
# output carries its complement, and the gates below are built on those nets.

proc only {objects what} {
    if {[llength $objects] != 1} {
        error "fast_fall: $what matches [llength $objects] objects, not one"
    }
    return $objects
}

proc location {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    list [expr {$x / 1000.0}] [expr {$y / 1000.0}]
}

# the net on a pin, empty where the pin is open
proc net_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    expr {$net in {"" NULL} ? "" : [get_full_name $net]}
}

proc pin_net {cell pin} {
    get_full_name [only [get_nets -of_objects [get_pins [get_full_name $cell]/$pin]] "the net on [get_full_name $cell]/$pin"]
}

proc output {cell} {
    only [get_pins -of_objects $cell -filter "direction == output"] "the output of [get_full_name $cell]"
}

proc driver {net} {
    only [get_pins -of_objects [get_nets $net] -filter "direction == output"] "the driver of $net"
}

proc is_tied {net} {
    set drivers [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    expr {[llength $drivers] == 1 && [string match TIELO* [get_property [get_property $drivers instance] ref_name]]}
}

# output of a cell from its Liberty function, with each input taken from its
# net's value in values or, failing that, from the net's driver
proc cell_output {pin values} {
    set function [get_property [get_property $pin liberty_port] function]
    if {$function eq "" || [string first ' $function] >= 0} {
        error "fast_fall: no usable function at [get_full_name $pin]: '$function'"
    }
    set inputs {}
    foreach input [get_pins -of_objects [get_property $pin instance] -filter "direction == input"] {
        dict set inputs [get_property $input lib_pin_name] [net_value [get_full_name [get_nets -of_objects $input]] $values]
    }
    set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} [string map {* " && " + " || "} $function] {[dict get $inputs &]}]
    expr $expression
}

proc net_value {net values} {
    if {[dict exists $values $net]} {
        return [dict get $values $net]
    }
    set pin [driver $net]
    if {[get_property [get_property $pin instance] is_sequential]} {
        error "fast_fall: the cone reaches register output [get_full_name $pin] outside the given nets"
    }
    cell_output $pin $values
}

# registers and nets of the change
set write_enable [only [get_cells {u_regs.scalar_write\[0\]*}] "u_regs.scalar_write\[0\]"]
set write_data [only [get_cells {u_regs.access_wdata\[2\]*}] "u_regs.access_wdata\[2\]"]
set word_select [only [get_cells {u_regs.word_select\[0\]*}] "u_regs.word_select\[0\]"]
set low_hit [only [get_cells {u_regs.low_hit*}] "u_regs.low_hit"]
set read_register [only [get_cells {u_regs.settings_read\[2\]*}] "u_regs.settings_read\[2\]"]
set limit_register [only [get_cells {u_rate.limit_down\[13\]*}] "u_rate.limit_down\[13\]"]

set write_enable_n [pin_net $write_enable QN]
set write_data_n [pin_net $write_data QN]
set word_select_n [pin_net $word_select QN]
set low_hit_n [pin_net $low_hit QN]
set read_old [pin_net $read_register D]
set limit_old [pin_net $limit_register D]


# core reset
# rst = scan_mode ? !core_rst_n : !stage2, and the QN of the synchronizer's
# second stage carries !stage2. From that QN the search runs forward through
# gates whose other inputs are constant in functional mode, and every net
# whose function of QN, scan_mode and core_rst_n is rst may be tapped.
set stage [only [get_cells {u_core_reset.stage2*}] "u_core_reset.stage2"]
set stage_n [pin_net $stage QN]
set scan_mode [get_full_name [get_nets -of_objects [get_ports scan_mode]]]
set reset_port [get_full_name [get_nets -of_objects [get_ports core_rst_n]]]

proc is_core_reset {net} {
    set equal 1
    for {set code 0} {$code < 8} {incr code} {
        lassign [list [expr {$code & 1}] [expr {($code >> 1) & 1}] [expr {($code >> 2) & 1}]] complement scan port
        set value [net_value $net [dict create $::stage_n $complement $::scan_mode $scan $::reset_port $port]]
        if {$value != ($scan ? !$port : $complement)} { set equal 0 }
    }
    return $equal
}

set reset_nets {}
set visited [list $stage_n]
set to_visit [list $stage_n]
while {[llength $to_visit] && [llength $visited] < 200} {
    set to_visit [lassign $to_visit net]
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        set cell [get_property $pin instance]
        if {[get_property $cell is_sequential]} continue
        set constant 1
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            if {$input ne $pin && [sta::pin_sim_logic_value $input] ni {0 1}} { set constant 0 }
        }
        if {!$constant} continue
        set next [net_of [output $cell]]
        if {$next eq "" || $next in $visited} continue
        lappend visited $next
        if {[catch {is_core_reset $next} equal]} continue
        lappend to_visit $next
        if {$equal} { lappend reset_nets $next }
    }
}
if {![llength $reset_nets]} {
    error "fast_fall: no net from $stage_n carries the core reset"
}
report_line "core reset: [llength $reset_nets] nets carry rst, first [lindex $reset_nets 0] ([get_property [get_property [driver [lindex $reset_nets 0]] instance] ref_name])"

# Every net behind buffers alone carries the same signal as the tree's root.
proc buffer_tree {root} {
    set nets {}
    set to_visit [list $root]
    while {[llength $to_visit]} {
        set to_visit [lassign $to_visit net]
        lappend nets $net
        foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
            set cell [get_property $pin instance]
            if {[get_property $cell is_buffer]} {
                lappend to_visit [pin_net $cell [get_property [output $cell] lib_pin_name]]
            }
        }
    }
    return $nets
}

proc tree_root {net} {
    while 1 {
        set cell [get_property [driver $net] instance]
        if {![get_property $cell is_buffer]} { return $net }
        set net [net_of [only [get_pins -of_objects $cell -filter "direction == input"] "the input of [get_full_name $cell]"]]
    }
}

# the net of a tree with a pin nearest to a given pin
proc nearest_net {nets pin} {
    lassign [location $pin] x y
    set best ""
    set best_distance inf
    foreach net $nets {
        foreach other [get_pins -of_objects [get_nets $net]] {
            lassign [location $other] other_x other_y
            set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return $best
}

# active settings' load enable
# The enable of the five active setting gates (rst | commit) may reach them
# through buffers, so its whole tree is a choice of taps.
set load_gates [get_cells {u_regs.g_active_gate\[*\].u_gate.u_icg}]
set load_root [lsort -unique [lmap gate $load_gates { tree_root [pin_net $gate ENA] }]]
if {[llength $load_gates] != 5 || [llength $load_root] != 1} {
    error "fast_fall: the [llength $load_gates] active setting gates have [llength $load_root] enable trees, not 5 gates on one"
}
set load_nets [buffer_tree $load_root]
report_line "load enable: $load_root at the active setting gates' ENA, [llength $load_nets] nets behind buffers"

# spares
# A spare is free while every input (a flop's D alone) is on its cluster's
# tie net and, for a gate, its output drives nothing.
proc is_free {cell} {
    if {[get_property $cell is_sequential]} {
        return [is_tied [pin_net $cell D]]
    }
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        set net [net_of $input]
        if {$net eq "" || ![is_tied $net]} { return 0 }
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set net [net_of $output]
        if {$net ne "" && [llength [get_pins -of_objects [get_nets $net] -filter "direction == input"]]} { return 0 }
    }
    return 1
}

proc cell_center {cell} {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# the nearest free spare of a type to the centroid of the anchor pins
proc take_spare {type role anchors} {
    set x 0.0
    set y 0.0
    foreach pin $anchors {
        lassign [location $pin] pin_x pin_y
        set x [expr {$x + $pin_x / [llength $anchors]}]
        set y [expr {$y + $pin_y / [llength $anchors]}]
    }
    set best ""
    set best_distance inf
    foreach cell [get_cells -quiet spare_*_${type}_*] {
        lassign [cell_center $cell] cell_x cell_y
        set distance [expr {abs($x - $cell_x) + abs($y - $cell_y)}]
        if {$distance < $best_distance && [is_free $cell]} {
            set best $cell
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "fast_fall: no free spare of type $type for $role"
    }
    report_line [format "%s: %s (%s) at %.2f %.2f, %.1f um from its anchors at %.2f %.2f" $role \
        [get_full_name $best] [get_property $best ref_name] {*}[cell_center $best] $best_distance $x $y]
    return $best
}

# The spare gates are dont_touch, which refuses any new connection, so the
# mark is lifted for the edit and set again after it.
proc move {cell pin net} {
    set name [get_full_name $cell]/$pin
    set kept [[sta::sta_to_db_inst $cell] isDoNotTouch]
    if {$kept} { unset_dont_touch $cell }
    set old [net_of [get_pins $name]]
    if {$old ne ""} {
        disconnect_pin $old $name
        report_line "  $name disconnected from $old"
    }
    if {[get_nets -quiet $net] in {"" NULL}} {
        make_net $net
    }
    connect_pin $net $name
    report_line "  $name connected to $net"
    if {$kept} { set_dont_touch $cell }
}

# a spare gate near its anchors, wired by pin and net pairs
proc gate {type role anchors connections} {
    set cell [take_spare $type $role $anchors]
    foreach {pin net} $connections {
        move $cell $pin $net
    }
    return $cell
}

# pending and active flops
set registers [list $write_enable $write_data $word_select $low_hit $read_register]
set register_pins [lmap cell $registers { only [get_pins -of_objects $cell -filter "direction == output"] "the output of [get_full_name $cell]" }]
set pending [take_spare sdf "pending flop" $register_pins]
move $pending D fast_fall_pending_next
set active [take_spare sdf "active flop" $register_pins]
move $active D fast_fall_active_next
set pending_n [pin_net $pending QN]
set active_n [pin_net $active QN]

# pending: next = rst ? 0 : (scalar_write[0] ? access_wdata[2] : pending)
set write [gate inv "write enable" [list [driver $write_enable_n]] [list A $write_enable_n Y fast_fall_write]]
set select [gate aoi22 "write select" [list [output $write] [driver $write_data_n] [driver $write_enable_n] [driver $pending_n]] \
    [list A1 fast_fall_write A2 $write_data_n B1 $write_enable_n B2 $pending_n Y fast_fall_select]]
set select_n [gate inv "write select inverted" [list [output $select] [get_pins [get_full_name $pending]/D]] \
    [list A fast_fall_select Y fast_fall_select_n]]
set pending_reset [gate nor2 "pending reset" [list [output $select_n] [get_pins [get_full_name $pending]/D]] {}]
move $pending_reset A fast_fall_select_n
move $pending_reset B [nearest_net $reset_nets [get_pins [get_full_name $pending_reset]/B]]
move $pending_reset Y fast_fall_pending_next

# active: next = rst ? 0 : (active_enable ? pending : active)
set run [gate nor2 "pending out of reset" [list [driver $pending_n] [get_pins [get_full_name $active]/D]] {}]
move $run A $pending_n
move $run B [nearest_net $reset_nets [get_pins [get_full_name $run]/B]]
move $run Y fast_fall_run
set run_n [gate inv "pending out of reset inverted" [list [output $run] [get_pins [get_full_name $active]/D]] \
    [list A fast_fall_run Y fast_fall_run_n]]
set load [nearest_net $load_nets [get_pins [get_full_name $active]/D]]
set load_n [gate inv "load enable inverted" [list [driver $load] [get_pins [get_full_name $active]/D]] \
    [list A $load Y fast_fall_load_n]]
set load_select [gate aoi22 "load select" [list [driver $load] [output $run_n] [output $load_n] [driver $active_n] \
    [get_pins [get_full_name $active]/D]] \
    [list A1 $load A2 fast_fall_run_n B1 fast_fall_load_n B2 $active_n Y fast_fall_active_next]]

# read-back: settings_read[2] next = old | (low_hit & word_select[0] & pending)
# In both merges the old next state, which ends the longer path, takes the
# faster B input of the NAND2.
set read_pin [get_pins [get_full_name $read_register]/D]
move $read_register D fast_fall_read_next
set read_hit [gate nor2 "read hit" [list [driver $low_hit_n] [driver $word_select_n]] \
    [list A $low_hit_n B $word_select_n Y fast_fall_read_hit]]
set read_pending [gate inv "pending for read" [list [driver $pending_n]] [list A $pending_n Y fast_fall_read_pending]]
set read_value [gate nand2 "read value" [list [output $read_hit] [output $read_pending] $read_pin] \
    [list A fast_fall_read_hit B fast_fall_read_pending Y fast_fall_read_value_n]]
set read_old_n [gate inv "read old value inverted" [list [driver $read_old] $read_pin] [list A $read_old Y fast_fall_read_old_n]]
set read_merge [gate nand2 "read merge" [list [output $read_old_n] [output $read_value] $read_pin] \
    [list A fast_fall_read_value_n B fast_fall_read_old_n Y fast_fall_read_next]]

# force: limit_down[13] next = old | active
# The old next state is the inverted carry of the subtracter's last full
# adder, and it has too little slack for an OR behind it. The carry is
# built again from spares for bit 13 alone, with both operands gated by the
# active flop, so that the late carry input passes one AOI22:
# next = ~(carry_in & (x | y) & ~a | x & y & ~a) = old | a.
# The adder keeps driving limit_down[12], which shares the old next state.
set adder [get_property [driver $limit_old] instance]
set adder_inputs [get_pins -of_objects $adder -filter "direction == input"]
if {[llength $adder_inputs] != 3} {
    error "fast_fall: [get_full_name $adder] drives $limit_old and is no full adder"
}
for {set code 0} {$code < 8} {incr code} {
    set values {}
    set ones 0
    foreach pin $adder_inputs bit {0 1 2} {
        dict set values [net_of $pin] [expr {($code >> $bit) & 1}]
        incr ones [expr {($code >> $bit) & 1}]
    }
    if {[cell_output [driver $limit_old] $values] != ($ones < 2)} {
        error "fast_fall: [get_full_name $adder] does not drive the inverted carry onto $limit_old"
    }
}
set adder_inputs [lsort -command {apply {{first second} {
    expr {[get_property $first slack_max] < [get_property $second slack_max] ? -1 : 1}
}}} $adder_inputs]
lassign [lmap pin $adder_inputs { net_of $pin }] carry_in operand_x operand_y
report_line [format "limit adder: %s (%s), late input %s at %+.1f ps of setup slack" [get_full_name $adder] \
    [get_property $adder ref_name] $carry_in [get_property [lindex $adder_inputs 0] slack_max]]

set limit_pin [get_pins [get_full_name $limit_register]/D]
move $limit_register D fast_fall_limit_next
set repeater [gate buf "active flop repeater" [list [driver $active_n]] [list A $active_n Y fast_fall_active_n]]
set both_n [gate nand2 "limit operands both" [list [driver $operand_x] [driver $operand_y] $limit_pin] \
    [list A $operand_x B $operand_y Y fast_fall_limit_both_n]]
set both [gate inv "limit operands both inverted" [list [output $both_n] $limit_pin] \
    [list A fast_fall_limit_both_n Y fast_fall_limit_both]]
set either_n [gate oai21 "limit operands either" [list [driver $operand_x] [driver $operand_y] $limit_pin] \
    [list A1 $operand_x A2 $operand_y B fast_fall_active_n Y fast_fall_limit_either_n]]
set either [gate inv "limit operands either inverted" [list [output $either_n] $limit_pin] \
    [list A fast_fall_limit_either_n Y fast_fall_limit_either]]
set limit_carry [gate aoi22 "limit carry" [list [driver $carry_in] [output $either] [output $both] $limit_pin] \
    [list A1 $carry_in A2 fast_fall_limit_either B1 fast_fall_limit_both B2 fast_fall_active_n Y fast_fall_limit_next]]

# function of the patch
# Each new next state is evaluated from the cells' Liberty functions over
# every value of its inputs, and old next states from the base's own cells.
# The active flop's form matches the RTL wherever the reset loads it, which
# holds since the load enable is rst | commit.
proc check_function {title net inputs expected {derived {}}} {
    set count [llength $inputs]
    set checked 0
    for {set code 0} {$code < (1 << $count)} {incr code} {
        set values {}
        set names {}
        for {set bit 0} {$bit < $count} {incr bit} {
            lassign [lindex $inputs $bit] symbol source
            set value [expr {($code >> $bit) & 1}]
            dict set values $source $value
            dict set names $symbol $value
        }
        foreach {symbol source} $derived {
            dict set names $symbol [net_value $source $values]
        }
        set wanted [dict with names { expr $expected }]
        if {$wanted eq ""} continue
        set got [net_value $net $values]
        if {$got != $wanted} {
            error "fast_fall: $title is $got, not $wanted, at $names"
        }
        incr checked
    }
    report_line "function of $title matches at $checked input values"
}

set reset_net [net_of [get_pins [get_full_name $pending_reset]/B]]
set run_reset [net_of [get_pins [get_full_name $run]/B]]
check_function "pending next state" fast_fall_pending_next \
    [list [list we_n $write_enable_n] [list wd_n $write_data_n] [list p_n $pending_n] [list rst $reset_net]] \
    {$rst ? 0 : (!$we_n ? !$wd_n : !$p_n)}
check_function "active next state" fast_fall_active_next \
    [list [list p_n $pending_n] [list a_n $active_n] [list load $load] [list rst $run_reset]] \
    {($rst && !$load) ? "" : ($rst ? 0 : ($load ? !$p_n : !$a_n))}
check_function "settings_read\[2\] next state" fast_fall_read_next \
    [list [list old $read_old] [list lh_n $low_hit_n] [list ws_n $word_select_n] [list p_n $pending_n]] \
    {$old || (!$lh_n && !$ws_n && !$p_n)}
check_function "limit_down\[13\] next state" fast_fall_limit_next \
    [list [list x $operand_x] [list y $operand_y] [list c $carry_in] [list a_n $active_n]] \
    {$old || !$a_n} [list old $limit_old]
