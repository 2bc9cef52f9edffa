source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc on_partition {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getName] eq "wtb_chan"}]
}

proc move_pins {pins net} {
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
}

# partitions from west to east, and the 12 um channels between them
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wtb_chan"} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
set channels {}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  lappend channels [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
}
set row_bottom [[[lindex $partitions 0] getBBox] yMin]
set row_top [[[lindex $partitions 0] getBBox] yMax]

proc is_repeater {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# net that drives a net through repeaters
proc root_net {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL" && [is_repeater [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# partition pins behind a net's repeaters, with the edge of each
proc partition_edges {net} {
  set edges {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[on_partition $iterm]} {
      lappend edges [list [$iterm getInst] [pin_edge $iterm]]
    } elseif {[is_repeater [$iterm getInst]]} {
      set out [[[$iterm getInst] findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend edges {*}[partition_edges $out]
      }
    }
  }
  return $edges
}

proc pin_edge {iterm} {
  set pin [$iterm getBBox]
  set outline [[$iterm getInst] getBBox]
  if {[$pin yMin] == [$outline yMin]} { return south }
  if {[$pin yMax] == [$outline yMax]} { return north }
  if {[$pin xMin] == [$outline xMin]} { return west }
  return east
}

# Moves the partition pins and output ports that a net reaches through repeaters onto the root
# net, and removes the repeaters left with nothing to drive.
proc gather_onto {root net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[on_partition $iterm]} {
      if {$net ne $root} {
        $iterm disconnect
        $iterm connect $root
      }
    } elseif {[is_repeater $inst]} {
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} continue
      gather_onto $root $out
      if {[llength [$out getITerms]] == 1 && ![llength [$out getBTerms]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
      }
    }
  }
  if {$net ne $root} {
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $root
    }
  }
}

# ports wired to partition pins
# Over a partition the top has only M7, which runs upright. The repeaters that the flow puts on
# a port wired to a partition pin find no room under the row and stand above it, which sends
# the net over the partition and back (global routing overflowed there, run top-final-2). So a
# port reaches its partition pins on its own net without repeaters, by a straight stub where
# it is one pin. Where the port also feeds the top's logic, one buffer takes that logic at the
# south end of the nearest channel. A port with a single partition pin keeps its net from repair.
set logic_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set westmost [lindex $partitions 0]
set gathered 0
set channelled 0
set straight 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  if {[$bterm getIoType] eq "INPUT"} {
    set edges [partition_edges $net]
  } else {
    set net [root_net $net]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![on_partition $driver]} continue
    set edges [list [list [$driver getInst] [pin_edge $driver]]]
  }
  if {![llength $edges]} continue
  set sides [lsort -unique [lmap edge $edges {lindex $edge 1}]]
  if {$sides ne "south" && !($edges eq [list [list $westmost west]])} continue
  gather_onto $net $net
  incr gathered

  set pins {}
  set logic {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [on_partition $iterm]} continue
    if {[on_partition $iterm]} {
      lappend pins $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend logic $iterm
    }
  }
  if {[llength $logic]} {
    if {[llength $logic] == 1 && [is_repeater [[lindex $logic 0] getInst]]} {
      set buffer [[lindex $logic 0] getInst]
    } else {
      # The buffer and its output net take different names, since a netlist cannot hold a
      # wire and an instance of one name.
      set name port_logic_[string map {[ _ ] {}} [$bterm getName]]
      set buffer [odb::dbInst_create $block $logic_buffer $name]
      set feed [odb::dbNet_create $block ${name}_feed]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $feed
      move_pins $logic $feed
    }
    set anchor [expr {[llength $pins] ? [lindex $pins 0] : [$net getFirstOutput]}]
    set x [[$anchor getBBox] xMin]
    set channel [lindex $channels 0]
    foreach centre $channels {
      if {abs($centre - $x) < abs($channel - $x)} {
        set channel $centre
      }
    }
    $buffer setLocation [expr {$channel - [[$buffer getMaster] getWidth] / 2}] \
      [expr {$row_bottom + round(0.54 * $dbu)}]
    $buffer setPlacementStatus PLACED
    incr channelled
  }
  set partition_pins 0
  foreach iterm [$net getITerms] {
    incr partition_pins [on_partition $iterm]
  }
  if {$partition_pins == 1 && [llength [$net getBTerms]] == 1} {
    $net setDoNotTouch 1
    incr straight
  }
}
utl::info FLW 936 "$gathered ports wired straight to partition pins, $channelled with a buffer for the top's logic in a channel, $straight kept from repair"

# descriptor broadcast
# The descriptor and its kind go from the register at the band's centre to the same north pin
# of all four partitions, 647 nets of four loads. Each net gets one repeater for each pair of
# neighbouring partitions, just above the pin of the partition nearer the register, which
# drives that pin and the pin of the outer partition 135.6 um away. The bus so runs along the
# band once, as one line of 647 wires over the partitions' span, and drops straight onto the
# pins. The repeaters of a pair stand staggered over 56 rows of the band's lower half, so
# that the branches to the outer partitions spread over 30 um of its height (in eight rows
# they overflowed the band's lowest 20 um, run top-route-6), and their nets are kept from
# repair, which had put 2,180 repeaters of its own across the band (run top-final-2).
set repeater [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set row_height [$repeater getHeight]
set staggered 56
set broadcast {}
foreach iterm [$westmost getITerms] {
  if {![string match dsc_* [[$iterm getMTerm] getName]] || ![$iterm isInputSignal]} continue
  set net [root_net [$iterm getNet]]
  gather_onto $net $net
  set pins {}
  foreach load [$net getITerms] {
    if {[on_partition $load] && [[$load getMTerm] getName] eq [[$iterm getMTerm] getName]} {
      lappend pins $load
    }
  }
  if {[llength $pins] == [llength $partitions]} {
    lappend broadcast [list [[$iterm getBBox] xMin] $net $pins]
  }
}
set count 0
foreach {west east} $partitions side {west east} {
  set rank 0
  foreach entry [lsort -integer -index 0 $broadcast] {
    lassign $entry - net pins
    set pair {}
    foreach pin $pins {
      if {[$pin getInst] in [list $west $east]} {
        lappend pair [list [[$pin getBBox] xMin] $pin]
      }
    }
    set pair [lsort -integer -index 0 $pair]
    set driver [[[$net getFirstOutput] getInst] getLocation]
    if {abs([lindex $driver 0] - [lindex $pair 0 0]) < abs([lindex $driver 0] - [lindex $pair 1 0])} {
      set inner 0
    } else {
      set inner 1
    }
    set x [lindex $pair $inner 0]
    set y [expr {$row_top + 4 * $row_height + ($rank % $staggered) * 2 * $row_height}]
    set name [string map {[ _ ] {}} [[[lindex $pair 0 1] getMTerm] getName]]_$side
    set inst [odb::dbInst_create $block $repeater dsc_repeater_$name]
    set drop [odb::dbNet_create $block dsc_drop_$name]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $drop
    move_pins [lmap entry $pair {lindex $entry 1}] $drop
    $drop setDoNotTouch 1
    $inst setLocation [expr {$x - [$repeater getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    incr rank
  }
  incr count $rank
}
utl::info FLW 937 "[llength $broadcast] descriptor nets, $count repeaters placed over the partition pairs"
