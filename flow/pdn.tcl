source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_db $build_dir/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# core grid
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width_m5 -pitch $strap_pitch_m5 -offset [expr {$strap_pitch_m5 / 4}]
add_pdn_stripe -grid core -layer M6 -width $strap_width_m6 -pitch $strap_pitch_m6 -offset [expr {$strap_pitch_m6 / 4}]
add_pdn_stripe -grid core -layer M7 -width $strap_width_m7 -pitch $strap_pitch_m7 -offset [expr {$strap_pitch_m7 / 2}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch_m8 -offset [expr {$mesh_pitch_m8 / 2}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch_m9 -offset [expr {$mesh_pitch_m9 / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The mesh lands on M6 through M7 straps. A stack from M5 straight to M8 left
# M6 pads as tall as the M8 strap, over the 640 nm that M6 allows.
# V6 and V7 need 78 nm between cuts and V8 114 nm, wider than the default arrays.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m8
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m6_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# SRAM grid over the M4 supply pins
define_pdn_grid -name sram -macro -cells $macro_masters -halo $macro_grid_halo
add_pdn_stripe -grid sram -layer M5 -width $strap_width_m5 -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $report_dir/power_grid_$net.rpt
}

write_db $build_dir/2_pdn.odb
write_def $build_dir/2_pdn.def
