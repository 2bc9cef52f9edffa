set block [ord::get_db_block]
set db [ord::get_db]
set chains 8

# clock tree root of a flop's clock net, and whether the clock is inverted on the way
proc clock_root {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [[$driver getInst] getMaster]
    if {![regexp {^(BUF|HB|INV|CKINV|ICG)} [$cell getName] -> kind]} break
    if {$kind eq "INV" || $kind eq "CKINV"} {
      incr inversions
    }
    set input [expr {$kind eq "ICG" ? "CLK" : "A"}]
    set net [[[$driver getInst] findITerm $input] getNet]
  }
  return [list $net [expr {$inversions % 2}]]
}

# serpentine through columns, from the west or from the east
proc serpentine {flops west_first} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]

  # Columns twice the mean flop pitch wide keep the steps along and across them about equal.
  set area [expr {max(1.0, double($x_high - $x_low)) * max(1.0, double($y_high - $y_low))}]
  set width [expr {max(1.0, 2.0 * sqrt($area / [llength $flops]))}]
  set columns [dict create]
  foreach flop $flops {
    set offset [expr {$west_first ? [lindex $flop 1] - $x_low : $x_high - [lindex $flop 1]}]
    dict lappend columns [expr {int($offset / $width)}] $flop
  }

  set order {}
  set downwards 1
  foreach index [lsort -integer [dict keys $columns]] {
    if {$downwards} {
      lappend order {*}[lsort -real -decreasing -index 2 [dict get $columns $index]]
    } else {
      lappend order {*}[lsort -real -increasing -index 2 [dict get $columns $index]]
    }
    set downwards [expr {!$downwards}]
  }
  return $order
}

# clock ports that reach a tree's root through its clock logic, short of any register
proc clock_sources {net} {
  set ports {}
  set seen [dict create]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DLL|DHL)} [$master getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
      lappend pending [$iterm getNet]
    }
  }
  return [lsort -unique $ports]
}

proc distance {flop other} {
  return [expr {abs([lindex $flop 1] - [lindex $other 1]) + abs([lindex $flop 2] - [lindex $other 2])}]
}

proc place_near {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

if {[$block findInst scan_out_buffer_0] ne "NULL"} {
  utl::error FLW 950 "the chains are already stitched"
}

# scan flops
set roots [dict create]
set root_nets [dict create]
set flops {}
set non_scan {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master]} {
    lappend non_scan [$inst getName]
  }
  if {[regexp {^DLL|^DHL} $master]} {
    utl::error FLW 951 "[$inst getName] is a latch, which has no place in a chain"
  }
  if {![regexp {^SDF([HL])} $master -> edge]} continue

  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    utl::error FLW 952 "[$inst getName] is not placed, and the chains are ordered by location"
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    utl::error FLW 953 "[$inst getName] has no clock"
  }
  if {![dict exists $roots $clock]} {
    dict set roots $clock [clock_root $clock]
  }
  lassign [dict get $roots $clock] root inverted
  if {[$root getFirstOutput] eq "NULL" && ![llength [$root getBTerms]]} {
    utl::error FLW 954 "the clock of [$inst getName] has no driver"
  }
  dict set root_nets [$root getName] $root
  if {$inverted} {
    set edge [expr {$edge eq "H" ? "L" : "H"}]
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] [$root getName] $edge]
}
if {[llength $non_scan]} {
  utl::error FLW 955 "[llength $non_scan] flops have no scan twin, for example [lindex $non_scan 0]"
}
if {[llength $flops] < $chains} {
  utl::error FLW 956 "[llength $flops] scan flops are too few for $chains chains"
}

# clock trees, north first
set trees [dict create]
foreach flop $flops {
  dict lappend trees [lindex $flop 3] $flop
}
set tree_order {}
dict for {root members} $trees {
  set mean_y [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 2}]] / double([llength $members])}]
  lappend tree_order [list $root $mean_y]
}
set tree_order [lmap entry [lsort -real -decreasing -index 1 $tree_order] {lindex $entry 0}]

