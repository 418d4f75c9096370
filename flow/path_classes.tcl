# setup paths by class
# Every timed endpoint's worst path is put in a class by the units that it starts and ends in.
# Ports are grouped by interface, SRAM pins by their unit, and paths into or out of the headroom
# counters form the rail loop's own class, and paths into scan inputs that of the chains. Each class gives its endpoints, the failing ones, the
# worst slack and that path's start and end.

proc path_end_class {name macros} {
    if {![string match */* $name]} {
        foreach {pattern interface} {vi_* {video in} vo_* {video out} scan_* scan h* ahb core_rst_n reset} {
            if {[string match $pattern $name]} {
                return "port $interface"
            }
        }
        return "port $name"
    }
    set cell [string range $name 0 [expr {[string last / $name] - 1}]]
    if {[string match clockgate* $cell]} {
        return "clock gates"
    }
    if {[string first . $cell] < 0} {
        return "input registers"
    }
    set unit [lindex [split $cell .] 0]
    if {$cell in $macros} {
        return "$unit sram"
    }
    return $unit
}

proc report_path_classes {file rail_loop_pattern args} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [string map {\\ {}} [$inst getName]]
        }
    }
    set rail_loop_cells [lmap cell [get_cells $rail_loop_pattern] { get_full_name $cell }]

    set classes {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 {*}$args] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        set start_cell [string range $start 0 [expr {[string last / $start] - 1}]]
        set end_cell [string range $end 0 [expr {[string last / $end] - 1}]]
        if {$start_cell in $rail_loop_cells || $end_cell in $rail_loop_cells} {
            set class "rail loop"
        } elseif {[string match */SI $end] || [string match scan_* $start]} {
            set class "scan chains"
        } else {
            set class "[path_end_class $start $macros] -> [path_end_class $end $macros]"
        }
        if {![dict exists $classes $class]} {
            dict set classes $class [list 0 0 $slack $start $end]
        }
        lassign [dict get $classes $class] count failing worst worst_start worst_end
        incr count
        if {$slack < 0} {
            incr failing
        }
        if {$slack < $worst} {
            set worst $slack
            set worst_start $start
            set worst_end $end
        }
        dict set classes $class [list $count $failing $worst $worst_start $worst_end]
    }

    set rows {}
    dict for {class figures} $classes {
        lappend rows [list $class {*}$figures]
    }
    set channel [open $file w]
    puts $channel [format "%-40s %9s %8s %9s  %s" class endpoints failing "worst ps" "worst path"]
    foreach row [lsort -real -index 3 $rows] {
        lassign $row class count failing worst start end
        puts $channel [format "%-40s %9d %8d %9.1f  %s -> %s" $class $count $failing $worst $start $end]
    }

    # SRAM access, both ways, for every macro
    puts $channel ""
    puts $channel [format "%-40s %9s %9s" sram "read ps" "write ps"]
    foreach macro [lsort $macros] {
        set cell [get_cells $macro]
        set figures {}
        foreach direction {from to} {
            set path [lindex [find_timing_paths -path_delay max -$direction $cell {*}$args] 0]
            lappend figures [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
        }
        puts $channel [format "%-40s %9s %9s" $macro {*}$figures]
    }
    close $channel
}
