source [file join [file dirname [info script]] backend_settings.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
file mkdir $reports

# design from the spliced DEF
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners {*}[dict keys $corner_tags]
foreach corner [dict keys $corner_tags] {
    foreach file [corner_libraries $corner] { read_liberty -corner $corner $file }
}
read_def $results/6_3_spliced.def
set block [ord::get_db_block]

# The DEF carries no dont_touch, so the marks of the base are put back.
set handle [open $results/6_1_dont_touch.txt]
foreach line [split [string trim [read $handle]] \n] {
    lassign $line kind name
    if {$kind eq "instance"} {
        [$block findInst $name] setDoNotTouch 1
    } elseif {$kind eq "net"} {
        [$block findNet $name] setDoNotTouch 1
    }
}
close $handle

set handle [open $results/6_1_changed_nets.txt]
set changed_nets [split [string trim [read $handle]] \n]
close $handle

set ::clock_tree_built 1
read_modes
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# placement, rules and antennas
set check_report $reports/6_metal_eco_checks.rpt
set placement_fault [catch {check_placement -verbose} message]
tee -file $check_report -quiet [list puts "placement: [expr {$placement_fault ? "fault, $message" : "legal"}]"]
drt::check_drc -output_file $reports/6_metal_eco_drc.rpt
set violations [[$block findMarkerCategory DRC] getMarkerCount]
set antennas [check_antennas -report_file $reports/6_metal_eco_antenna.rpt]
tee -file $check_report -append -quiet [list puts "router rule check: $violations violations"]
tee -file $check_report -append -quiet [list puts "antenna violations: $antennas"]
if {$placement_fault || $violations || $antennas} {
    tee -file $check_report -append -quiet [list puts "final views not written"]
    exit 1
}

# final views
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef

# The port budgets count from the mean clock arrival, which the constraints
# take when they are read, so they are read again over the extracted layout.
read_modes
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func

# changed paths
set all_scenes [concat $func_scenes shift_ss shift_ff]
set path_report $reports/6_metal_eco_paths.rpt
file delete $path_report

proc changed_path_slack {kind scenes args} {
    set worst ""
    foreach scene $scenes {
        set path [lindex [find_timing_paths -path_delay $kind {*}$args -scenes $scene] 0]
        if {$path eq ""} continue
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $scene] }
    }
    if {$worst eq ""} { return "no path" }
    format "%+.1f ps (%s)" {*}$worst
}

# Nets held constant in functional mode, such as the spares' ties, carry no
# path and are left out.
set registers {}
set timed_nets {}
foreach name $changed_nets {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1 && [sta::pin_sim_logic_value $driver] in {0 1}} continue
    lappend timed_nets $name
    foreach pin [get_pins -of_objects $net] {
        set cell [get_property $pin instance]
        if {![get_property $cell is_sequential] || [get_property $cell is_clock_gate]} continue
        if {[get_property $pin direction] eq "output"} {
            dict set registers "from [get_full_name $cell]" [list -from $cell]
        } elseif {![get_property $pin is_clock]} {
            dict set registers "into [get_full_name $pin]" [list -to $pin]
        }
    }
}
dict for {title selection} $registers {
    tee -file $path_report -append -quiet [list puts "$title: setup [changed_path_slack max $all_scenes {*}$selection], hold [changed_path_slack min $all_scenes {*}$selection]"]
}
foreach name $timed_nets {
    set through [list -through [get_nets $name]]
    tee -file $path_report -append -quiet [list puts "through $name: setup [changed_path_slack max $all_scenes {*}$through], hold [changed_path_slack min $all_scenes {*}$through]"]
}
foreach selection [dict values $registers] {
    tee -file $path_report -append -quiet [list report_checks -path_delay max -scenes ss {*}$selection -fields {slew cap fanout} -digits 1]
    tee -file $path_report -append -quiet [list report_checks -path_delay min -scenes ff {*}$selection -fields {slew cap fanout} -digits 1]
}

# rail loop at the slow corner
set rail_loop [get_cells $rail_loop_pattern]
set rail_lines {}
foreach direction {from to} {
    set path [lindex [find_timing_paths -path_delay max -$direction $rail_loop -scenes ss] 0]
    lappend rail_lines [format "rail loop, worst path %s the headroom counters %.2f" $direction [get_property $path slack]]
}

set report $reports/6_final.rpt
tee -file $report -quiet [list puts "router violations: $violations"]
tee -file $report -append -quiet [list report_slacks $all_scenes]
foreach line $rail_lines {
    tee -file $report -append -quiet [list puts $line]
}
tee -file $report -append -quiet [list report_clock_arrivals $core_clock_port $func_scenes]
tee -file $report -append -quiet [list report_macro_clocks $core_clock_port {ss ff}]
tee -file $report -append -quiet [list report_clock_cells $core_clock_port]
set sram_gates {}
foreach pin [all_registers -rise_clock $core_clock_port -clock_pins] {
    if {![is_hard_macro [get_property $pin instance]]} continue
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    dict set sram_gates [get_full_name $pin] [get_full_name [get_property $driver instance]]
}
tee -file $report -append -quiet [list report_clock_wires $sram_gates 5]
foreach scene $func_scenes {
    tee -file $report -append -quiet [list report_clock_skew -scenes $scene]
    tee -file $report -append -quiet [list report_clock_latency -scenes $scene]
}
tee -file $report -append -quiet [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
tee -file $report -append -quiet [list report_checks -path_delay max -scenes ss -format full_clock_expanded]
tee -file $report -append -quiet [list report_checks -path_delay min -scenes ff -format full_clock_expanded]
tee -file $report -append -quiet [list report_wire_length -summary -detailed_route]
