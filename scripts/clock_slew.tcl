source [file join [file dirname [info script]] .. flow backend_settings.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set sdc $::env(SDC)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$results/6_final.spef"}]
foreach file [list $results/6_final.def $sdc $spef] {
    if {![file readable $file]} {
        puts "clock_slew: FAIL $mode $corner: cannot read $file"
        exit 1
    }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach file [corner_libraries $corner] { read_liberty $file }
read_def $results/6_final.def

# clock path limits as the constraints set them
# set_max_transition is followed while the constraints are read, so that the
# limit of each clock is known by name.
set clock_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set values [lsearch -all -inline -not -regexp $args {^-}]
        set limit [lindex $values 0]
        foreach clock [lindex $values 1] { dict set ::clock_limits [get_name $clock] $limit }
    }
    sdc_set_max_transition {*}$args
}
set ::clock_tree_built 1
read_sdc $sdc
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition
set_propagated_clock [all_clocks]
read_spef $spef

set unlimited {}
foreach clock [all_clocks] {
    if {![dict exists $clock_limits [get_name $clock]]} { lappend unlimited [get_name $clock] }
}
if {[llength $unlimited]} {
    puts "clock_slew: FAIL $mode $corner: no clock path transition limit for [join $unlimited {, }]"
    exit 1
}

# slew at every pin of the clock network
# The network is walked from each clock's source through the cells whose
# outputs carry the clock: buffers, inverters, gates and muxes.
set pending {}
set block [ord::get_db_block]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source is_port]} {
            lappend pending [[[$block findBTerm [get_full_name $source]] getNet] getName]
        } else {
            lappend pending [get_full_name [get_nets -of_objects $source]]
        }
    }
}
set visited {}
set pins {}
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    foreach pin [get_pins -of_objects [get_nets $net]] {
        lappend pins $pin
        if {[get_property $pin direction] ne "input"} continue
        foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
            if {[sta::is_clock $output]} { lappend pending [get_full_name [get_nets -of_objects $output]] }
        }
    }
}

set failures 0
set checked 0
set worst {}
foreach pin $pins {
    set limit {}
    foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        if {[dict exists $clock_limits $name]} {
            set value [dict get $clock_limits $name]
            if {$limit eq "" || $value < $limit} { set limit $value }
        }
    }
    set slew [get_property $pin slew_max]
    incr checked
    if {$worst eq "" || $slew > [lindex $worst 1]} { set worst [list [get_full_name $pin] $slew $limit] }
    if {$limit eq ""} {
        puts "clock_slew: FAIL $mode $corner: [get_full_name $pin] carries no clock with a limit"
        incr failures
    } elseif {$slew > $limit} {
        puts [format "clock_slew: FAIL %s %s: %s slew %.1f over the limit %.1f" $mode $corner [get_full_name $pin] $slew $limit]
        incr failures
    }
}
if {!$checked} {
    puts "clock_slew: FAIL $mode $corner: no pin of a clock network found"
    exit 1
}
lassign $worst pin slew limit
puts [format "clock_slew: %s %s: %d clock pins, the slowest %s at %.1f (limit %s)" $mode $corner $checked $pin $slew $limit]

report_clock_skew
report_clock_latency

if {$failures} {
    puts "clock_slew: FAIL $mode $corner: $failures pins over the limit"
    exit 1
}
puts "clock_slew: pass $mode $corner"
