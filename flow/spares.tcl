source [file join [file dirname [info script]] units.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# unit of every globally placed cell
set groups [instance_groups $block]
set unit_insts {}
foreach inst [$block getInsts] {
  lassign [dict get $groups [$inst getId]] group unit
  if {$group eq "macro" || $unit ni $unit_names} continue
  dict lappend unit_insts $unit $inst
}

proc centres {insts} {
  set positions {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend positions [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  }
  return $positions
}

# grid points, centred on the core
set columns [expr {int(($core_ux - $core_lx) / $spare_pitch)}]
set rows [expr {int(($core_uy - $core_ly) / $spare_pitch)}]
set grid_x [expr {$core_lx + ($core_ux - $core_lx - ($columns - 1) * $spare_pitch) / 2}]
set grid_y [expr {$core_ly + ($core_uy - $core_ly - ($rows - 1) * $spare_pitch) / 2 + $spare_grid_shift_y}]

# cells by unit in each point's window, the pitch square around it
set votes {}
dict for {unit insts} $unit_insts {
  foreach {x y} [centres $insts] {
    set i [expr {min(max(round(($x - $grid_x) / $spare_pitch), 0), $columns - 1)}]
    set j [expr {min(max(round(($y - $grid_y) / $spare_pitch), 0), $rows - 1)}]
    dict update votes "$i $j" tally {
      dict incr tally $unit
    }
  }
}

# keep-outs: the macros with their halos, up to the core top
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {double([$box xMin]) / $dbu - $macro_halo_x}] [expr {double([$box yMin]) / $dbu - $macro_halo_y}] \
    [expr {double([$box xMax]) / $dbu + $macro_halo_x}] $core_uy]
}

# cluster layout, two rows from the point's south-west corner
set spare_rows {
  {sdf_0 nand2_0 nor2_0 inv_0 aoi22_0 oai21_0 tielo}
  {sdf_1 nand2_1 nor2_1 inv_1 aoi22_1 xor2_0 buf_0}
}
set masters {}
foreach {type master count} $spare_mix {
  dict set masters $type $master
}
dict set masters tielo $spare_tie_cell
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
proc slot_width {slot} {
  set type [lindex [split $slot _] 0]
  set master [[ord::get_db] findMaster [dict get $::masters $type]]
  expr {double([$master getWidth]) / $::dbu}
}
set cluster_width 0.0
foreach row $spare_rows {
  set cluster_width [expr {max($cluster_width, [tcl::mathop::+ {*}[lmap slot $row { slot_width $slot }]])}]
}
set cluster_height [expr {[llength $spare_rows] * $row_height}]

# points: every point over a control unit, every second over a datapath unit
set points {}
for {set j 0} {$j < $rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    if {![dict exists $votes "$i $j"]} continue
    set tally [dict get $votes "$i $j"]
    if {[tcl::mathop::+ {*}[dict values $tally]] < $spare_min_cells} continue
    set owner ""
    set most 0
    foreach unit $unit_names {
      if {[dict exists $tally $unit] && [dict get $tally $unit] > $most} {
        set owner $unit
        set most [dict get $tally $unit]
      }
    }
    if {$owner in $spare_datapath_units && ($i + $j + $spare_checker_phase) % 2} continue
    set x [expr {$grid_x + $i * $spare_pitch - $cluster_width / 2}]
    set y [expr {$grid_y + $j * $spare_pitch - $cluster_height / 2}]
    set blocked 0
    foreach box $keepouts {
      lassign $box lx ly ux uy
      if {$x < $ux && $x + $cluster_width > $lx && $y < $uy && $y + $cluster_height > $ly} {
        set blocked 1
      }
    }
    if {!$blocked} {
      lappend points [list $owner $x $y]
    }
  }
}

