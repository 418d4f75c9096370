# Hold slack of every endpoint under each stage's parasitics (CORR_WAYS:
# placement, global_routing, extracted or spef), one WAY.tsv in CORR_OUT.

source [file join [file dirname [info script]] backend_settings.tcl]
set_thread_count $thread_count
set out_dir $::env(CORR_OUT)
file mkdir $out_dir
set scenes [concat $func_scenes shift_ss shift_ff]
set started [clock seconds]
proc note {text} { puts "correlation [expr {[clock seconds] - $::started}] s: $text" }

read_design $::env(CORR_DB)
set ::clock_tree_built 1
proc constrain {} {
    read_modes
    foreach mode {func shift} { set_mode $mode; set_propagated_clock [all_clocks] }
    set_mode func
}
constrain
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
note "read $::env(CORR_DB)"

proc dump {way} {
    set file [open $::out_dir/$way.tsv w]
    puts $file [join {scene endpoint slack startpoint} \t]
    foreach scene $::scenes {
        set worst {}
        foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -scenes $scene] {
            set slack [get_property $end slack]
            if {$slack eq "" || abs($slack) > 1e6} continue
            set name [get_full_name [get_property $end endpoint]]
            if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
                dict set worst $name [list $slack [get_full_name [get_property $end startpoint]]]
            }
        }
        dict for {name entry} $worst {
            puts $file [join [list $scene $name [format %.2f [lindex $entry 0]] [lindex $entry 1]] \t]
        }
        note "$way $scene: [dict size $worst] endpoints, worst [format %.1f [worst_slack -min -scene $scene]] ps"
    }
    close $file
}

foreach way $::env(CORR_WAYS) {
    switch $way {
        placement {
            estimate_parasitics -placement
        }
        global_routing {
            set_routing_layers -signal $signal_layers
            dict for {layer share} $layer_adjustments { set_global_routing_layer_adjustment $layer $share }
            global_route
            estimate_parasitics -global_routing
        }
        extracted {
            estimate_parasitics -global_routing
            extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
            write_spef $out_dir/extracted.spef
            read_spef $out_dir/extracted.spef
        }
        spef {
            read_spef $::env(CORR_SPEF)
        }
        default { error "unknown way $way" }
    }
    constrain
    dump $way
}
note done
