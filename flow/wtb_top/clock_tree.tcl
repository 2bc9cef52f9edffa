# The platform estimates clock wires at 51 ohm/um, while the trunks run on M5 at 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# clock path cells ahead of the tree roots in SLVT
foreach inst [$block getInsts] {
  if {![regexp {clk_mux[^/]*\.u_(mux|select)$} [$inst getName]]} continue
  set name [[$inst getMaster] getName]
  if {![regsub {_R$} $name _SL fast_name]} continue
  $inst swapMaster [$db findMaster $fast_name]
  utl::info FLW 933 "[$inst getName] now $fast_name"
}

# SRAM clock pins
# The SRAM clock pins leave the tree here and join it after it is built, 40 ps ahead of the
# middle of the top's registers (flow/wtb_top/post_cts.tcl). The partitions' pins stay on the
# tree, on a branch of their own below.
set ::macro_clock_pins {}
set ::block_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^(clk|wclk|rclk)$} [[$iterm getMTerm] getName]]} continue
    lappend ::macro_clock_pins [list $iterm $net]
    $iterm disconnect
  }
}
utl::info FLW 930 "[llength $::macro_clock_pins] SRAM clock pins taken off the clock nets for the tree"

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Points are {x y item}. A group with more points than the limit, or wider than the span (um,
# width plus height), is halved at the median of its longer side, so that groups hold equal
# counts and lie together.
proc bisect {points limit {span 1e9}} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[llength $points] <= $limit && ($x_span + $y_span) <= $span * $dbu || [llength $points] < 2} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$x_span >= $y_span ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [bisect [lrange $sorted $half end] $limit $span]]
}

proc centroid {points} {
  set x_sum 0
  set y_sum 0
  foreach point $points {
    incr x_sum [lindex $point 0]
    incr y_sum [lindex $point 1]
  }
  return [list [expr {$x_sum / [llength $points]}] [expr {$y_sum / [llength $points]}]]
}

# A point on a macro moves sideways to the nearer of its edges, into the row beside it.
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc clear_of_macros {x y} {
  set margin [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach box $::macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x < $x_min - $margin || $x > $x_max + $margin} continue
    if {$y < $y_min - $margin || $y > $y_max + $margin} continue
    if {$x - $x_min < $x_max - $x} {
      set x [expr {$x_min - $margin}]
    } else {
      set x [expr {$x_max + $margin}]
    }
  }
  return [list $x $y]
}

proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  lassign [clear_of_macros $x $y] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# a wire with evenly spaced repeaters
proc clock_wire {name master input from to spacing} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set hops [expr {int($length / $spacing)}]
  set net $input
  for {set hop 1} {$hop <= $hops} {incr hop} {
    set fraction [expr {double($hop) / ($hops + 1)}]
    set net [clock_buffer "${name}_r$hop" $master $net \
      [expr {int($x0 + $fraction * ($x1 - $x0))}] [expr {int($y0 + $fraction * ($y1 - $y0))}]]
  }
  return $net
}

# fab_clk sinks
set mux [$block findInst u_fab_clk_mux.u_mux]
set root [[$mux findITerm Y] getNet]
set gates {}
set registers {}
set partition_pins {}
foreach iterm [$root getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend partition_pins $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates $inst
  } else {
    lappend registers $iterm
  }
}

# clock gate copies at their register clusters
# Synthesis gives each enable one ICG, some with several hundred registers, and a line table
# row's 14 registers lie up to 130 um apart. Each gate is copied until every copy drives at most
# 16 registers within 24 um (width plus height), each copy stands at its registers' centre and
# drives them itself, with no tree below it, so that every gated register sits one gate below a
# tap.
set gate_limit 16
set gate_span 24
# Each copy is sized to its load, so that the copies' delays lie closer together (at SS an
# ICGx4 took 29 ps with one register and 46 ps with sixteen, run top-cts-4).
proc gate_master {count} {
  set size [expr {$count <= 2 ? 1 : $count <= 5 ? 2 : $count <= 10 ? 3 : 4}]
  return [[ord::get_db] findMaster ICGx${size}_ASAP7_75t_L]
}
set gate_copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [concat [location [$iterm getInst]] $iterm]
    }
  }
  set groups [bisect $loads $gate_limit $gate_span]
  $gate swapMaster [gate_master [llength [lindex $groups 0]]]
  lassign [centroid [lindex $groups 0]] x y
  $gate setLocation $x $y
  set copy 0
  foreach group [lrange $groups 1 end] {
    set name "[$gate getName]_copy[incr copy]"
    set twin [odb::dbInst_create $block [gate_master [llength $group]] $name]
    foreach pin {CLK ENA SE} {
      [$twin findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "${name}_gclk"]
    $net setSigType CLOCK
    [$twin findITerm GCLK] connect $net
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $net
    }
    lassign [centroid $group] x y
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    lappend gates $twin
    incr gate_copies
  }
}
utl::info FLW 932 "$gate_copies clock gate copies added, [llength $gates] gates of at most $gate_limit registers"

