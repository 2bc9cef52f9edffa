source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/$::env(FLOW_STAGE).odb
source_env_var_if_exists FLOW_DAMAGE_TCL

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set level $::env(DESIGN_NAME)
set failures {}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
}

# floorplan and scan targets of each level
# pins: patterns, edge, layer, and the span along the edge as fractions of the die
set targets [dict create \
  wtb_chan [dict create \
    aspect 2.0 utilization {52.0 66.0} max_layer M6 supply_layer M6 \
    macros {fakeregfile_64x64 4 R0 6.0} \
    pins {
      {{lnk_tx_* lnk_txack_*} south M5 0.0 0.5}
      {{lnk_rx_* lnk_rxack_*} south M5 0.5 1.0}
      {{lclk_f lclk_h} south M5 0.45 0.55}
      {{lrst_n phy_rate_half rate_ack link_req} south M5 0.4 0.6}
      {{dsc_* ret_* set_window* fab_clk fab_rst} north M5 0.0 1.0}
      {{scan_clk scan_mode scan_en scan_in*} west M4 0.0 1.0}
      {{scan_out*} east M4 0.0 1.0}
    }] \
  wtb_top [dict create \
    aspect {} utilization {40.0 75.0} max_layer M7 supply_layer M9 \
    macros {fakeram_256x128 8 R0 6.0 fakeram_256x64 2 R0 6.0 wtb_chan 4 R0 0.0} \
    pins {
      {{s_axi_* fab_clk fab_rst_n} north M5 0.0 1.0}
      {{cfg_* scan_*} west M4 0.0 1.0}
      {{lnk* lclk_* lrst_n* phy_*} south M5 0.0 1.0}
    }]]
if {![dict exists $targets $level]} {
  utl::error FLW 950 "no floorplan targets for $level"
}
set target [dict get $targets $level]

# outline and utilization
set aspect [dict get $target aspect]
if {$aspect ne ""} {
  set measured [expr {double([$die dx]) / [$die dy]}]
  if {abs($measured - $aspect) > 0.02 * $aspect} {
    fail [format "outline is %.3f:1, the target is %.1f:1" $measured $aspect]
  }
}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
lassign [dict get $target utilization] low high
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.1f%% lies outside %.0f%% to %.0f%%" $utilization $low $high]
}

# macros: count, orientation, and a free pin channel on the west side
foreach {master_name count orient channel} [dict get $target macros] {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    fail "$count $master_name expected, [llength $found] found"
  }
  foreach inst $found {
    if {[$inst getOrient] ne $orient} {
      fail "[$inst getName] is placed [$inst getOrient], not $orient"
    }
    if {$channel <= 0} continue
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - round($channel * $dbu)}]
    if {$x1 < [$core xMin]} {
      fail "the west pin channel of [$inst getName] runs off the core"
    }
    set covered 0
    foreach blockage [$block getBlockages] {
      set keep [$blockage getBBox]
      if {[$keep xMin] <= $x1 && [$keep xMax] >= [$box xMin] && [$keep yMin] <= [$box yMin] &&
          [$keep yMax] >= [$box yMax]} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "[$inst getName] has no keep-out over its [format %.0f $channel] um west pin channel"
    }
    foreach other [$block getInsts] {
      if {$other eq $inst || ![[$other getMaster] isBlock]} continue
      set obox [$other getBBox]
      if {[$obox xMax] > $x1 && [$obox xMin] < [$box xMin] && [$obox yMax] > [$box yMin] &&
          [$obox yMin] < [$box yMax]} {
        fail "[$other getName] lies in the west pin channel of [$inst getName]"
      }
    }
  }
}

# pins on their edges and layers
set width [$die dx]
foreach group [dict get $target pins] {
  lassign $group patterns edge layer low high
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set box_layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        switch $edge {
          north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [expr {double($x - [$die xMin]) / $width}] }
          south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [expr {double($x - [$die xMin]) / $width}] }
          west { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [expr {double($y - [$die yMin]) / [$die dy]}] }
          east { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [expr {double($y - [$die yMin]) / [$die dy]}] }
        }
        if {!$on_edge} {
          fail "port $name is not on the $edge edge"
        } elseif {$along < $low || $along > $high} {
          fail [format "port %s lies at %.2f of the %s edge, outside %.2f to %.2f" $name $along $edge $low $high]
        }
        if {$box_layer ne $layer} {
          fail "port $name is on $box_layer, not $layer"
        }
      }
    }
  }
}

# partitions in a row on the south edge with channels of 12 um at most, and the SRAMs in one row
if {$level eq "wtb_top"} {
  set row {}
  set sram_rows {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master_name eq "wtb_chan"} {
      lappend row [list [$box xMin] [$box xMax] [$box yMin]]
    } elseif {[string match fakeram_* $master_name]} {
      lappend sram_rows [$box yMin]
    }
  }
  set row [lsort -integer -index 0 $row]
  set previous {}
  foreach partition $row {
    lassign $partition x_min x_max y_min
    if {[um [expr {$y_min - [$core yMin]}]] > 2.2} {
      fail [format "a partition stands %.2f um above the south edge of the core" [um [expr {$y_min - [$core yMin]}]]]
    }
    if {$previous ne "" && [um [expr {$x_min - $previous}]] > 12.0} {
      fail [format "a channel between partitions is %.2f um wide" [um [expr {$x_min - $previous}]]]
    }
    set previous $x_max
  }
  if {[llength [lsort -unique $sram_rows]] != 1} {
    fail "the SRAMs stand in [llength [lsort -unique $sram_rows]] rows, not one"
  }
}

