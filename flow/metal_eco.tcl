source [file join [file dirname [info script]] backend_settings.tcl]
set base_dir [expr {[info exists ::env(METAL_ECO_BASE)] ? $::env(METAL_ECO_BASE) : "build/lpl"}]
set changes $::env(METAL_ECO_CHANGES)
file mkdir $results $reports

# the base, timed with its own parasitics
read_design $base_dir/6_final.odb
read_modes
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
source $platform_dir/setRC.tcl
read_spef $base_dir/6_final.spef

set change_report $reports/6_metal_eco_changes.rpt
file delete $change_report

proc report_line {line} {
    tee -file $::change_report -append -quiet [list puts $line]
}

# state before the edits
set block [ord::get_db_block]

proc instance_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $states
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

set instances_before [instance_states]
set nets_before [net_pins]

report_line "change list: $changes"
source $changes

# The edits may connect and disconnect pins and make nets, nothing else, so
# that the base layers and fill stay as they are.
set instances_after [instance_states]
set cell_changes 0
dict for {name state} $instances_after {
    if {![dict exists $instances_before $name]} {
        report_line "  instance added: $name"
        incr cell_changes
    } elseif {[dict get $instances_before $name] ne $state} {
        report_line "  instance changed: $name [dict get $instances_before $name] to $state"
        incr cell_changes
    }
}
dict for {name state} $instances_before {
    if {![dict exists $instances_after $name]} {
        report_line "  instance removed: $name"
        incr cell_changes
    }
}
if {$cell_changes} {
    report_line "refused: the change list touched $cell_changes instances"
    exit 1
}

# nets that gained or lost a pin
set changed_nets {}
dict for {name pins} [net_pins] {
    if {![dict exists $nets_before $name]} {
        lappend changed_nets $name
        report_line "  net made: $name ([llength $pins] pins)"
    } elseif {[dict get $nets_before $name] ne $pins} {
        lappend changed_nets $name
        set old [dict get $nets_before $name]
        set gained [lmap pin $pins { if {$pin in $old} continue; set pin }]
        set lost [lmap pin $old { if {$pin in $pins} continue; set pin }]
        report_line "  net changed: $name, gained [llength $gained] ([join $gained {, }]), lost [llength $lost] ([join $lost {, }])"
    }
}
foreach name [dict keys $nets_before] {
    if {[$block findNet $name] eq "NULL"} {
        report_line "refused: net $name was removed"
        exit 1
    }
}
report_line "changed nets: [llength $changed_nets]"
if {![llength $changed_nets]} {
    report_line "refused: the change list changed no net"
    exit 1
}

# The DEF carries no dont_touch, so the final session takes the marks from here.
set handle [open $results/6_1_dont_touch.txt w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} { puts $handle "instance [$inst getName]" }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { puts $handle "net [$net getName]" }
}
close $handle

set handle [open $results/6_1_changed_nets.txt w]
puts $handle [join $changed_nets \n]
close $handle
write_def $results/6_1_patched.def
