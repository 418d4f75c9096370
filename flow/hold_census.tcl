# Every hold cell is classed by the stage that added it, the scenes whose hold
# slack would fall below zero without its chain, and the class of that path.
# The earlier stages' databases are listed in child runs of this script.

source [file join [file dirname [info script]] backend_settings.tcl]

proc is_hold_name {name} { regexp {^hold[0-9]+$} $name }

# child session: the hold cells of one database
if {[info exists ::env(CENSUS_DUMP)]} {
    read_db $::env(CENSUS_DUMP)
    set out [open $::env(CENSUS_DUMP_OUT) w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_hold_name [$inst getName]]} { puts $out "[$inst getName]\t[[$inst getMaster] getName]" }
    }
    close $out
    exit 0
}

set_thread_count $thread_count
set out_dir $::env(CENSUS_OUT)
file mkdir $out_dir
set example_count [expr {[info exists ::env(CENSUS_EXAMPLES)] ? $::env(CENSUS_EXAMPLES) : 3}]
set census_scenes [concat $func_scenes shift_ss shift_ff]
set census_margin [expr {[info exists ::env(CENSUS_MARGIN)] ? $::env(CENSUS_MARGIN) : $hold_margin_eco}]
set started [clock seconds]
proc note {text} { puts "census [expr {[clock seconds] - $::started}] s: $text" }

# hold cells of the earlier stages, each database in a session of its own
set stage_cells {}
foreach {stage variable} {cts CENSUS_CTS route CENSUS_ROUTE} {
    set list $out_dir/${stage}_hold_cells.txt
    set program [expr {[info exists ::env(CENSUS_PROGRAM)] ? $::env(CENSUS_PROGRAM) : [info nameofexecutable]}]
    exec env CENSUS_DUMP=$::env($variable) CENSUS_DUMP_OUT=$list $program -threads 1 -no_splash -exit [info script] >@ stdout 2>@ stderr
    set names {}
    set file [open $list]
    foreach line [split [string trim [read $file]] \n] {
        lassign [split $line \t] name master
        dict set names $name $master
    }
    close $file
    dict set stage_cells $stage $names
    note "$stage: [dict size $names] hold cells in $::env($variable)"
}

# the final layout, timed as the ECO stage times it
read_design $::env(CENSUS_FINAL)
set ::clock_tree_built 1
read_modes
foreach mode {func shift} { set_mode $mode; set_propagated_clock [all_clocks] }
set_mode func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
read_spef $::env(CENSUS_SPEF)
read_modes
foreach mode {func shift} { set_mode $mode; set_propagated_clock [all_clocks] }
set_mode func
note "final layout read with [file tail $::env(CENSUS_SPEF)]"

# chains
set block [ord::get_db_block]
proc signal_terms {inst direction} {
    set terms {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {$direction eq "input" && [$iterm isInputSignal] || $direction eq "output" && [$iterm isOutputSignal]} { lappend terms $iterm }
    }
    return $terms
}
set hold_insts {}
foreach inst [$block getInsts] {
    if {[is_hold_name [$inst getName]]} { dict set hold_insts [$inst getName] $inst }
}
# parent: the hold cell that drives a hold cell's input, if any
set parent {}
set exits {}
dict for {name inst} $hold_insts {
    set in_net [[lindex [signal_terms $inst input] 0] getNet]
    foreach iterm [$in_net getITerms] {
        if {[$iterm isOutputSignal] && [is_hold_name [[$iterm getInst] getName]]} {
            dict set parent $name [[$iterm getInst] getName]
        }
    }
    # an exit hands the signal to a load that is no hold cell, or to a port
    set out_term [lindex [signal_terms $inst output] 0]
    set out_net [$out_term getNet]
    set other 0
    if {$out_net ne "NULL"} {
        if {[llength [$out_net getBTerms]]} { set other 1 }
        foreach iterm [$out_net getITerms] {
            if {[$iterm isInputSignal] && ![is_hold_name [[$iterm getInst] getName]]} { set other 1 }
        }
    }
    if {$other} { dict set exits $name "$name/[[$out_term getMTerm] getName]" }
}
proc chain_root {name} {
    while {[dict exists $::parent $name]} { set name [dict get $::parent $name] }
    return $name
}
set chains {}
dict for {name inst} $hold_insts { dict lappend chains [chain_root $name] $name }
note "[dict size $hold_insts] hold cells in [dict size $chains] chains, [dict size $exits] exits"

