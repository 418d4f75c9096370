source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow units.tcl]

set def_file [expr {[info exists ::env(UNIT_DEF)] ? $::env(UNIT_DEF) : "$build_dir/3_place.def"}]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $def_file
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# the stretch between the zone banks and the gain banks, and the foot of the macro row
set zone_row_east 0
set gain_row_west inf
set macro_row_south inf
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [[$inst getMaster] getName]
  if {$master eq $zone_bank_master} {
    set zone_row_east [expr {max($zone_row_east, [$box xMax] / double($micron))}]
  } elseif {$master eq $gain_bank_master} {
    set gain_row_west [expr {min($gain_row_west, [$box xMin] / double($micron))}]
  } else {
    continue
  }
  set macro_row_south [expr {min($macro_row_south, [$box yMin] / double($micron))}]
}

proc percentile {sorted fraction} {
  lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]
}

# one row per group of cells: count, area, area-weighted centroid, the span of the middle
# 80% of cell centres, the full bounding box, and the percentage of the area west of the
# stretch, in it, east of it, and below the macro row
proc extent_row {label cells} {
  set count [llength $cells]
  if {$count == 0} {
    return [format "%-34s %6d" $label 0]
  }
  set area 0.0
  set sum_x 0.0
  set sum_y 0.0
  set xs {}
  set ys {}
  set shares {west 0.0 stretch 0.0 east 0.0 below 0.0}
  foreach cell $cells {
    lassign $cell x y cell_area
    set area [expr {$area + $cell_area}]
    set sum_x [expr {$sum_x + $x * $cell_area}]
    set sum_y [expr {$sum_y + $y * $cell_area}]
    lappend xs $x
    lappend ys $y
    set side [expr {$x < $::zone_row_east ? "west" : ($x <= $::gain_row_west ? "stretch" : "east")}]
    dict set shares $side [expr {[dict get $shares $side] + $cell_area}]
    if {$y < $::macro_row_south} {
      dict set shares below [expr {[dict get $shares below] + $cell_area}]
    }
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set percent [lmap side {west stretch east below} { expr {round(100.0 * [dict get $shares $side] / $area)} }]
  format "%-34s %6d %8.1f %7.1f %6.1f %7.1f-%-7.1f %6.1f-%-6.1f %7.1f-%-7.1f %6.1f-%-6.1f %4d %4d %4d %4d" \
    $label $count $area [expr {$sum_x / $area}] [expr {$sum_y / $area}] \
    [percentile $xs 0.1] [percentile $xs 0.9] [percentile $ys 0.1] [percentile $ys 0.9] \
    [lindex $xs 0] [lindex $xs end] [lindex $ys 0] [lindex $ys end] {*}$percent
}

set groups [instance_groups $block]
set rows {}
foreach inst [$block getInsts] {
  lassign [dict get $groups [$inst getId]] group unit
  if {$group eq "physical"} {
    continue
  }
  set box [$inst getBBox]
  set cell [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}] \
                 [expr {[$box getDX] * [$box getDY] / double($micron * $micron)}]]
  set name [$inst getName]
  if {$group eq "macro"} {
    dict lappend rows "macros $unit" $cell
    continue
  }
  if {$group in $unit_names} {
    dict lappend rows "$unit named" $cell
  }
  if {$unit ne "" && $group in [concat $unit_names top logic]} {
    dict lappend rows "$unit with logic" $cell
  }
  if {$group in {logic repair other} && $unit eq ""} {
    dict lappend rows "$group without unit" $cell
  }
  if {$group ni $unit_names && $group ne "logic"} {
    dict lappend rows "group $group" $cell
  }
  foreach {pattern part} {
    {^u_estimator\.g_lane}          "u_estimator lanes"
    {^u_estimator\.g_table}         "u_estimator gamma tables"
    {^u_gain\.vo_}                  "u_gain output register"
    {^in_(data|valid|sof|eol|eof)}  "input port register"
  } {
    if {[regexp $pattern $name]} {
      dict lappend rows $part $cell
    }
  }
}

set report [list "cells of $def_file, in um from the die origin (die [expr {[[$block getDieArea] dx] / double($micron)}] x [expr {[[$block getDieArea] dy] / double($micron)}])" \
  [format "stretch between the bank groups: x %.2f to %.2f, macro row from y %.2f" $zone_row_east $gain_row_west $macro_row_south] \
  [format "%-34s %6s %8s %7s %6s %-15s %-13s %-15s %-13s %4s %4s %4s %4s" group cells area x y "x 10-90%" "y 10-90%" "x min-max" "y min-max" "W%" "S%" "E%" "low%"]]
set order {}
foreach unit $unit_names {
  lappend order "$unit named" "$unit with logic"
}
lappend order "top with logic"
lappend order "u_estimator lanes" "u_estimator gamma tables" "u_gain output register" "input port register" \
  "macros u_zone_acc" "macros u_rate"
foreach group {top clock repair scan other} {
  lappend order "group $group"
}
lappend order "logic without unit" "repair without unit" "other without unit"
foreach label $order {
  lappend report [extent_row $label [expr {[dict exists $rows $label] ? [dict get $rows $label] : {}}]]
}
file mkdir $report_dir
set channel [open $report_dir/[file rootname [file tail $def_file]]_units.rpt w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]
