set design lpl
set level [expr {[info exists ::env(LAYOUT_LEVEL)] ? $::env(LAYOUT_LEVEL) : $design}]
set thread_count 8

# inputs and outputs
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set grade [expr {[info exists ::env(LAYOUT_GRADE)] ? $::env(LAYOUT_GRADE) : 1350}]
set build_dir [expr {[info exists ::env(LAYOUT_BUILD_DIR)] ? $::env(LAYOUT_BUILD_DIR) : "build/lpl"}]
set report_dir $build_dir/reports
set netlist_file [expr {[info exists ::env(LAYOUT_NETLIST)] ? $::env(LAYOUT_NETLIST) : "$build_dir/1_synth.v"}]
set sdc_file [expr {[info exists ::env(LAYOUT_SDC)] ? $::env(LAYOUT_SDC) : "constraints/lpl_func.sdc"}]
set outline [expr {[info exists ::env(LAYOUT_OUTLINE)] ? $::env(LAYOUT_OUTLINE) : "2to1"}]

# libraries
set threshold_flavors {L R SL}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor $threshold_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
# The parity derivative's zone banks hold 34-bit words, two parity bits beside the statistic.
set zone_bank_master [expr {$outline eq "2to1_parity" ? "fakeram7_256x34" : "fakeram7_256x32"}]
set gain_bank_master fakeram_256x64
set macro_masters [list $zone_bank_master $gain_bank_master]
set slow_libs {}
foreach flavor {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $flavor]
  }
}
foreach master $macro_masters {
  lappend slow_libs $platform_dir/lib/NLDM/$master.lib
}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# floorplan
set core_utilization 0.63

# outline
# The released grades stand in a 2:1 outline, sized at RTL freeze from the synthesized cell area
# (flops counted as scan flops) and the macros at core_utilization, and fixed since. The derivative
# lpl_3to1 stands in a 3:1 strip no taller than 91 um within the same footprint (specification,
# section Derivative in a 3:1 outline). target_aspect is the die's width over its height.
# The derivative lpl_par is sized the same way from its own synthesis: 10,643.9 um2 of cells and
# 4,405.0 um2 of macros at 63% ask for 23,887 um2. A 2:1 core has ten sites for every row and covers
# 0.1458 um2 times the rows squared, so it takes 405 rows, in a die of 24,869 um2.
switch -- $outline {
  2to1 {
    set target_aspect 2.0
    set core_sites 4050
    set core_rows 405
  }
  3to1 {
    set target_aspect 3.0
    set core_sites 4935
    set core_rows 329
  }
  2to1_parity {
    set target_aspect 2.0
    set core_sites 4050
    set core_rows 405
  }
  default {
    error "unknown outline $outline, expected 2to1, 3to1 or 2to1_parity"
  }
}
set core_aspect [expr {1.0 / $target_aspect}]

set core_margin 1.08
set zone_channel 6.0
set gain_channel 10.0
set macro_halo_x [expr {max($zone_channel, $gain_channel) / 2}]
set macro_halo_y 2.16
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_band_margin 4.0
set center_pins {core_clk hclk core_rst_n hresetn}
set center_pin_span 30.0

# scan
set scan_chain_count 16
set core_clock core_clk
set fabric_clock hclk
set synchronizer_first_stage {\.stage1(\\?\[[0-9]+\\?\])?(\$.*)?$}
set scan_column_width 4.0

# power grid
set rail_width 0.018
set strap_width_m5 0.216
set strap_pitch_m5 5.4
set strap_width_m6 0.288
set strap_pitch_m6 10.8
set strap_width_m7 0.544
set strap_pitch_m7 10.8
set mesh_width 1.6
set mesh_pitch_m8 10.8
set mesh_pitch_m9 10.8
set cut_pitch_m6_m8 0.078
set cut_pitch_m8_m9 0.114
set macro_grid_halo 1.0
set sram_strap_pitch 4.0
set mesh_resistance_m8 8.4e-3
set mesh_resistance_m9 8.9e-3
# stated SRAM power at each grade's clock, in W
set sram_power [dict get {
  1350 {fakeram7_256x32 0.003 fakeram7_256x34 0.0032 fakeram_256x64 0.005}
  1500 {fakeram7_256x32 0.00334 fakeram_256x64 0.00556}
} $grade]
set supply_voltage 0.63

# placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set setup_margin 0.0
set port_buffer_cell BUFx4_ASAP7_75t_R
set min_routing_layer M2
set max_routing_layer M7
set place_density 0.70
set clock_wire_layer M5
set rail_loop_pattern {u_alloc.headroom*}
set report_path_count 20

# spare cells
# Clusters stand on a grid of spare_pitch, at every point over a control unit and every second
# point over a datapath unit. A point whose pitch square holds fewer than spare_min_cells unit
# cells has no logic to change and gets none. A cell is within one pitch of a full grid and of
# the checkerboard, Manhattan, so the reach limits allow for one point missing beside it (under
# a macro halo or at the core edge), and half a pitch more on the checkerboard.
set spare_mix {
  sdf   SDFHx1_ASAP7_75t_R  2
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R  2
  inv   INVx1_ASAP7_75t_R   2
  aoi22 AOI22x1_ASAP7_75t_R 2
  oai21 OAI21x1_ASAP7_75t_R 1
  xor2  XOR2x1_ASAP7_75t_R  1
  buf   BUFx2_ASAP7_75t_R   1
}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_control_units {u_regs u_ahb u_alloc u_rate}
set spare_datapath_units {u_estimator u_zone_acc u_upsample u_gain}
set spare_pitch 12.0
set spare_min_cells 40
# In the 3:1 outline the centred grid's top row under the macro row would touch the macro halo and
# be dropped, and the checkerboard would skip the point at the foot of gain bank 0's west side,
# leaving rate limiter cells there 27 um from a spare flop. The grid is shifted 0.6 um south, so
# that row stands under the halo, and the checkerboard takes the other phase.
set spare_grid_shift_y [dict get {2to1 0.0 3to1 -0.6 2to1_parity 0.0} $outline]
set spare_checker_phase [dict get {2to1 0 3to1 1 2to1_parity 0} $outline]
set spare_clusters 70
set spare_reach_control_um [expr {2 * $spare_pitch}]
set spare_reach_datapath_um [expr {2.5 * $spare_pitch}]
