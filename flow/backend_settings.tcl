source [file join [file dirname [info script]] settings.tcl]
set results $build_dir
set reports $report_dir
set func_sdc $sdc_file
set shift_sdc [expr {[info exists ::env(LAYOUT_SHIFT_SDC)] ? $::env(LAYOUT_SHIFT_SDC) : "constraints/lpl_shift.sdc"}]

# libraries at every corner
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]
set corner_tags {ss SS tt TT ff FF}

proc corner_libraries {corner} {
    set folder $::platform_dir/lib/NLDM
    set tag [dict get $::corner_tags $corner]
    set files {}
    foreach flavor {RVT LVT SLVT} {
        foreach group {AO OA SIMPLE} { lappend files $folder/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_211120.lib.gz }
        lappend files $folder/asap7sc7p5t_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz
        lappend files $folder/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
    }
    # the macros have a typical view only, read at every corner
    foreach master $::macro_masters { lappend files $folder/$master.lib }
    return $files
}

proc read_design {database} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
    define_corners {*}[dict keys $::corner_tags]
    foreach corner [dict keys $::corner_tags] {
        foreach file [corner_libraries $corner] { read_liberty -corner $corner $file }
    }
    read_db $database
}

# The shift mode is timed beside the functional one so that hold is repaired
# on the scan paths, which the functional mode disables. Its scenes must stand
# before its constraints are read, and are made once a session: scenes made
# after the constraints time them as the functional mode, and a second set
# beside the first is timed too.
proc read_modes {} {
    read_sdc -mode func $::func_sdc
    if {![info exists ::shift_scenes]} {
        set_mode shift
        foreach corner {ss ff} { define_scene shift_$corner -mode shift -liberty [corner_libraries $corner] }
        set ::shift_scenes {shift_ss shift_ff}
    }
    read_sdc -mode shift $::shift_sdc
    set_mode func
}
set func_scenes {ss tt ff}
set core_clock_port core_clk
set other_clock_ports {hclk}
set input_port_pattern vi_*
set output_port_pattern vo_*

# cells
# Fill goes in after detailed routing, so it has no decap cells, whose metal
# could break spacing to the wires.
set fill_cells [concat {*}[lmap flavor {R L SL} { list FILLERxp5_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor }]]

# clock tree
set clock_root_cell BUFx16f_ASAP7_75t_L
set clock_tree_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 40
set clock_balance_tolerance 12
set clock_ps_per_um 0.25
set sram_gate_cell ICGx8DC_ASAP7_75t_L
set sram_gate_delay 50
set sram_clock_advance 30
set sram_gate_candidates 6
set sram_gate_reach 40
set sram_taps_per_net 2
set sram_tap_cell BUFx6f_ASAP7_75t_L
set sram_tap_delay 15
set sram_gate_slew_share 0.85

# The released levels hang each SRAM's tap on the nearest tree nets in turn and keep the one whose
# measured arrival comes nearest the aim. The parity derivative chooses the net by rule instead: the
# pin's arrival is predicted as the net driver's arrival, the tap and the gate with its channel wire,
# and the wire from the driver to the gate at clock_ps_per_um, and the net whose prediction comes
# nearest the aim is taken. The placement estimate puts an SRAM pin sram_estimate_excess later
# against the register mean than extraction does, so the rule aims that much later.
set sram_hookup_choice [expr {$outline eq "2to1_parity" ? "predicted" : "measured"}]
if {$sram_hookup_choice eq "predicted"} {
    set sram_gate_reach 60
    set sram_gate_delay 61
    set sram_tap_delay 24
    set sram_estimate_excess 16
}

# repair
set repair_setup_margin 10

# Each stage repairs only the ends that miss what its parasitics can tell, with
# no padding of ends that meet. The ECO stage, on the extracted layout, keeps
# the 5 ps by which its figures ran ahead of the sign-off's at worst (r17).
# The kit's delay cells, barred from synthesis and setup repair, serve hold
# repair alone.
set hold_margin_cts 0
set hold_margin_route 0
set hold_margin_eco 5
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

proc repair_hold {margin} {
    unset_dont_use $::hold_delay_cells
    repair_timing -hold -hold_margin $margin -hold_missed_only
    set_dont_use $::hold_delay_cells
}

# routing
# Signal wires start on M2 and M1 keeps the cells' own pins. Router patches on M1 at
# the cells' contacts broke the deck's V0.M1.AUX.3 rule.
set signal_layers M2-M7
set layer_adjustments {M1 0.5 M2 0.5 M3 0.3 M4 0.2 M5 0.15 M6 0.15 M7 0.15}

# picture
set picture_width 1200
