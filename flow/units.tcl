set unit_names {u_ahb u_regs u_estimator u_zone_acc u_alloc u_rate u_upsample u_gain}

# Synthesis flattens the block, so only registers, clock gates, ties and macros keep the
# name of their unit. The rest of the logic is named by number and takes its unit from
# the cells it drives, in instance_groups.
proc instance_group {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master getType] ne "CORE"} {
    return physical
  }
  set name [$inst getName]
  if {[string match spare_* $name]} {
    return spare
  }
  if {[string match ICG* [$master getName]] || [regexp {^(clkbuf_|core_clk_|clockgate)|_macro_clock$} $name]} {
    return clock
  }
  if {[regexp {^scan_out_(gate|buffer)_[0-9]+$} $name]} {
    return scan
  }
  if {[regexp {^(u_[a-z_]+)\.} $name -> prefix] && $prefix in $::unit_names} {
    return $prefix
  }
  if {[regexp {^_[0-9]+_$} $name]} {
    return logic
  }
  if {[regexp {^(in_|accepting\$|u_core_reset|u_fabric_reset)} $name]} {
    return top
  }
  if {[regexp {^(hold|rebuffer|load_slew|remap|input|output|split|repeater|fanout|max_cap|max_length|wire)[0-9]+$} $name]
      || [$inst getSourceType] eq "TIMING"} {
    return repair
  }
  return other
}

