# tap balance
# Each tap's tree is built alone, so taps differ by their region's spread and sink count, and a
# register tap lacks the gate that a gate tap has. Every tap is delayed by buffers ahead of it
# until the middle of its registers' arrivals meets the latest tap's. The partitions' branch and
# the top's tree are then delayed so that both levels' registers are clocked together.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
# ORFS sources this file inside a procedure, so what the procedures share is global.
set ::pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# register clock pins below a net, through the tree's buffers and the clock gates
proc clock_sinks {net} {
  set sinks {}
  set level [list $net]
  while {[llength $level]} {
    set next {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
          set output [[$inst findITerm [expr {[string match BUF* $master] ? "Y" : "GCLK"}]] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } elseif {![string match clkload* [$inst getName]]} {
          # the tree builder's dummy loads are no sinks
          lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set level $next
  }
  return $sinks
}

proc arrival_span {pins} {
  set arrivals [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# buffers ahead of an instance's input, at its place
proc pad_input {inst count} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm A]
  set net [$iterm getNet]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name "clkbuf_fab_pad_[$inst getName]_[llength [$block getInsts]]"
    set pad [odb::dbInst_create $block $::pad_master $name]
    [$pad findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$pad findITerm Y] connect $net
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
  }
  $iterm disconnect
  $iterm connect $net
}

# taps by their names (flow/wtb_top/clock_tree.tcl)
set taps {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_fab_tap* [$inst getName]]} {
    lappend taps [list [$inst findITerm Y] [clock_sinks [[$inst findITerm Y] getNet]]]
  }
}