# regions and taps
# All sinks (gate clock pins and ungated registers) are halved by count into 4^levels regions.
# A region's gates and its ungated registers get taps of their own, each with its own tree,
# because a gated register lies one gate further down. The taps are balanced after the tree is
# built (flow/wtb_top/post_cts.tcl).
set sinks {}
foreach gate $gates {
  lappend sinks [concat [location $gate] [$gate findITerm CLK] gate]
}
foreach iterm $registers {
  lappend sinks [concat [location [$iterm getInst]] $iterm register]
}
set region_levels 3
set region_count [expr {1 << (2 * $region_levels)}]
set regions [bisect $sinks [expr {int(ceil([llength $sinks] / double($region_count)))}]]
# A region with fewer than 8 ungated registers hands them to the sibling with the most, so
# that no tap serves a register or two.
set merged {}
foreach {first second third fourth} $regions {
  set siblings [list $first $second $third $fourth]
  set counts [lmap region $siblings {llength [lsearch -all -index 3 $region register]}]
  set most [lsearch -exact $counts [tcl::mathfunc::max {*}$counts]]
  set moved {}
  foreach region $siblings count $counts index {0 1 2 3} {
    if {$count < 8 && $index != $most && [llength $region] > $count} {
      lappend moved {*}[lsearch -all -inline -index 3 $region register]
      lset siblings $index [lsearch -all -inline -index 3 -not $region register]
    }
  }
  lset siblings $most [concat [lindex $siblings $most] $moved]
  lappend merged {*}$siblings
}
set regions $merged

# distribution tree
# Two halvings make a quarter, so the regions form a tree of four-way nodes, each at the centre
# of its four children and driving a wire to each. ORFS sources this file inside a procedure,
# so what the procedures share is global.
set ::node_master BUFx16f_ASAP7_75t_SL
set ::tap_master BUFx12f_ASAP7_75t_SL
set ::repeater_spacing 90
set ::clock_taps {}
proc node_location {regions} {
  if {[llength $regions] == 1} {
    return [centroid [lindex $regions 0]]
  }
  set quarter [expr {[llength $regions] / 4}]
  set points {}
  for {set index 0} {$index < 4} {incr index} {
    lappend points [node_location [lrange $regions [expr {$index * $quarter}] [expr {($index + 1) * $quarter - 1}]]]
  }
  return [centroid $points]
}
proc build_node {path regions input from} {
  set here [node_location $regions]
  set wire [clock_wire "clkbuf_fab_node$path" $::node_master $input $from $here $::repeater_spacing]
  if {[llength $regions] == 1} {
    # A region buffer drives the region's taps, since a node that drove its four regions' taps
    # itself drove up to 40 of them (run top-cts-6).
    set wire [clock_buffer "clkbuf_fab_node$path" BUFx24_ASAP7_75t_SL $wire {*}$here]
    set points [lindex $regions 0]
    foreach kind {gate register} {
      set kind_points [lsearch -all -inline -index 3 $points $kind]
      if {![llength $kind_points]} continue
      # A tap serves sinks within 40 um (width plus height), since the tree builder stops
      # dividing at 15 sinks however far apart, and a leaf of 15 registers along an SRAM
      # channel reached 125 ps of clock slew at TT (run top-cts-5).
      set index 0
      foreach group [bisect $kind_points 1000000 40] {
        set tap_net [clock_buffer "clkbuf_fab_tap${path}_$kind$index" $::tap_master $wire {*}[centroid $group]]
        foreach point $group {
          set iterm [lindex $point 2]
          $iterm disconnect
          $iterm connect $tap_net
        }
        lappend ::clock_taps $tap_net
        incr index
      }
    }
    return
  }
  set net [clock_buffer "clkbuf_fab_node$path" $::node_master $wire {*}$here]
  build_children $path $regions $net $here
}
proc build_children {path regions input from} {
  set quarter [expr {[llength $regions] / 4}]
  for {set index 0} {$index < 4} {incr index} {
    build_node "$path$index" [lrange $regions [expr {$index * $quarter}] [expr {($index + 1) * $quarter - 1}]] $input $from
  }
}