# link ports under their own partition
if {$level eq "wtb_top"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "wtb_chan"} continue
    if {![regexp {u_chan(\d)} [$inst getName] -> channel]} continue
    set box [$inst getBBox]
    foreach bterm [$block getBTerms] {
      if {![string match lnk${channel}_* [$bterm getName]]} continue
      foreach bpin [$bterm getBPins] {
        set pin_box [$bpin getBBox]
        if {[$pin_box xMin] < [$box xMin] || [$pin_box xMax] > [$box xMax]} {
          fail "port [$bterm getName] is not under [$inst getName]"
        }
      }
    }
  }
}

# the net behind any buffers that repair put on it
proc source_net {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# scan flops swapped and clock gates on scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
set plain 0
set loose 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]Q} $master]} {
    incr plain
    if {$plain <= 5} {
      fail "[$inst getName] is a $master without scan"
    }
  }
  if {[regexp {^(SDF|ICG)} $master]} {
    if {[source_net [[$inst findITerm SE] getNet]] ne $scan_enable} {
      incr loose
      if {$loose <= 5} {
        fail "[$inst getName] ($master) has its SE off scan_en"
      }
    }
  }
}
if {$plain > 5} {
  fail "$plain flops without scan in all"
}
if {$loose > 5} {
  fail "$loose cells with SE off scan_en in all"
}

# scan chains
# Each chain runs from scan_in[i] to scan_out[i] through scan inputs, port and repair buffers,
# lockup latches and, at the top, the partitions' own chains. Every scan flop of the level is on
# one chain, the chains differ by at most one flop, and none ends on a synchronizer's first stage.
proc next_scan_load {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^SDF} [$master getName]] && $pin eq "SI"} {
          return [list flop $inst]
        }
        if {[$master isBlock] && [string match scan_in* $pin]} {
          return [list block $inst [string map {scan_in scan_out} $pin]]
        }
        if {[regexp {^(BUF|HB|INV|DLL)} [$master getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return {}
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chain_lengths {}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan chain $chain has no scan_in\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set end ""
  while {1} {
    set load [next_scan_load $net]
    if {[llength $load] == 0} break
    lassign $load kind object pin
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {$kind eq "block"} {
      set net [[$object findITerm $pin] getNet]
      if {$net eq "NULL"} break
      continue
    }
    incr length
    set last [$object getName]
    set output [$object findITerm QN]
    if {$output eq "NULL"} {
      set output [$object findITerm Q]
    }
    set net [$output getNet]
    if {$net eq "NULL" || $length > $scan_flops} break
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "scan chain $chain from scan_in\[$chain\] does not reach scan_out\[$chain\] (stops after $length flops)"
  }
  if {[string match *sync_q1* $last]} {
    fail "scan chain $chain ends on the synchronizer stage $last"
  }
  lappend chain_lengths $length
  incr chained $length
}
if {[llength $chain_lengths] == 8} {
  set spread [expr {[tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths]}]
  if {$spread > 1} {
    fail "scan chains differ by $spread flops ([join $chain_lengths {, }])"
  }
}
if {$chained != $scan_flops} {
  fail "scan chains hold $chained of $scan_flops scan flops"
}

# SLVT share of the cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / max(1, $cells)}]
if {$slvt_share > 32.0} {
  fail [format "SLVT cells are %.1f%% of %d, above 32%%" $slvt_share $cells]
}

# routing layers
set max_layer [dict get $target max_layer]
if {$::env(MAX_ROUTING_LAYER) ne $max_layer} {
  fail "the flow routes signals up to $::env(MAX_ROUTING_LAYER), the target is $max_layer"
}
if {$::env(MIN_ROUTING_LAYER) ne "M2"} {
  fail "the flow routes signals from $::env(MIN_ROUTING_LAYER), not M2"
}
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
set supply_level [[$tech findLayer [dict get $target supply_layer]] getRoutingLevel]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set wire_layer [$wire getTechLayer]
      if {$wire_layer eq "NULL"} continue
      set level_of [$wire_layer getRoutingLevel]
      if {$supply && $level_of > $supply_level} {
        fail "supply net [$net getName] has wires on [$wire_layer getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set pin_layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$level eq "wtb_chan" && [$pin_layer getName] ne "M6"} {
          fail "supply pin [$bterm getName] is on [$pin_layer getName], not M6"
        }
      } elseif {[$pin_layer getRoutingLevel] > $max_level} {
        fail "port [$bterm getName] is on [$pin_layer getName], above $max_layer"
      }
    }
  }
}

set report [open $::env(REPORTS_DIR)/check_floorplan_$::env(FLOW_STAGE).txt w]
puts $report [format "utilization %.1f%%, SLVT %.1f%% of cells" $utilization $slvt_share]
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report
if {[llength $failures]} {
  foreach failure $failures {
    puts "FLOORPLAN CHECK FAIL: $failure"
  }
  utl::error FLW 951 "[llength $failures] floorplan checks failed"
}
puts [format "FLOORPLAN CHECK PASS %s (utilization %.1f%%, SLVT %.1f%% of cells)" $level $utilization $slvt_share]