proc unit_of {name} {
    if {[regexp {^([^.]+)\.} $name -> unit]} { return $unit }
    return top
}
proc pin_info {pin} {
    # port, cell name, pin name, is register, is macro
    if {[get_property $pin is_port]} { return [list 1 [get_full_name $pin] "" 0 0] }
    set cell [get_property $pin instance]
    set full [get_full_name $pin]
    set pin_name [lindex [split $full /] end]
    set macro [expr {[get_property $cell is_macro] || [get_property $cell is_memory]}]
    set register [expr {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock"]] > 0}]
    list 0 [get_full_name $cell] $pin_name $register $macro
}
set reset_pattern {^u_(core|fabric)_reset(_seen)?\.stage}
proc path_class {start end launch capture} {
    lassign [pin_info $start] start_port start_cell start_pin start_reg start_macro
    lassign [pin_info $end] end_port end_cell end_pin end_reg end_macro
    if {$end_port} { return [list other "output port"] }
    # reset nets first: in shift the reset bypass takes hresetn to core_clk registers
    if {[regexp $::reset_pattern $start_cell] || $end_pin in {RESETN SETN} || $start_cell in {core_rst_n hresetn}} {
        set kind [expr {$end_pin in {RESETN SETN} ? "removal" : "data"}]
        return [list reset "$kind from $start_cell[expr {$launch ne $capture ? ", $launch to $capture" : ""}]"]
    }
    if {$launch ne $capture} { return [list crossing "$launch to $capture"] }
    if {$end_macro} { return [list sram_in $end_pin] }
    if {$start_macro} { return [list sram_out $start_pin] }
    if {$start_port} {
        return [list port_in [expr {$end_pin eq "SI" ? "scan input" : [regsub {\[.*} $start_cell {}]}]]
    }
    if {$end_pin eq "SI" && $start_reg} { return [list scan_stitch [unit_of $start_cell]] }
    if {$start_reg && $end_reg} {
        set from [unit_of $start_cell]
        set to [unit_of $end_cell]
        if {$from eq $to} { return [list f2f_unit $from] }
        return [list f2f_cross "$from to $to"]
    }
    return [list other "$start_pin to $end_pin"]
}

# clock arrivals at a clock pin: early and late of the rising edge, cached
set arrivals {}
proc clock_arrival {pin scene} {
    set key "$pin $scene"
    if {![dict exists $::arrivals $key]} {
        with_output_to_variable text { report_arrival -scene $scene -digits 3 [get_pins $pin] }
        set value {}
        if {[regexp {\((\S+) \^\) r (\S+):(\S+)} $text -> clock early late]} { set value [list $early $late] }
        dict set ::arrivals $key $value
    }
    dict get $::arrivals $key
}
proc clock_pin_of {pin} {
    if {[get_property $pin is_port]} { return "" }
    set clocks [get_pins -quiet -of_objects [get_property $pin instance] -filter "is_register_clock"]
    if {![llength $clocks]} { return "" }
    get_full_name [lindex $clocks 0]
}

# the worst path through each exit in each scene, less the chain's delay on it
proc chain_figures {root members scene} {
    set best {}
    foreach member $members {
        if {![dict exists $::exits $member]} continue
        set pin [get_pins [dict get $::exits $member]]
        set path [lindex [find_timing_paths -through $pin -path_delay min -scenes $scene] 0]
        if {$path eq ""} continue
        set slack [get_property $path slack]
        if {$slack eq "" || abs($slack) > 1e6} continue
        set first ""
        set last ""
        set cells 0
        foreach point [get_property $path points] {
            set name [get_full_name [get_property $point pin]]
            set cell [lindex [split $name /] 0]
            if {$cell in $members} {
                if {$first eq ""} { set first [get_property $point arrival] }
                set last [get_property $point arrival]
                if {[string match */Y $name] || [string match */Z $name]} { incr cells }
            }
        }
        if {$first eq ""} continue
        set delay [expr {$last - $first}]
        set without [expr {$slack - $delay}]
        if {$best eq "" || $without < [dict get $best without]} {
            set best [dict create slack $slack delay $delay without $without cells $cells exit [dict get $::exits $member] \
                start_pin [get_property $path startpoint] end_pin [get_property $path endpoint] \
                start [get_full_name [get_property $path startpoint]] end [get_full_name [get_property $path endpoint]] \
                launch [get_name [get_property $path startpoint_clock]] capture [get_name [get_property $path endpoint_clock]] \
                arrival [get_property $path arrival] required [get_property $path required]]
        }
    }
    return $best
}

set chain_file [open $out_dir/chains.tsv w]
puts $chain_file [join [concat {chain root_net cells masters stages exits endpoints asked class detail worst_scene start end launch capture ff_delay} \
    [lmap scene $census_scenes { string cat slack_$scene }] [lmap scene $census_scenes { string cat without_$scene }] \
    {launch_clock_ff capture_clock_ff hold_required_ff data_delay_ff launch_clock_ss capture_clock_ss hold_required_ss data_delay_ss}] \t]
set cell_file [open $out_dir/cells.tsv w]
puts $cell_file [join {cell master chain stage master_at_stage} \t]
set examples {}
set index 0
dict for {root members} $chains {
    incr index
    set chain_id c$index
    set figures {}
    foreach scene $census_scenes { dict set figures $scene [chain_figures $root $members $scene] }
    # the scene with the lowest slack without the chain
    set worst_scene ""
    set worst ""
    set asked {}
    set under_margin 0
    foreach scene $census_scenes {
        set f [dict get $figures $scene]
        if {$f eq ""} continue
        set without [dict get $f without]
        if {$without < 0} { lappend asked $scene }
        if {$without < $census_margin} { set under_margin 1 }
        if {$worst eq "" || $without < $worst} { set worst $without; set worst_scene $scene }
    }
    if {$worst_scene eq ""} {
        set asked_text untimed
        set class {other untimed}
        set w {}
    } else {
        set asked_text [expr {[llength $asked] ? [join $asked ,] : ($under_margin ? "margin" : "none")}]
        set w [dict get $figures $worst_scene]
        set class [path_class [dict get $w start_pin] [dict get $w end_pin] [dict get $w launch] [dict get $w capture]]
    }
    # cells, masters and stages
    set masters {}
    set stages {}
    foreach member $members {
        set master [[[dict get $hold_insts $member] getMaster] getName]
        dict incr masters [regsub {_ASAP7_75t_} $master {_}]
        set stage eco
        set stage_master ""
        foreach s {cts route} {
            if {[dict exists $stage_cells $s $member]} { set stage $s; set stage_master [dict get $stage_cells $s $member]; break }
        }
        dict incr stages $stage
        puts $cell_file [join [list $member $master $chain_id $stage $stage_master] \t]
    }
    set master_text [join [lmap {m n} [lsort -stride 2 -index 0 $masters] { string cat "$m x$n" }] ", "]
    set stage_text [join [lmap {s n} $stages { string cat "$s:$n" }] ,]
    set exit_pins [lmap member $members { if {![dict exists $exits $member]} continue; dict get $exits $member }]
    set endpoints [get_fanout -from [get_pins $exit_pins] -endpoints_only]
    set root_net [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells $root] -filter "direction == input"]]]
    set row [list $chain_id $root_net [llength $members] $master_text $stage_text [llength $exit_pins] [llength $endpoints] $asked_text]
    if {$w eq ""} {
        lappend row {*}$class "" "" "" "" "" ""
    } else {
        set ff [dict get $figures ff]
        lappend row {*}$class $worst_scene [dict get $w start] [dict get $w end] [dict get $w launch] [dict get $w capture] \
            [expr {$ff eq "" ? "" : [format %.1f [dict get $ff delay]]}]
    }
    foreach scene $census_scenes {
        set f [dict get $figures $scene]
        lappend row [expr {$f eq "" ? "" : [format %.1f [dict get $f slack]]}]
    }
    foreach scene $census_scenes {
        set f [dict get $figures $scene]
        lappend row [expr {$f eq "" ? "" : [format %.1f [dict get $f without]]}]
    }
    # clock arrivals and the hold requirement of the asking path, at FF and SS
    foreach scene {ff ss} {
        set f [dict get $figures $scene]
        if {$f eq ""} { lappend row "" "" "" ""; continue }
        set start_clock [clock_pin_of [dict get $f start_pin]]
        set end_clock [clock_pin_of [dict get $f end_pin]]
        set launch [expr {$start_clock eq "" ? "" : [lindex [clock_arrival $start_clock $scene] 0]}]
        set capture [expr {$end_clock eq "" ? "" : [lindex [clock_arrival $end_clock $scene] 1]}]
        set required [dict get $f required]
        lappend row [expr {$launch eq "" ? "" : [format %.1f $launch]}] [expr {$capture eq "" ? "" : [format %.1f $capture]}] \
            [expr {$capture eq "" ? "" : [format %.1f [expr {$required - $capture}]]}] \
            [expr {$launch eq "" ? "" : [format %.1f [expr {[dict get $f arrival] - [dict get $f delay] - $launch}]]}]
    }
    puts $chain_file [join $row \t]
    if {$w ne ""} { dict lappend examples [lindex $class 0] [list $worst [dict get $w exit] $chain_id] }
    if {$index % 500 == 0} { note "$index chains" }
}
close $chain_file

# hold cells of the earlier stages that the final layout no longer holds
foreach stage {cts route} {
    dict for {name master} [dict get $stage_cells $stage] {
        if {![dict exists $hold_insts $name]} { puts $cell_file [join [list $name "" removed $stage $master] \t] }
    }
}
close $cell_file
note "chains written"

# the paths of the chains that asked most, in full, for each class
set report $out_dir/paths.rpt
file delete $report
dict for {class entries} $examples {
    foreach entry [lrange [lsort -real -index 0 $entries] 0 [expr {$example_count - 1}]] {
        lassign $entry without exit chain_id
        foreach scene {ff ss} {
            tee -file $report -append -quiet [list puts "== $class $chain_id through $exit, scene $scene, [format %.1f $without] ps without the chain (worst scene)"]
            tee -file $report -append -quiet [list report_checks -through [get_pins $exit] -path_delay min -scenes $scene \
                -format full_clock_expanded -fields {slew cap} -digits 1]
        }
    }
}
note "done"
