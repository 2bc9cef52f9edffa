set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  utl::error FLW 920 "the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]

# scan flops
# ASAP7 has no working scan_replace, so each DFFHQN or DFFLQN becomes the SDFH or SDFL of its
# size and Vt. SI takes the D net until the chains are stitched, so the cell behaves the same
# whatever scan_en does.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9])_ASAP7_75t_([A-Z]+)$} $master -> edge size vt]} continue

  set name [$inst getName]
  set scan_master [$db findMaster SDF${edge}${size}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 921 "no scan flop for $master"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  set origin [$inst getOrigin]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm D] connect $data_net
  [$scan_inst findITerm SI] connect $data_net
  [$scan_inst findITerm SE] connect $scan_enable
  if {$output_net ne "NULL"} {
    [$scan_inst findITerm QN] connect $output_net
  }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setOrigin {*}$origin
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

# clock gates
# Yosys ties the test enable of its ICGs low, and every ICG opens in shift.
set gates 0
set tie_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} continue
  if {$net ne "NULL"} {
    lappend tie_nets $net
    $test_enable disconnect
  }
  $test_enable connect $scan_enable
  incr gates
}

# ties left without a load
foreach net [lsort -unique $tie_nets] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && ![llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

set report [open $::env(REPORTS_DIR)/scan_swap.txt w]
puts $report "scan flops swapped: $swapped"
puts $report "clock gates joined to scan_en: $gates"
close $report
utl::info FLW 922 "$swapped scan flops swapped in, $gates clock gates joined to scan_en"