# trees ahead of the main trees
# A tree whose root takes only ports that also reach the root of another tree, which takes more,
# runs ahead of that tree's clock logic, as the link clock switch's own registers do. A scan port
# registered on such a tree is timed at that tree's unbalanced insertion and misses the skew
# limit of its clock's port registers, so these trees go inside chains.
set sources [dict create]
foreach root $tree_order {
  dict set sources $root [clock_sources [dict get $root_nets $root]]
}
set early {}
foreach root $tree_order {
  set own [dict get $sources $root]
  foreach other $tree_order {
    set wider [dict get $sources $other]
    if {![llength $own] || [llength $wider] <= [llength $own]} continue
    set outside 0
    foreach port $own {
      if {$port ni $wider} {
        incr outside
      }
    }
    if {!$outside} {
      lappend early $root
      break
    }
  }
}

# Each tree's flops are taken north to south, rising-edge flops ahead of falling-edge ones, and
# cut into chains within one flop of each other, so that every chain holds a band of the level.
set path {}
foreach root $tree_order {
  foreach edge {H L} {
    set members [lsearch -all -inline -index 4 [dict get $trees $root] $edge]
    lappend path {*}[lsort -real -decreasing -index 2 $members]
  }
}
set total [llength $path]
set short [expr {$total / $chains}]
set long_chains [expr {$total % $chains}]
set start 0
set bands {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$chain < $long_chains ? $short + 1 : $short}]
  lappend bands [lrange $path $start [expr {$start + $length - 1}]]
  incr start $length
}

# chain heads
# At the top each chain first passes the partitions, from scan_in through each partition's
# scan_in to its scan_out and any port buffers between, so the top's own flops take over from
# the last partition's output.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm {scan_in[0]}] ne "NULL"} {
    lappend partitions $inst
  }
}
set heads {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
    utl::error FLW 957 "the design has no scan_in\[$chain\] or scan_out\[$chain\] port"
  }
  set head [$port getNet]
  set visited 0
  while 1 {
    set loads {}
    foreach iterm [$head getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[lsearch $partitions $inst] >= 0 && [[$load getMTerm] getName] eq "scan_in\[$chain\]"} {
      set head [[$inst findITerm "scan_out\[$chain\]"] getNet]
      if {$head eq "NULL" || [incr visited] > [llength $partitions]} {
        utl::error FLW 958 "chain $chain: scan_out\[$chain\] of [$inst getName] leads nowhere"
      }
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set head [[$inst findITerm Y] getNet]
    } else {
      break
    }
  }
  if {[llength $partitions] && $visited != [llength $partitions]} {
    utl::error FLW 959 "chain $chain passes $visited of [llength $partitions] partitions"
  }
  foreach iterm [$head getITerms] {
    if {[$iterm isInputSignal]} {
      utl::error FLW 960 "chain $chain: [$head getName] already has a load"
    }
  }
  lappend heads $head
}

# order within each band
# A band is crossed from the side of its head, and its trees are taken in the order of their
# mean x that way, so that a hop between trees is short. The band's trees that run ahead of the
# main trees are taken the same way as one run, which goes into the gap between two registers of
# the main trees that it lengthens least.
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set chain_flops {}
foreach members $bands head $heads {
  if {[llength [$head getBTerms]]} {
    set source [[lindex [$head getBTerms] 0] getBBox]
  } else {
    set source [[$head getFirstOutput] getBBox]
  }
  set west_first [expr {[$source xMin] < $middle}]

  set band_trees [dict create]
  foreach flop $members {
    dict lappend band_trees [lindex $flop 3] $flop
  }
  set tree_x {}
  dict for {root tree_members} $band_trees {
    set mean_x [expr {[tcl::mathop::+ {*}[lmap flop $tree_members {lindex $flop 1}]] / double([llength $tree_members])}]
    lappend tree_x [list $root $mean_x]
  }
  set order {}
  set inner {}
  foreach entry [lsort -real [expr {$west_first ? "-increasing" : "-decreasing"}] -index 1 $tree_x] {
    set root [lindex $entry 0]
    foreach edge {H L} {
      set run [lsearch -all -inline -index 4 [dict get $band_trees $root] $edge]
      if {![llength $run]} continue
      if {$root in $early} {
        lappend inner {*}[serpentine $run $west_first]
      } else {
        lappend order {*}[serpentine $run $west_first]
      }
    }
  }

  if {[llength $inner]} {
    if {[llength $order] < 2} {
      utl::error FLW 966 "chain [llength $chain_flops]: [llength $order] registers of the main trees cannot\
        enclose [llength $inner] of the trees ahead of them"
    }
    set gap 1
    set least ""
    for {set position 1} {$position < [llength $order]} {incr position} {
      set before [lindex $order [expr {$position - 1}]]
      set after [lindex $order $position]
      set added [expr {[distance $before [lindex $inner 0]] + [distance [lindex $inner end] $after] \
        - [distance $before $after]}]
      if {$least eq "" || $added < $least} {
        set least $added
        set gap $position
      }
    }
    set order [linsert $order $gap {*}$inner]
  }
  lappend chain_flops $order
}