proc driven_by_port_tree {block port_names} {
  set tree {}
  set nets {}
  foreach port $port_names {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || [dict exists $tree [$inst getId]]} {
        continue
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
          && [instance_group $inst] in {repair logic}} {
        dict set tree [$inst getId] 1
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $tree
}

# Returns a dict from instance id to {group unit}. A numbered cell takes the unit that most of
# its loads belong to, resolved from the registers backwards, and a cell that drives only ports
# takes the unit of most of its drivers. Repair buffers pass units through the same way, so
# the logic behind them is not cut off, but keep their own group.
proc instance_groups {block} {
  set groups {}
  set labels {}
  set open {}
  foreach inst [$block getInsts] {
    set id [$inst getId]
    set group [instance_group $inst]
    set label {}
    if {$group in $::unit_names || $group eq "top"} {
      set label $group
    } elseif {$group eq "macro" && [regexp {^(u_[a-z_]+)\.} [$inst getName] -> prefix]} {
      set label $prefix
    } elseif {$group in {logic repair other}} {
      dict set open $id 1
    }
    dict set groups $id $group
    dict set labels $id $label
  }

  # scan enable and mode trees
  dict for {id _} [driven_by_port_tree $block {scan_en scan_mode}] {
    dict set groups $id scan
    dict unset open $id
  }

  # loads and drivers of the open cells
  set loads {}
  set drivers {}
  set waiting {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set sources {}
    set sinks {}
    foreach iterm [$net getITerms] {
      set id [[$iterm getInst] getId]
      switch [$iterm getIoType] {
        OUTPUT { lappend sources $id }
        INPUT { lappend sinks $id }
      }
    }
    foreach source $sources {
      if {[dict exists $open $source]} {
        dict lappend loads $source {*}$sinks
        foreach sink $sinks {
          if {[dict exists $open $sink]} {
            dict incr waiting $source
          }
        }
      }
    }
    foreach sink $sinks {
      if {[dict exists $open $sink]} {
        dict lappend drivers $sink {*}$sources
      }
    }
  }

  # backwards from the registers
  set queue {}
  dict for {id _} $open {
    if {![dict exists $waiting $id]} {
      lappend queue $id
    }
  }
  set orphans {}
  while {[llength $queue]} {
    set next {}
    foreach id $queue {
      set label [majority_label $labels [expr {[dict exists $loads $id] ? [dict get $loads $id] : {}}]]
      dict set labels $id $label
      dict unset open $id
      if {$label eq ""} {
        lappend orphans $id
      }
      if {[dict exists $drivers $id]} {
        foreach driver [dict get $drivers $id] {
          if {[dict exists $open $driver]} {
            dict incr waiting $driver -1
            if {[dict get $waiting $driver] == 0} {
              lappend next $driver
            }
          }
        }
      }
    }
    set queue $next
  }

  # cells on a loop, and cells that drive only ports, from their drivers
  set orphans [concat $orphans [dict keys $open]]
  for {set round 0} {$round < 20 && [llength $orphans]} {incr round} {
    set left {}
    foreach id $orphans {
      set label [majority_label $labels [expr {[dict exists $drivers $id] ? [dict get $drivers $id] : {}}]]
      if {$label eq ""} {
        lappend left $id
      } else {
        dict set labels $id $label
      }
    }
    if {[llength $left] == [llength $orphans]} {
      break
    }
    set orphans $left
  }

  set result {}
  dict for {id group} $groups {
    dict set result $id [list $group [dict get $labels $id]]
  }
  return $result
}

proc majority_label {labels ids} {
  set votes {}
  foreach id $ids {
    set label [dict get $labels $id]
    if {$label ne ""} {
      dict incr votes $label
    }
  }
  set best ""
  set best_count 0
  foreach label [concat $::unit_names top] {
    if {[dict exists $votes $label] && [dict get $votes $label] > $best_count} {
      set best $label
      set best_count [dict get $votes $label]
    }
  }
  return $best
}

# one of OpenROAD's eight highlight groups for each unit, and the colours the legend shows for them
set unit_highlights {u_gain 0 u_regs 1 u_estimator 2 u_upsample 3 u_alloc 4 u_ahb 5 u_zone_acc 6 u_rate 7}
set highlight_colors {0 #00ff00 1 #ffff00 2 #00ffff 3 #ff00ff 4 #ff0000 5 #008000 6 #800080 7 #0000ff}

# label, pattern, and whether the small picture names it
set pin_groups {
  {vi_*}          {^vi_}                                                    1
  {vo_*}          {^vo_}                                                    1
  {AHB-Lite}      {^h(addr|wdata|rdata|write|size|trans|ready|readyout|sel|resp)\[?} 1
  {core_clk}      {^core_clk$}                                              1
  {hclk, resets}  {^(hclk|core_rst_n|hresetn)$}                             1
  {scan_in}       {^scan_in\[}                                              1
  {scan_out}      {^scan_out\[}                                             1
  {scan_en}       {^scan_en$}                                               1
  {scan_mode}     {^scan_mode$}                                             0
}

proc highlight_units {block groups} {
  set centroids {}
  foreach inst [$block getInsts] {
    lassign [dict get $groups [$inst getId]] group unit
    if {$unit ni $::unit_names || $group ni [concat $::unit_names logic]} {
      continue
    }
    gui::highlight_inst [$inst getName] [dict get $::unit_highlights $unit]
    set box [$inst getBBox]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    dict update centroids $unit sums {
      lassign [expr {[info exists sums] ? $sums : {0 0 0}}] sum_x sum_y sum_area
      set sums [list [expr {$sum_x + $area * ([$box xMin] + [$box xMax]) / 2}] \
                     [expr {$sum_y + $area * ([$box yMin] + [$box yMax]) / 2}] \
                     [expr {$sum_area + $area}]]
    }
  }
  set micron [$block getDbUnitsPerMicron]
  dict map {unit sums} $centroids {
    lassign $sums sum_x sum_y sum_area
    list [expr {$sum_x / $sum_area / $micron}] [expr {$sum_y / $sum_area / $micron}]
  }
}

# white text on a black outline, so that it reads over any fill
proc outlined_label {x y text anchor size} {
  set step [expr {0.1 * $size / $::label_scale}]
  foreach {dx dy} {-1 0 1 0 0 -1 0 1} {
    gui::add_label [expr {$x + $dx * $step}] [expr {$y + $dy * $step}] $text $anchor black $size
  }
  gui::add_label $x $y $text $anchor white $size
}

# Pins of one group that lie within 20 um of each other share a label. A lone pin away from the
# rest of its group is named on its own, and left out of the small picture.
proc pin_runs {block detailed} {
  set micron [$block getDbUnitsPerMicron]
  set runs {}
  foreach {label pattern compact} $::pin_groups {
    if {!$detailed && !$compact} {
      continue
    }
    set pins {}
    foreach bterm [$block getBTerms] {
      if {[regexp $pattern [$bterm getName]]} {
        foreach pin [$bterm getBPins] {
          set box [$pin getBBox]
          lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
                             [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}] [$bterm getName]]
        }
      }
    }
    set axis [expr {[regexp {^v[io]_} $label] ? 1 : 0}]
    set group_runs {}
    foreach pin [lsort -real -index $axis $pins] {
      set position [lindex $pin $axis]
      if {[llength $group_runs] && $position - [lindex $group_runs end 1] < 20} {
        lset group_runs end 1 $position
        lset group_runs end 3 [expr {[lindex $group_runs end 3] + 1}]
      } else {
        lappend group_runs [list $position $position [lindex $pin [expr {1 - $axis}]] 1 [lindex $pin 2]]
      }
    }
    foreach run $group_runs {
      lassign $run first last across count name
      if {$count == 1 && [llength $pins] > 1} {
        if {!$detailed} {
          continue
        }
        set text $name
      } else {
        set text $label
      }
      lappend runs [list $axis $first $last $across $text]
    }
  }
  return $runs
}

# Text sizes are in pixels whatever the width, so positions are set through label_scale,
# the pixels per micron, and the margin beside the die is a fixed number of pixels.
proc annotate {block centroids width caption} {
  gui::clear_labels
  set micron [$block getDbUnitsPerMicron]
  set die_x [expr {[[$block getDieArea] dx] / double($micron)}]
  set detailed [expr {$width >= 1500}]
  set margin [expr {$detailed ? 70 : 40}]
  set ::label_scale [expr {($width - 2.0 * $margin) / $die_x}]
  set ::picture_margin [expr {$margin / $::label_scale}]
  set size [expr {$detailed ? 18 : 10}]
  set small [expr {$detailed ? 13 : 8}]
  set line [expr {1.5 * $size / $::label_scale}]

  # units at their centroids
  dict for {unit centroid} $centroids {
    outlined_label {*}$centroid $unit center $size
  }

  # macros
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    regexp {_bank\\?\[([0-9]+)} [$inst getName] -> bank
    set kind [expr {[string match u_zone_acc* [$inst getName]] ? "zone" : "gain"}]
    set text [expr {$detailed ? "$kind $bank" : "[string index [string toupper $kind] 0]$bank"}]
    gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
      [expr {[$box yMax] / double($micron) - 2 * $line}] $text center #e0e0e0 $small
  }

  # spare clusters, a square at each
  set clusters {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_[a-z_]+_[0-9]+)_} [$inst getName] -> cluster]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend clusters $cluster [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  }
  dict for {cluster points} $clusters {
    set xs [lmap {x y} $points { set x }]
    set ys [lmap {x y} $points { set y }]
    gui::add_label [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}] "\u25a1" center white $small
  }

  # pins, west and east beside the edge, south staggered over three rows
  set south {}
  foreach run [pin_runs $block $detailed] {
    lassign $run axis first last across text
    if {$axis == 1} {
      set x [expr {$across < 1.0 ? -0.5 * $::picture_margin : $die_x + 0.5 * $::picture_margin}]
      gui::add_label $x [expr {$last + 0.5 * $line}] $text "bottom center" white $size
    } else {
      lappend south [list [expr {($first + $last) / 2}] $text]
    }
  }
  set row 0
  foreach run [lsort -real -index 0 $south] {
    lassign $run x text
    gui::add_label $x [expr {-1.5 - $row * $line}] $text "top center" white $small
    set row [expr {($row + 1) % 3}]
  }

  # legend, in one row on the large picture and two on the small one
  set columns [expr {$detailed ? 8 : 4}]
  set step [expr {$die_x / $columns}]
  set top [expr {-2.0 - 3.5 * $line}]
  set index 0
  foreach unit $::unit_names {
    set x [expr {($index % $columns) * $step}]
    set y [expr {$top - ($index / $columns) * $line}]
    set color [dict get $::highlight_colors [dict get $::unit_highlights $unit]]
    gui::add_label $x $y "\u25a0" "top left" $color $size
    gui::add_label [expr {$x + 1.2 * $size / $::label_scale}] $y $unit "top left" white $size
    incr index
  }
  set y [expr {$top - (8 / $columns) * $line}]
  set banks [expr {$detailed ? "zone 0-7 and gain 0-1 are the SRAM banks" : "Z0-Z7 zone banks, G0-G1 gain banks"}]
  gui::add_label 0 $y "$banks. \u25a1 marks a spare cluster. Grey outlines mark clock tree, repair, scan and port register cells." \
    "top left" #c0c0c0 $small
  if {$detailed} {
    gui::add_label $die_x $y $caption "top right" #c0c0c0 $small
    return [expr {$y - 1.5 * $line}]
  }
  gui::add_label 0 [expr {$y - $line}] $caption "top left" #c0c0c0 $small
  return [expr {$y - 2.2 * $line}]
}

proc save_floorplan {block groups path width caption} {
  set micron [$block getDbUnitsPerMicron]
  set die_x [expr {[[$block getDieArea] dx] / double($micron)}]
  set die_y [expr {[[$block getDieArea] dy] / double($micron)}]
  gui::clear_highlights -1
  set centroids [highlight_units $block $groups]
  set bottom [annotate $block $centroids $width $caption]
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Labels" visible true
  save_image -area [list -$::picture_margin $bottom [expr {$die_x + $::picture_margin}] [expr {$die_y + 1.0}]] \
    -width $width $path
}
