set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
set inverted 0

# plain flops to scan flops, SE and SI left open
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN?x([1234])_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    continue
  }
  set has_q [string match DFFHQx* $master_name]
  set scan_master [$db findMaster SDFHx${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    error "no scan flop SDFHx${drive}_$suffix for [$inst getName]"
  }

  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm [expr {$has_q ? "Q" : "QN"}]] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm CLK] connect $clock_net
  [$scan_flop findITerm D] connect $data_net
  if {$output_net ne "NULL" && $has_q} {
    # the scan flop has QN only: an inverter restores Q
    set inverted_net [odb::dbNet_create $block ${name}_qn]
    [$scan_flop findITerm QN] connect $inverted_net
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_$suffix] ${name}_q_inverter]
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect $output_net
    incr inverted
  } elseif {$output_net ne "NULL"} {
    [$scan_flop findITerm QN] connect $output_net
  }
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops, $inverted with an inverter on Q"