# No chain or tree segment may end on a synchronizer's first stage, whose output would then
# leave its domain. Such an end changes places with the nearest earlier flop of its segment.
set first_stage {*sync_q1*}
set fixed {}
foreach members $chain_flops {
  set count [llength $members]
  for {set position 0} {$position < $count} {incr position} {
    set flop [lindex $members $position]
    set next [lindex $members [expr {$position + 1}]]
    if {$next ne "" && [lindex $next 3] eq [lindex $flop 3]} continue
    if {![string match $first_stage [[lindex $flop 0] getName]]} continue

    set swap -1
    for {set other [expr {$position - 1}]} {$other >= 0} {incr other -1} {
      set candidate [lindex $members $other]
      if {[lindex $candidate 3] ne [lindex $flop 3]} break
      if {[lindex $candidate 4] ne [lindex $flop 4]} continue
      if {![string match $first_stage [[lindex $candidate 0] getName]]} {
        set swap $other
        break
      }
    }
    if {$swap < 0} {
      utl::error FLW 961 "chain [llength $fixed]: [[lindex $flop 0] getName] ends a segment and no\
        flop of its tree can take its place"
    }
    lset members $position [lindex $members $swap]
    lset members $swap $flop
  }
  lappend fixed $members
}
set chain_flops $fixed

# A partition's scan_out feeds the next partition or the top, whose trees differ from its own,
# so a chain that ends on a rising edge there ends in a lockup latch as well.
set terminal_lockup [expr {[llength $partitions] == 0}]

set lockup_masters [dict create H [$db findMaster DLLx1_ASAP7_75t_R] L [$db findMaster DHLx1_ASAP7_75t_R]]
set port_buffer [$db findMaster BUFx2_ASAP7_75t_R]

# A lockup latch takes the launching flop's own clock and is open in the other phase, so it
# holds the launched bit for half a cycle and the next tree may clock up to half a cycle late.
# A hop between opposite edges has that margin already, and a latch there would open on the
# capturing edge and race it.
proc add_lockup {block master name launch input} {
  set latch [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm D] connect $input
  [$latch findITerm CLK] connect [[[lindex $launch 0] findITerm CLK] getNet]
  [$latch findITerm Q] connect $output
  place_near $latch [lindex $launch 1] [lindex $launch 2]
  return $output
}