# trunk
# The pin is at the north centre. The trunk runs from it to the middle of the distributor band,
# between the partitions and the SRAM row, halfway between the outer partition pins, with a
# repeater every 70 um. The test mux stands at its foot and drives only the two buffers beside
# it, one for the partitions' branch and one for the top's own tree. The planned buffers are
# SLVT, since an LVT stage took 30 to 35 ps at SS (run top-cts-4).
set partition_top 0
set macro_bottom 1e12
foreach box $::macro_boxes {
  lassign $box x_min y_min x_max y_max
  if {$y_min < 10 * $dbu} {
    set partition_top [expr {max($partition_top, $y_max)}]
  } else {
    set macro_bottom [expr {min($macro_bottom, $y_min)}]
  }
}
set pin_box [[$block findBTerm fab_clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {[[$block getCoreArea] yMax] - 2 * $dbu}]
set pin_xs [lmap iterm $partition_pins {
  set box [$iterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}]
set foot_x [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2}]
set foot [list $foot_x [expr {($partition_top + $macro_bottom) / 2}]]
set trunk_master BUFx16f_ASAP7_75t_SL
foreach pin {A1 A2 B1 B2} {
  set net [[$mux findITerm $pin] getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "fab_clk"} {
    set trunk_pin $pin
    set trunk_input $net
  }
}
set trunk_net [clock_buffer clkbuf_fab_trunk $trunk_master $trunk_input $pin_x $pin_y]
set trunk_net [clock_wire clkbuf_fab_trunk $trunk_master $trunk_net [list $pin_x $pin_y] $foot 70]
set mux_iterm [$mux findITerm $trunk_pin]
$mux_iterm disconnect
$mux_iterm connect $trunk_net
$mux setLocation {*}$foot

# partitions' branch
# Each partition's fab_clk pin is reached early by the partition's own insertion, from a node
# halfway between each pair of pins, over a buffer at the pin.
set pins {}
foreach iterm $partition_pins {
  set box [$iterm getBBox]
  lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax] $iterm]
}
set pins [lsort -integer -index 0 $pins]
set row_y [expr {$partition_top + 3 * $dbu}]
set chan_net [clock_buffer clkbuf_fab_chan $trunk_master $root {*}$foot]
foreach pair [list [lrange $pins 0 1] [lrange $pins 2 3]] side {0 1} {
  set pair_point [list [lindex [centroid $pair] 0] $row_y]
  set wire [clock_wire "clkbuf_fab_chan$side" $trunk_master $chan_net $foot $pair_point $::repeater_spacing]
  set pair_net [clock_buffer "clkbuf_fab_chan$side" $::node_master $wire {*}$pair_point]
  foreach pin $pair {
    lassign $pin x y iterm
    # a buffer at each pin, since a pair node drove its two pins at 98.6 ps of slew at TT
    # (run top-cts-6)
    set pin_net [clock_buffer "clkbuf_fab_chan_[[$iterm getInst] getName]" $::tap_master $pair_net $x $row_y]
    $iterm disconnect
    $iterm connect $pin_net
  }
}

# the top's own registers, with the sinks leaving the root net for the taps
set top_net [clock_buffer clkbuf_fab_node $::node_master $root {*}$foot]
build_children "" $regions $top_net $foot
detailed_placement

# The tree builder builds below the taps only, and below the cfg_clk root and its gates.
set cfg_nets [list [[[$block findInst u_cfg_clk_mux.u_mux] findITerm Y] getNet]]
foreach iterm [[lindex $cfg_nets 0] getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend cfg_nets [[[$iterm getInst] findITerm GCLK] getNet]
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -clk_nets \
  [list [lmap net [concat $::clock_taps $cfg_nets] {$net getName}]]]
utl::info FLW 938 "[llength $::clock_taps] fab_clk taps in [llength $regions] regions"
