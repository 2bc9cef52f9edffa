# A damaged copy of the placed partition, which check_floorplan must reject on every count.
set block [ord::get_db_block]

# a ring macro turned so that its pins face east
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    break
  }
}

# the pin channels opened to logic
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# a TX port moved to the north edge
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm {lnk_tx_data[0]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - 192}] [expr {$x + 24}] [$die yMax]

# a scan flop and a clock gate whose SE left scan_en
set scan_done 0
set gate_done 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {!$scan_done && [string match SDFH* $master]} {
    [$inst findITerm SE] disconnect
    set scan_done 1
  }
  if {!$gate_done && [string match ICG* $master]} {
    [$inst findITerm SE] disconnect
    set gate_done 1
  }
}

# a scan chain cut: one flop takes SI from its own D net, as before stitching
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set scan_input [$inst findITerm SI]
  set data [[$inst findITerm D] getNet]
  if {[$scan_input getNet] eq $data} continue
  $scan_input disconnect
  $scan_input connect $data
  break
}

# signals allowed onto M7
set ::env(MAX_ROUTING_LAYER) M7