# stitching
# Shift time is counted in half cycles of scan_clk from a scan_in change just after a rising
# edge. A flop takes its next active edge, and a lockup latch passes its input once it opens.
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set summary {}
set listing {}
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $chain_flops $chain]
  set previous [lindex $heads $chain]
  set half_cycles 0
  set trees_seen {}
  set hops {}
  set last {}
  set position 0
  foreach flop $members {
    lassign $flop inst x y root edge
    if {$last ne "" && [lindex $last 3] ne $root} {
      if {[lindex $last 4] eq $edge} {
        incr lockups
        set name scan_lockup_${chain}_[llength $hops]
        set previous [add_lockup $block [dict get $lockup_masters $edge] $name $last $previous]
        set half_cycles [expr {$half_cycles % 2 == ($edge eq "H" ? 0 : 1) ? $half_cycles + 1 : $half_cycles}]
        lappend hops "[lindex $last 3] to $root before position $position, lockup $name"
      } else {
        lappend hops "[lindex $last 3] to $root before position $position, half a cycle by the edges"
      }
    }
    dict incr trees_seen $root

    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block scan_chain_${chain}_$position]
    }
    set previous [$output getNet]
    set active [expr {$edge eq "H" ? 0 : 1}]
    set half_cycles [expr {$half_cycles + ($half_cycles % 2 == $active ? 2 : 1)}]
    lappend listing [format "%d %5d %-12s %-26s %s %.3f %.3f %s" $chain $position $root \
      [[$inst getMaster] getName] $edge [expr {$x / $dbu}] [expr {$y / $dbu}] [$inst getName]]
    set last $flop
    incr position
  }

  if {$terminal_lockup && [lindex $last 4] eq "H"} {
    incr lockups
    set name scan_lockup_${chain}_end
    set previous [add_lockup $block [dict get $lockup_masters H] $name $last $previous]
    set half_cycles [expr {$half_cycles % 2 == 0 ? $half_cycles + 1 : $half_cycles}]
    lappend hops "[lindex $last 3] to scan_out\[$chain\], lockup $name"
  }

  # The flow buffered the ports before the chains existed, so scan_out gets its driver here
  # and the tie cell that held it low goes.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      odb::dbNet_destroy $tie_net
    }
  }
  set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$chain]
  set port_net [odb::dbNet_create $block scan_out_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $port connect $port_net
  set pin_box [$port getBBox]
  place_near $buffer [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], [$pin_box xMin]))}] \
    [expr {max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], [$pin_box yMin]))}]

  # scan_in had no load when the flow buffered the ports, so it gets its buffer here too
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  set unbuffered {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend unbuffered $iterm
    }
  }
  if {[llength $unbuffered]} {
    set buffer [odb::dbInst_create $block $port_buffer scan_in_buffer_$chain]
    set chain_net [odb::dbNet_create $block scan_in_$chain]
    foreach iterm $unbuffered {
      $iterm disconnect
      $iterm connect $chain_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $chain_net
    set pin_box [$port getBBox]
    place_near $buffer [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], [$pin_box xMin]))}] \
      [expr {max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], [$pin_box yMin]))}]
  }

  set cycles [expr {$half_cycles / 2}]
  set tree_list [lmap {root count} $trees_seen {format "%s %d" $root $count}]
  lappend summary [list $chain [llength $members] $cycles [expr {[llength $members] % 2}] $tree_list $hops]
}

# rules
set lengths [lmap entry $summary {lindex $entry 1}]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  utl::error FLW 962 "chain lengths $lengths differ by more than one flop"
}
foreach members $chain_flops {
  if {[string match $first_stage [[lindex $members end 0] getName]]} {
    utl::error FLW 963 "a chain ends on [[lindex $members end 0] getName]"
  }
  foreach end [list [lindex $members 0] [lindex $members end]] {
    if {[lindex $end 3] in $early} {
      utl::error FLW 968 "a chain starts or ends on [[lindex $end 0] getName], whose tree [lindex $end 3] runs\
        ahead of the main trees"
    }
  }
}

# Each flop's QN feeds the next SI, so a chain inverts once per flop.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chains $chains flops $total lockups $lockups trees [llength $tree_order]"
puts $report "cycles are shift cycles of scan_clk from scan_in to scan_out, inverted is the parity of the flops"
foreach entry $summary {
  lassign $entry chain length cycles inverted tree_list hops
  puts $report ""
  puts $report "chain $chain flops $length cycles $cycles inverted $inverted hops [llength $hops]"
  foreach tree $tree_list {
    puts $report "  tree $tree"
  }
  foreach hop $hops {
    puts $report "  hop $hop"
  }
}
puts $report ""
puts $report "order: chain position tree cell edge x y instance"
puts $report [join $listing "\n"]
close $report

global_connect
utl::info FLW 964 "$total scan flops stitched into $chains chains of [join [lsort -unique $lengths] { or }], with $lockups lockup latches"
if {[llength $early]} {
  utl::info FLW 967 "trees ahead of the main trees, stitched inside chains: [join $early {, }]"
}
