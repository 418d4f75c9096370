set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      return [list port [$term getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {[lindex $driver 0] eq "port"} {
      return [lindex $driver 1]
    }
    if {$driver eq ""} {
      break
    }
    set inst [[lindex $driver 1] getInst]
    set next "NULL"
    foreach input {CLK A} {
      set input_term [$inst findITerm $input]
      if {$input_term ne "NULL"} {
        set next [$input_term getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# scan flops by clock domain
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  set location [$inst getLocation]
  set entry [list $inst [lindex $location 0] [lindex $location 1]]
  if {$root eq $fabric_clock} {
    lappend fabric_flops $entry
  } elseif {$root eq $core_clock} {
    lappend core_flops $entry
  } else {
    error "scan flop [$inst getName] is clocked from '$root'"
  }
}

proc snake_order {flops column_width} {
  set keyed {}
  foreach flop $flops {
    set column [expr {int([lindex $flop 1] / $column_width)}]
    set y [lindex $flop 2]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# The core flops are cut into slices west to east of equal count, each walked
# as a snake and given to the chain whose ports lie nearest; the fabric clock's
# flops form the last chain.
proc port_x {block name} {
  set box [[$block findBTerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set core_chain_count [expr {$scan_chain_count - 1}]
set chains_by_x {}
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
  set x [expr {([port_x $block "scan_in\[$chain\]"] + [port_x $block "scan_out\[$chain\]"]) / 2}]
  lappend chains_by_x [list $chain $x]
}
set chains_by_x [lsort -integer -index 1 $chains_by_x]

set column_width [expr {round($scan_column_width * $dbu)}]
set core_by_x [lsort -integer -index 1 $core_flops]
set chains [lrepeat $scan_chain_count {}]
set start 0
for {set slice 0} {$slice < $core_chain_count} {incr slice} {
  set end [expr {(($slice + 1) * [llength $core_by_x]) / $core_chain_count}]
  set chain [lindex $chains_by_x $slice 0]
  lset chains $chain [snake_order [lrange $core_by_x $start [expr {$end - 1}]] $column_width]
  set start $end
}
lset chains $core_chain_count [snake_order $fabric_flops $column_width]

# A chain may not end on the first stage of a synchronizer, whose output the
# crossing checks read as a port path; such a flop trades places with the one
# before it.
proc is_first_stage {inst pattern} {
  return [regexp -- $pattern [$inst getName]]
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set last [expr {[llength $flops] - 1}]
  for {set k [expr {$last - 1}]} {$k >= 0 && [is_first_stage [lindex $flops $last 0] $synchronizer_first_stage]} {incr k -1} {
    set moved [lindex $flops $last]
    lset flops $last [lindex $flops $k]
    lset flops $k $moved
  }
  lset chains $chain $flops
}

# remove what drove a scan output before, back to its tie cell
proc drop_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver_inst "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_inst [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver_inst eq "NULL"} {
      return
    }
    set input_net "NULL"
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver_inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}

proc port_net {block name} {
  set term [$block findBTerm $name]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

proc output_net {block inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $qn connect $net
  }
  return $net
}

set enable_net [port_net $block scan_en]
set mode_net [port_net $block scan_mode]
set scan_out_gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set scan_out_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
file mkdir $report_dir
set report [open $report_dir/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SE] connect $enable_net
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }

  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_term getNet]
  if {$old_net ne "NULL"} {
    $out_term disconnect
    drop_dangling $old_net
  }
  # The chain end reaches its port through an AND with scan_mode, so that the scan outputs stay at 0
  # in functional mode, as the RTL ties them.
  set gate [odb::dbInst_create $block $scan_out_gate_master "scan_out_gate_$chain"]
  set last_box [[lindex $flops end 0] getBBox]
  $gate setLocation [$last_box xMin] [$last_box yMin]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $mode_net
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $gated_net

  # port buffer, since the gate is logic
  set buffer [odb::dbInst_create $block $scan_out_buffer_master "scan_out_buffer_$chain"]
  $buffer setLocation [$last_box xMin] [$last_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $gated_net
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  [$buffer findITerm Y] connect $port_net
  $out_term connect $port_net

  set domain [expr {$chain == $scan_chain_count - 1 ? $fabric_clock : "core"}]
  puts $report [format "chain %2d  %-8s %5d flops  first %s  last %s" $chain $domain [llength $flops] \
    [[lindex $flops 0 0] getName] [[lindex $flops end 0] getName]]
}
close $report
puts "scan: [llength $core_flops] core flops in [expr {$scan_chain_count - 1}] chains, [llength $fabric_flops] $fabric_clock flops in chain [expr {$scan_chain_count - 1}]"
