# The platform estimates clock wires at 51 ohm/um, while the trunks run on M5 at 19.
set_wire_rc -clock -layer M5

# clock path cells ahead of the tree roots in SLVT
# The test muxes and the clock switch's gates sit between each clock pin and its tree, where
# RVT cells took up to 116 ps of the link clock's insertion.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![regexp {(test_mux|clk_mux)[^/]*\.u_(mux|select)$|u_clk_switch\.u_(gate_f|gate_h|merge)$} [$inst getName]]} continue
  set name [[$inst getMaster] getName]
  if {![regsub {_R$} $name _SL fast_name]} continue
  $inst swapMaster [[ord::get_db] findMaster $fast_name]
  utl::info FLW 933 "[$inst getName] now $fast_name"
}

# SRAM and ring clock pins
# The tree builder puts macro clock pins on a tree of their own and pads the register tree with
# delay buffers to match it. The pins leave the clock nets here and join the register tree
# after it is built.
# A hardened partition's fab_clk pin leaves too: its own tree follows the pin, so the pin joins
# the top's tree by as much earlier.
set ::macro_clock_pins {}
set ::block_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set memory [string match fake* [$master getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set pin [[$iterm getMTerm] getName]
    if {$memory && [regexp {^(clk|wclk|rclk)$} $pin]} {
      lappend ::macro_clock_pins [list $iterm $net]
    } elseif {!$memory && $pin eq "fab_clk"} {
      # the tree builder may remove a buffer that is left with no load, so the pin keeps the
      # name of the first net above its buffers
      set root $net
      while {[set driver [$root getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set root [[$inst findITerm A] getNet]
      }
      lappend ::block_clock_pins [list $iterm [$root getName]]
    } else {
      continue
    }
    $iterm disconnect
  }
}
utl::info FLW 930 "[llength $::macro_clock_pins] macro and [llength $::block_clock_pins] partition clock pins taken off the clock nets for the tree"

# clock gate copies
# Synthesis gives each enable one ICG, and some drive several hundred registers, so the tree
# below a gate was three levels deep and the free registers were padded to match. Each gate
# with more than 24 loads is copied until every copy drives at most 24 registers that lie
# together, and the copy is put at their centre. Gates are upsized, since a gate drove its
# subtree with a 42 ps slew and the subtree took two buffer levels.
proc split_by_location {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$x_span >= $y_span ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_location [lrange $sorted $half end] $limit]]
}

proc centre_gate {gate iterms} {
  set x_sum 0
  set y_sum 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  $gate setLocation [expr {$x_sum / [llength $iterms]}] [expr {$y_sum / [llength $iterms]}]
  $gate setPlacementStatus PLACED
}

set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gate_copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  $gate swapMaster $gate_master
  set groups [split_by_location $loads 24]
  if {[llength $groups] < 2} continue

  centre_gate $gate [lindex $groups 0]
  set copy 0
  foreach group [lrange $groups 1 end] {
    incr copy
    set name "[$gate getName]_copy$copy"
    set twin [odb::dbInst_create $block $gate_master $name]
    foreach pin {CLK ENA SE} {
      [$twin findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "${name}_gclk"]
    $net setSigType CLOCK
    [$twin findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    centre_gate $twin $group
    incr gate_copies
  }
}
detailed_placement
utl::info FLW 932 "$gate_copies clock gate copies added"
