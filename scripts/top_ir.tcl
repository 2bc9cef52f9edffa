# Run by scripts/top_ir.sh, twice: the split stage draws the partitions and writes split.odb,
# and the solve stage reads it, since the solver cannot read a master made in its own session.

proc fail {message} {
  puts "TOP IR FAIL: $message"
  exit 1
}

foreach name {IR_DB IR_POWER IR_BLOCK_MW IR_CONFIG IR_LIMITS IR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {IR_DB IR_POWER IR_CONFIG IR_LIMITS} {
  if {![file readable $::env($name)]} {
    fail "$::env($name) cannot be read"
  }
}
file mkdir $::env(IR_OUT)

if {![info exists ::env(IR_STAGE)] || $::env(IR_STAGE) ni {split solve}} {
  fail "IR_STAGE is neither split nor solve"
}

if {$::env(IR_STAGE) eq "split"} {
  read_db $::env(IR_DB)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  if {[info exists ::env(IR_GRID_TCL)] && $::env(IR_GRID_TCL) ne ""} {
    source $::env(IR_GRID_TCL)
  }

  # Each partition's current spread over its supply pins: the partition becomes a block with
  # the same outline whose pin straps are cut between the top's M7 straps of the same net, so
  # that every piece carries one via stack and draws its share where the partition lies.
  set partition_master [[ord::get_db] findMaster wtb_chan]
  if {$partition_master eq "NULL"} {
    fail "no wtb_chan master"
  }
  set view_lib [odb::dbLib_create [ord::get_db] ir_view $tech]
  set split_master [odb::dbMaster_create $view_lib wtb_chan_ir]
  $split_master setWidth [$partition_master getWidth]
  $split_master setHeight [$partition_master getHeight]
  $split_master setType BLOCK
  set partitions {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $partition_master} {
      lappend partitions $inst
    }
  }
  if {![llength $partitions]} {
    fail "no partition in $::env(IR_DB)"
  }
  set origin [[lindex $partitions 0] getLocation]
  set outline [[lindex $partitions 0] getBBox]
  set pieces 0
  foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    set cuts {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$x > [$outline xMin] && $x < [$outline xMax]} {
          lappend cuts [expr {$x - [lindex $origin 0]}]
        }
      }
    }
    set cuts [lsort -integer -unique $cuts]
    if {[llength $cuts] < 2} {
      fail "fewer than two $rail M7 straps over [[lindex $partitions 0] getName]"
    }
    set bounds [list 0]
    foreach left [lrange $cuts 0 end-1] right [lrange $cuts 1 end] {
      lappend bounds [expr {($left + $right) / 2}]
    }
    lappend bounds [$partition_master getWidth]
    set type [expr {$rail eq "VDD" ? "POWER" : "GROUND"}]
    set split_term [odb::dbMTerm_create $split_master $rail INOUT $type]
    set split_pin [odb::dbMPin_create $split_term]
    foreach term [$partition_master getMTerms] {
      if {[$term getName] ne $rail} continue
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          foreach low [lrange $bounds 0 end-1] high [lrange $bounds 1 end] {
            set x1 [expr {max($low, [$box xMin])}]
            set x2 [expr {min($high, [$box xMax])}]
            if {$x2 <= $x1} continue
            odb::dbBox_create $split_pin [$box getTechLayer] $x1 [$box yMin] $x2 [$box yMax]
            incr pieces
          }
        }
      }
    }
  }
  $split_master setFrozen
  foreach inst $partitions {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    # the nets kept from repair in the flow refuse to lose a pin
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
    set view [odb::dbInst_create $block $split_master $name]
    $view setLocation $x $y
    $view setPlacementStatus FIRM
    foreach rail {VDD VSS} {
      [$view findITerm $rail] connect [$block findNet $rail]
    }
  }
  utl::info FLW 960 "[llength $partitions] partitions drawn as [expr {$pieces / 2}] supply pieces a rail"
  write_db $::env(IR_OUT)/split.odb
  exit 0
}

