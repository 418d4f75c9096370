source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
file mkdir $report_dir

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist_file
link_design $design

# cell and macro area against the frozen core
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    return SDFHx${drive}_$suffix
  }
  if {[regexp {^DFFHQx4_(ASAP7_75t_\w+)$} $master_name -> suffix]} {
    return SDFHx4_$suffix
  }
  return ""
}
set cell_area 0.0
set flop_area_before 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  incr cell_count
  set area [master_area $master]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set flop_area_before [expr {$flop_area_before + $area}]
    set area [master_area [$db findMaster $twin]]
  }
  set cell_area [expr {$cell_area + $area}]
}
set to_um2 [expr {1.0 / ($dbu * $dbu)}]
set cell_area [expr {$cell_area * $to_um2}]
set macro_area [expr {$macro_area * $to_um2}]
set flop_area_before [expr {$flop_area_before * $to_um2}]

foreach lib [$db getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site_object getWidth]) / $dbu}]
set row_height [expr {double([$site_object getHeight]) / $dbu}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]

# the die keeps the core's aspect, so the side margins are the wider ones
set margin_x [expr {$core_margin / $core_aspect}]
set core_lx $margin_x
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $margin_x}]
set die_uy [expr {$core_uy + $core_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

set report [open $report_dir/floorplan_size.rpt w]
puts $report [format "cells            %d" $cell_count]
puts $report [format "cell area        %.1f um2 (flops counted as scan flops, %.1f um2 before the swap)" \
  $cell_area $flop_area_before]
puts $report [format "macro area       %.1f um2" $macro_area]
puts $report [format "utilization      %.3f" $core_utilization]
puts $report [format "aspect (h/w)     %.3f" $core_aspect]
puts $report [format "core             %.3f x %.3f um (%d sites x %d rows), %.1f um2" \
  $core_width $core_height $core_sites $core_rows [expr {$core_width * $core_height}]]
puts $report [format "die              %.3f x %.3f um" $die_ux $die_uy]
puts $report [format "utilization got  %.4f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report

# tracks; M2 repeats seven tracks in every row
set pin_track_offset 0.012
set pin_track_pitch 0.048
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch $row_height
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset $pin_track_offset -y_pitch $pin_track_pitch
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# scan flops
source [file join [file dirname [info script]] scan.tcl]

# macro row along the north edge
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set zone_banks [macros_of $block $zone_bank_master]
set gain_banks [macros_of $block $gain_bank_master]
if {[llength $zone_banks] != 8 || [llength $gain_banks] != 2} {
  error "expected 8 zone banks and 2 gain banks, found [llength $zone_banks] and [llength $gain_banks]"
}
set zone_width [expr {double([[$db findMaster $zone_bank_master] getWidth]) / $dbu}]
set gain_width [expr {double([[$db findMaster $gain_bank_master] getWidth]) / $dbu}]
set macro_height [expr {double([[$db findMaster $zone_bank_master] getHeight]) / $dbu}]
# The macros' M4 pins sit on a 0.048 um grid from their origin, so the row is lowered onto the
# M4 tracks; otherwise the router finds no access to them.
set macro_y [expr {floor(($core_uy - $macro_height - $pin_track_offset + 0.060) / $pin_track_pitch + 1e-6) * $pin_track_pitch + $pin_track_offset - 0.060}]

# bank pairs, the west one mirrored, pins facing a shared channel
set report [open $report_dir/floorplan_macros.rpt w]
set x $core_lx
set index 0
foreach name $zone_banks {
  set orientation [expr {$index % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $x $macro_y] -orientation $orientation -exact
  puts $report [format "%-40s %-16s %-3s %8.3f %8.3f" $name $zone_bank_master $orientation $x $macro_y]
  set x [expr {$x + $zone_width + ($index % 2 == 0 ? $zone_channel : 0.0)}]
  incr index
}
set zone_group_ux $x
set x [expr {$core_ux - 2 * $gain_width - $gain_channel}]
set gain_group_lx $x
set index 0
foreach name $gain_banks {
  set orientation [expr {$index % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $x $macro_y] -orientation $orientation -exact
  puts $report [format "%-40s %-16s %-3s %8.3f %8.3f" $name $gain_bank_master $orientation $x $macro_y]
  set x [expr {$x + $gain_width + $gain_channel}]
  incr index
}
puts $report [format "zone channels %.2f um, gain channel %.2f um, open stretch between groups %.2f um" \
  $zone_channel $gain_channel [expr {$gain_group_lx - $zone_group_ux}]]
close $report

# Rows are cut across the whole channel, which is too narrow for a tap.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# The halos go into the database after the rows are cut, since the row cutter
# takes a macro's own halo in place of its options and drops the vertical part.
# Global placement sees neither rows nor halos, so each halo is also blocked.
foreach name [concat $zone_banks $gain_banks] {
  set inst [$block findInst $name]
  set side [expr {round($macro_halo_x * $dbu)}]
  set below [expr {round($macro_halo_y * $dbu)}]
  odb::dbBox_create $inst $side $below $side 0
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max($core_lx, double([$box xMin]) / $dbu - $macro_halo_x)}] \
    [expr {double([$box yMin]) / $dbu - $macro_halo_y}] \
    [expr {min($core_ux, double([$box xMax]) / $dbu + $macro_halo_x)}] \
    [expr {double([$box yMax]) / $dbu}]]
}

# video pins west and east at equal heights, the rest south
set video_inputs {}
set video_outputs {}
for {set i 0} {$i < 120} {incr i} {
  lappend video_inputs "vi_data\[$i\]"
  lappend video_outputs "vo_data\[$i\]"
}
foreach marker {valid sof eol eof} {
  lappend video_inputs vi_$marker
  lappend video_outputs vo_$marker
}
set band_ly [expr {$core_ly + $pin_band_margin}]
set band_uy [expr {$macro_y - $macro_halo_y - $pin_band_margin}]
set pin_step [expr {($band_uy - $band_ly) / ([llength $video_inputs] - 1)}]
for {set i 0} {$i < [llength $video_inputs]} {incr i} {
  set track [expr {round(($band_ly + $i * $pin_step - $pin_track_offset) / $pin_track_pitch)}]
  set y [expr {$pin_track_offset + $track * $pin_track_pitch}]
  place_pin -pin_name [lindex $video_inputs $i] -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name [lindex $video_outputs $i] -layer $pin_layer_horizontal -location [list $die_ux $y] -force_to_die_boundary
}

set center_x [expr {$die_ux / 2}]
set_io_pin_constraint -pin_names $center_pins \
  -region bottom:[expr {$center_x - $center_pin_span / 2}]-[expr {$center_x + $center_pin_span / 2}]
set south_pins {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {![string match vi_* $name] && ![string match vo_* $name] && [lsearch $center_pins $name] < 0} {
    lappend south_pins $name
  }
}

# htrans[0] is never read, so no wire places it; it stands with the other bus pins.
set south_pins [lsearch -all -inline -not -exact $south_pins {htrans[0]}]
set_io_pin_constraint -pin_names $south_pins -region bottom:*
set_io_pin_constraint -pin_names {htrans[0]} \
  -region bottom:[expr {$center_x + $center_pin_span / 2}]-[expr {$center_x + 2 * $center_pin_span}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -exclude top:* -exclude left:* -exclude right:* -min_distance 2 -min_distance_in_tracks

report_design_area
write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
