lassign $argv lib_dir gamma_entries sdc_file result_dir report_dir hints_dir
set rtl_files [lrange $argv 6 end]

# libraries
# The first file sets the time unit, so the RVT sequential cells, in ps, lead and the
# macros, in ns and pF, come last.
set libraries [list $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {LVT RVT SLVT} {
    set file [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {$file ni $libraries} {
      lappend libraries $file
    }
  }
}
lappend libraries $lib_dir/fakeram7_256x32.lib $lib_dir/fakeram_256x64.lib
lappend libraries {*}$::env(SYNTH_EXTRA_LIBS)
read_liberty {*}$libraries

# cells
# DFFHQx4 has no scan twin, and scan flops come in with scan insertion. Flops stay RVT, as
# synthesis would otherwise take the fastest threshold for them too.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL}

set_thread_count 8

# design
set define_options {}
foreach define $::env(SYNTH_DEFINES) {
  lappend define_options -define $define
}
read_rtl -top lpl {*}$define_options -parameter GAMMA_ENTRIES=$gamma_entries {*}$rtl_files

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# Registers behind an instantiated clock gate get no second, inferred gate below it, which
# would put them a gate's delay and a tree's depth behind the rest of the clock tree.
set_clock_gating -cells ICGx1_ASAP7_75t_R -not_behind_gates

read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the mean clock arrival at the registers, while synthesis would count
# them from the clock's source and charge the tree to every port path. A latency of 0 aligns the two.
set_clock_latency 0 [all_clocks]

# build
# Layout loses time to wires and repair, so register paths keep a further 5% here.
set_layout_estimate -figures {derate 0.05}
synthesize -effort high -stages $hints_dir
write_hints $hints_dir

# reports
report_results > $report_dir/synth_results.txt
report_design_area > $report_dir/synth_area.txt
report_cell_usage > $report_dir/synth_cells.txt
report_checks -path_count 20 -format end > $report_dir/synth_endpoints.txt
report_checks -path_count 5 > $report_dir/synth_paths.txt
report_estimate -path_count 4 > $report_dir/synth_estimate.txt

# netlist
write_netlist $result_dir/1_synth.v.tmp

# test enable of inferred clock gates
# Synthesis ties the test enable of the clock gates that it infers low. Each is moved to
# scan_en, as on the instantiated gates, and a tie cell left without loads is removed.
set channel [open $result_dir/1_synth.v.tmp r]
set netlist [read $channel]
close $channel

set tied_low {}
foreach {match net} [regexp -all -inline {TIELOx1_ASAP7_75t_[A-Z]+\s+\S+\s+\(\s*\.L\((\S+?)\)\s*\);} $netlist] {
  lappend tied_low $net
}

set lines {}
set gate 0
set moved 0
foreach line [split $netlist \n] {
  if {[regexp {^\s*ICG\w+\s} $line]} {
    set gate 1
  }
  if {$gate && [regexp {^(\s*\.SE\()(\S+?)(\).*)$} $line -> head net tail] && $net in $tied_low} {
    set line "${head}scan_en$tail"
    incr moved
  }
  if {[string match *\;* $line]} {
    set gate 0
  }
  lappend lines $line
}
set netlist [join $lines \n]

foreach net $tied_low {
  set quoted [regsub -all {[][{}()*+?.\\^$|]} $net {\\&}]
  if {[regexp -all "(^|\[^\\w\$\])${quoted}(?!\[\\w\$\])" $netlist] == 2} {
    regsub "\\n\\s*TIELOx1_ASAP7_75t_\[A-Z\]+\\s+\\S+\\s+\\(\\s*\\.L\\($quoted\\)\\s*\\);" $netlist {} netlist
    regsub "\\n\\s*wire $quoted;" $netlist {} netlist
  }
}
puts "clock gates moved to scan_en: $moved"

set channel [open $result_dir/1_synth.v w]
puts -nonewline $channel $netlist
close $channel
file delete $result_dir/1_synth.v.tmp