# gate balance
# Within a gate tap the gated registers spread by the gates' own delays and by the tree below the
# tap. A gate whose registers come more than 6 ps after the tap's median takes the SLVT cell,
# and one more than 6 ps before it the RVT cell.
set swapped 0
foreach tap $taps {
  if {![string match *_gate* [[[lindex $tap 0] getInst] getName]]} continue
  set gate_arrivals {}
  foreach pin [lindex $tap 1] {
    set inst [[ord::get_db_block] findInst [file dirname $pin]]
    set gate [[[[$inst findITerm [file tail $pin]] getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {![dict exists $gate_arrivals $gate] || [dict get $gate_arrivals $gate] < $arrival} {
      dict set gate_arrivals $gate $arrival
    }
  }
  set sorted [lsort -real [dict values $gate_arrivals]]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  dict for {gate arrival} $gate_arrivals {
    set flavour [expr {$arrival > $median + 6 ? "SL" : $arrival < $median - 6 ? "R" : ""}]
    if {$flavour eq ""} continue
    regsub {_(L|SL|R)$} [[$gate getMaster] getName] _$flavour name
    $gate swapMaster [[ord::get_db] findMaster $name]
    incr swapped
  }
}
utl::info FLW 939 "$swapped clock gates moved to another threshold voltage to meet their tap's median"
estimate_parasitics -placement

# buffers ahead of the taps
# The first guess of a buffer's delay is high, so that the first round falls short, and each
# later round takes the delay that the buffers of the round before gave. The aim stays the
# latest tap's middle before any buffer was added: aiming each round at the new latest let a
# tap that came out late raise all others, 30 ps in four rounds (run top-cts-6).
proc tap_centres {taps} {
  set centres {}
  foreach tap $taps {
    lassign [arrival_span [lindex $tap 1]] low high
    lappend centres [expr {($low + $high) / 2}]
  }
  return $centres
}
set pad_delay 30.0
set centres [tap_centres $taps]
set latest [tcl::mathfunc::max {*}$centres]
for {set round 1} {$round <= 4} {incr round} {
  set counts {}
  foreach tap $taps centre $centres {
    set count [expr {int(floor(($latest - $centre) / $pad_delay + 0.5))}]
    lappend counts $count
    if {$count > 0} {
      pad_input [[lindex $tap 0] getInst] $count
    }
  }
  set added [tcl::mathfunc::max 0 {*}$counts]
  utl::info FLW 940 "tap balance round $round: centres [format %.1f [tcl::mathfunc::min {*}$centres]] to [format %.1f [tcl::mathfunc::max {*}$centres]] ps against [format %.1f $latest] ps, [expr [join [lmap count $counts {expr {max(0, $count)}}] +]] buffers added at [format %.1f $pad_delay] ps"
  if {!$added} break
  detailed_placement
  estimate_parasitics -placement
  set before $centres
  set centres [tap_centres $taps]
  set delays {}
  foreach old $before new $centres count $counts {
    if {$count > 0} {
      lappend delays [expr {($new - $old) / $count}]
    }
  }
  set pad_delay [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
}

# partitions' branch
# The top's tree may be delayed ahead of its top node, and each pair node ahead of itself, by
# whole buffers. The counts are chosen that give the least insertion over the top's registers
# and the partitions' with at most 70 ps of skew, since one buffer ahead of the top node took
# 38 ps and left 593.6 ps of insertion for 6 ps less skew (run top-cts-7). A partition's
# registers are taken at its pin's arrival plus its own insertion, 271 ps at the middle over a
# span of 35.1 ps (run chan-route-6).
set ::all_sinks [concat {*}[lmap tap $taps {lindex $tap 1}]]
set pairs {clkbuf_fab_chan0 {u_chan0 u_chan1} clkbuf_fab_chan1 {u_chan2 u_chan3}}
proc pair_centres {pairs} {
  set centres {}
  foreach {pair partitions} $pairs {
    lassign [arrival_span [lmap partition $partitions {string cat $partition /fab_clk}]] low high
    lappend centres [expr {($low + $high) / 2}]
  }
  return $centres
}
set block_spread 35.1
lassign [arrival_span $::all_sinks] low high
set centres [pair_centres $pairs]
set best_key 1e9
for {set top_count 0} {$top_count <= 4} {incr top_count} {
  set flat_low [expr {$low + $top_count * $pad_delay}]
  set flat_high [expr {$high + $top_count * $pad_delay}]
  set pair_counts {}
  foreach centre $centres {
    set best_count 0
    set best_skew 1e9
    for {set count 0} {$count <= 4} {incr count} {
      set middle [expr {$centre + $count * $pad_delay + $::env(BLOCK_CLOCK_LATENCY_PS)}]
      set skew [expr {max($high + $top_count * $pad_delay, $middle + $block_spread / 2) \
        - min($low + $top_count * $pad_delay, $middle - $block_spread / 2)}]
      if {$skew < $best_skew - 0.5} {
        set best_count $count
        set best_skew $skew
      }
    }
    lappend pair_counts $best_count
    set middle [expr {$centre + $best_count * $pad_delay + $::env(BLOCK_CLOCK_LATENCY_PS)}]
    set flat_low [expr {min($flat_low, $middle - $block_spread / 2)}]
    set flat_high [expr {max($flat_high, $middle + $block_spread / 2)}]
  }
  set key [expr {$flat_high + 10 * max(0, $flat_high - $flat_low - 70)}]
  if {$key < $best_key} {
    set best_key $key
    set best [list $top_count $pair_counts $flat_low $flat_high]
  }
}
lassign $best top_count pair_counts flat_low flat_high
if {$top_count > 0} {
  pad_input [$block findInst clkbuf_fab_node] $top_count
}
foreach {pair partitions} $pairs count $pair_counts centre $centres {
  if {$count > 0} {
    pad_input [$block findInst $pair] $count
  }
  utl::info FLW 942 "$partitions at [format %.1f $centre] ps, $count buffers added"
}
utl::info FLW 941 "top tree delayed by $top_count buffers, flat registers expected at [format %.1f $flat_low] to [format %.1f $flat_high] ps"
detailed_placement
estimate_parasitics -placement
lassign [arrival_span $::all_sinks] low high
utl::info FLW 943 "top registers [format %.1f $low] to [format %.1f $high] ps, partition pins at [join [lmap centre [pair_centres $pairs] {format %.1f $centre}] { and }] ps"

# cfg_clk tree
# In shift and capture scan_clk reaches the register file through the cfg_clk mux, whose tree
# the builder makes short, and its registers then launched into the fab_clk registers about
# 400 ps early (run top-route-7: 1,204 shift hold endpoints left after 1,360 delay cells). A
# buffer at the mux takes its loads, and buffers ahead of it bring the cfg_clk registers to
# the middle of the top's, which took the worst shift hold left by the hold stage from
# -395.4 ps to -221.9 ps (run top-route-9). The register file's ports keep their budgets,
# since its port registers all move together.
set cfg_mux [$block findInst u_cfg_clk_mux.u_mux]
set cfg_root [[$cfg_mux findITerm Y] getNet]
set cfg_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] clkbuf_cfg_delay]
set cfg_net [odb::dbNet_create $block clkbuf_cfg_delay_net]
$cfg_net setSigType CLOCK
foreach iterm [$cfg_root getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $cfg_net
  }
}
[$cfg_buffer findITerm A] connect $cfg_root
[$cfg_buffer findITerm Y] connect $cfg_net
$cfg_buffer setLocation {*}[$cfg_mux getLocation]
$cfg_buffer setPlacementStatus PLACED
detailed_placement
estimate_parasitics -placement
set cfg_sinks [clock_sinks $cfg_net]
lassign [arrival_span $cfg_sinks] cfg_low cfg_high
set cfg_count [expr {int(round((($low + $high) - ($cfg_low + $cfg_high)) / 2 / $pad_delay))}]
if {$cfg_count > 0} {
  pad_input $cfg_buffer $cfg_count
  detailed_placement
  estimate_parasitics -placement
}
lassign [arrival_span $cfg_sinks] cfg_new_low cfg_new_high
utl::info FLW 946 "[llength $cfg_sinks] cfg_clk registers from [format %.1f $cfg_low] to [format %.1f $cfg_high] ps, $cfg_count buffers added, now [format %.1f $cfg_new_low] to [format %.1f $cfg_new_high] ps"

# SRAM clock pins
# Each SRAM clock pin gets a buffer of its own beside the tap nearest it, fed from the tap's
# input, and is delayed until it comes 40 ps before the middle of the top's registers. The
# buffer stands at the tap, since a wire from the tap's input to the macro slowed that tap's
# registers by 20 ps (run top-cts-5). The common hook then finds no SRAM pin left to join.
set sram_aim [expr {($low + $high) / 2 - 40}]
set feeds {}
foreach tap $taps {
  set inst [[lindex $tap 0] getInst]
  lappend feeds [concat [$inst getLocation] [[$inst findITerm A] getNet]]
}
set srams {}
foreach entry $::macro_clock_pins {
  lassign $entry iterm
  set box [$iterm getBBox]
  set x [expr {[[[$iterm getInst] getBBox] xMin] - 2 * [$block getDbUnitsPerMicron]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [lindex [lsort -integer -index 0 [lmap feed $feeds {
    list [expr {abs([lindex $feed 0] - $x) + abs([lindex $feed 1] - $y)}] {*}$feed
  }]] 0] distance x y nearest
  set name "clkbuf_fab_sram_[llength $srams]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] $name]
  [$buffer findITerm A] connect $nearest
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $iterm connect $net
  lappend srams [list $buffer "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
set ::macro_clock_pins {}
detailed_placement
estimate_parasitics -placement
foreach sram $srams {
  lassign $sram buffer pin
  set count [expr {int(round(($sram_aim - [get_property [get_pins $pin] arrival_max_rise]) / $pad_delay))}]
  if {$count > 0} {
    pad_input $buffer $count
  }
}
detailed_placement
estimate_parasitics -placement
lassign [arrival_span [lmap sram $srams {lindex $sram 1}]] sram_low sram_high
utl::info FLW 945 "[llength $srams] SRAM clock pins at [format %.1f $sram_low] to [format %.1f $sram_high] ps, aimed at [format %.1f $sram_aim] ps"

# constraints again, reports and timing repair
source $::env(PROJECT_ROOT)/flow/common/post_cts.tcl