# clusters
set clock_net [get_full_name [get_nets -of_objects [get_ports $core_clock]]]
set clusters {}
set spare_cells {}
set kept_cells {}
foreach point $points {
  lassign $point unit x y
  set short [string range $unit 2 end]
  set number [expr {[dict exists $clusters $unit] ? [llength [dict get $clusters $unit]] : 0}]
  set prefix [format "spare_%s_%02d" $short $number]
  dict lappend clusters $unit $prefix

  make_net ${prefix}_tie
  set row_y $y
  foreach row $spare_rows {
    set row_x $x
    foreach slot $row {
      set type [lindex [split $slot _] 0]
      set name [expr {$type eq "tielo" ? "${prefix}_tielo" : "${prefix}_$slot"}]
      set master [dict get $masters $type]
      make_instance $name $master
      place_inst -name $name -location [list $row_x $row_y] -status PLACED
      lappend spare_cells $name
      if {$type eq "tielo"} {
        connect_pin ${prefix}_tie $name/L
      } elseif {$type eq "sdf"} {
        connect_pin ${prefix}_tie $name/D
        connect_pin $clock_net $name/CLK
      } else {
        foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
          connect_pin ${prefix}_tie [get_full_name $pin]
        }
      }
      if {$type ne "sdf"} {
        lappend kept_cells $name
      }
      set row_x [expr {$row_x + [slot_width $slot]}]
    }
    set row_y [expr {$row_y + $row_height}]
  }
}
set_dont_touch [get_cells $kept_cells]

# legal places, then fixed
detailed_placement
foreach name $spare_cells {
  [$block findInst $name] setPlacementStatus FIRM
}

# places of the spares by cluster and type
set spare_places {}
set area 0.0
foreach name $spare_cells {
  set inst [$block findInst $name]
  regexp {^(spare_[a-z_]+_[0-9]+)_([a-z0-9]+)} $name -> prefix type
  dict update spare_places $prefix places {
    dict lappend places $type {*}[centres [list $inst]]
  }
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set cluster_centres {}
set spread 0.0
dict for {prefix places} $spare_places {
  set xs {}
  set ys {}
  foreach {x y} [concat {*}[dict values $places]] {
    lappend xs $x
    lappend ys $y
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  dict set cluster_centres $prefix [list $cx $cy]
  foreach x $xs y $ys {
    set spread [expr {max($spread, abs($x - $cx) + abs($y - $cy))}]
  }
}

# Every cluster holds every type, so the nearest spare of a type lies in a cluster
# whose centre is at most twice the spread farther than the nearest centre.
proc nearest_spares {positions types} {
  set nearest {}
  foreach {x y} $positions {
    set distances {}
    set closest inf
    dict for {prefix centre} $::cluster_centres {
      lassign $centre cx cy
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      lappend distances $distance $prefix
      if {$distance < $closest} { set closest $distance }
    }
    set candidates {}
    foreach {distance prefix} $distances {
      if {$distance <= $closest + 2 * $::spread} { lappend candidates $prefix }
    }
    foreach type $types {
      set best inf
      foreach prefix $candidates {
        foreach {sx sy} [dict get $::spare_places $prefix $type] {
          set distance [expr {abs($x - $sx) + abs($y - $sy)}]
          if {$distance < $best} { set best $distance }
        }
      }
      dict lappend nearest $type $best
    }
  }
  return $nearest
}

# report
set report [open $report_dir/spares.rpt w]
puts $report [format "%d clusters, %d cells, %.1f um2, pitch %.2f um" \
  [dict size $cluster_centres] [llength $spare_cells] $area $spare_pitch]
puts $report ""
puts $report [format "%-18s %-12s %8s %8s" cluster unit x y]
dict for {unit prefixes} $clusters {
  foreach prefix $prefixes {
    puts $report [format "%-18s %-12s %8.2f %8.2f" $prefix $unit {*}[dict get $cluster_centres $prefix]]
  }
}

set types [dict keys $masters]
puts $report ""
puts $report "reach in um from the unit's placed cells to the nearest spare of each type, largest / 95th percentile"
puts $report [format "%-12s %-9s %6s %s" unit class cells [join [lmap type $types { format "%-11s" $type }] " "]]
foreach unit $unit_names {
  if {![dict exists $unit_insts $unit]} continue
  set positions [centres [dict get $unit_insts $unit]]
  set nearest [nearest_spares $positions $types]
  set class [expr {$unit in $spare_control_units ? "control" : "datapath"}]
  set figures {}
  foreach type $types {
    set sorted [lsort -real [dict get $nearest $type]]
    set p95 [lindex $sorted [expr {int(ceil(0.95 * [llength $sorted])) - 1}]]
    lappend figures [format "%5.1f/%-5.1f" [lindex $sorted end] $p95]
  }
  puts $report [format "%-12s %-9s %6d %s" $unit $class [expr {[llength $positions] / 2}] [join $figures " "]]
}
close $report
puts "spares: [dict size $cluster_centres] clusters, [llength $spare_cells] cells, [format %.1f $area] um2"