read_db $::env(IR_OUT)/split.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# limit and macro power from the limits file
set limit ""
set macro_mw {}
set section ""
set handle [open $::env(IR_LIMITS)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*\[(.*)\]\s*$} $line -> section]} continue
  if {[regexp {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $line -> value]} {
    set limit $value
  }
  if {$section eq "power.macro_mw" && [regexp {^\s*(\S+)\s*=\s*([0-9.]+)} $line -> master value]} {
    dict set macro_mw $master $value
  }
}
close $handle
if {$limit eq ""} {
  fail "no ir_drop_pct in $::env(IR_LIMITS)"
}

# bumps: [power] sources of each rail, as in the sign-off configuration
set sources {}
set handle [open $::env(IR_CONFIG)]
set rail ""
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*sources\.(\w+)\s*=} $line -> rail]} continue
  if {$rail ne "" && [regexp {^\s*\]} $line]} {
    set rail ""
    continue
  }
  if {$rail eq ""} continue
  foreach {- layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]} $line] {
    dict lappend sources $rail [list $layer $x $y]
  }
}
close $handle
if {![dict exists $sources VDD] || ![dict exists $sources VSS]} {
  fail "no sources for VDD and VSS in $::env(IR_CONFIG)"
}

# Sheet resistance of each layer (ohm per square) and of each cut: the platform's wire
# resistance at minimum width, which sign-off's ir check also takes. The platform gives M8 and
# M9 none, so they take M7's, and V9 takes V8's.
set ohms {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}

# instance power, by name from the sign-off run, else the mean of its cell there
set watts {}
set by_cell {}
set handle [open $::env(IR_POWER)]
gets $handle header
if {[lindex [split $header "\t"] end] ne "total_w"} {
  fail "$::env(IR_POWER) has no total_w column"
}
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] name cell - - - total
  dict set watts $name $total
  dict lappend by_cell $cell $total
}
close $handle
set mean {}
dict for {cell values} $by_cell {
  dict set mean $cell [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set block_watts [expr {$::env(IR_BLOCK_MW) / 1000.0}]
# The solver feeds a net over its ports, so the ports become wires and the bumps the ports.
set volts 0.7
set total 0.0
set unknown 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set cell [[$inst getMaster] getName]
  if {$cell in {wtb_chan wtb_chan_ir}} {
    set power $block_watts
  } elseif {[dict exists $watts $name]} {
    set power [dict get $watts $name]
  } elseif {[dict exists $mean $cell]} {
    set power [dict get $mean $cell]
    incr unknown
  } else {
    continue
  }
  if {[dict exists $macro_mw $cell]} {
    set power [expr {$power + [dict get $macro_mw $cell] / 1000.0}]
  }
  psm::set_inst_power $inst [sta::cmd_scene] $power
  set total [expr {$total + $power}]
}
utl::info FLW 961 [format "%.1f mW in all, %d instances at their cell's mean" [expr {$total * 1000}] $unknown]

set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
set verdict PASS
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ${rail}_bumps]
  }
  set pin [odb::dbBPin_create $port]
  set half [expr {round(0.8 * $dbu)}]
  foreach source [dict get $sources $rail] {
    lassign $source layer x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
      [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM

  set file $::env(IR_OUT)/$rail.voltage.csv
  file delete $file
  if {[catch {analyze_power_grid -net $rail -voltage_file $file -enable_em -em_outfile $::env(IR_OUT)/$rail.current.csv} message]} {
    fail "$rail: $message"
  }
  if {![file readable $file]} {
    fail "$rail: no voltage file"
  }

  # worst drop over every node of the file, partitions' pieces included
  set nominal [expr {$rail eq "VDD" ? $volts : 0.0}]
  set worst -1.0
  set where ""
  set rows 0
  set handle [open $file]
  gets $handle
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} {
      fail "$rail: unread line '$line'"
    }
    lassign $fields name - layer x y voltage
    set drop [expr {abs($voltage - $nominal)}]
    if {$drop > $worst} {
      set worst $drop
      set where "$name $layer ($x, $y)"
    }
    incr rows
  }
  close $handle
  if {!$rows} {
    fail "$rail: empty voltage file"
  }
  set percent [expr {100.0 * $worst / $volts}]
  puts [format "%s worst drop %.2f mV (%.3f%%) at %s, %d nodes" $rail [expr {$worst * 1000}] $percent $where $rows]
  if {$percent > $limit} {
    set verdict FAIL
  }
}
puts "TOP IR $verdict (limit $limit%)"
if {$verdict ne "PASS"} {
  exit 1
}
