# Partitions' scan_clk pins, in a shift session of their own after the tree
#
# In shift a partition's own test mux takes its scan_clk pin. The scan_clk port's net reached
# the four pins at 28 to 289 ps at FF along a chain of repeaters (run top-route-7), while the
# top's registers take scan_clk through the fab_clk mux and the planned tree at about 465 to
# 541 ps. The partitions' registers therefore launched 200 to 350 ps before the top's: the hold
# stage left 1,213 shift endpoints, most of them the top's return data registers and the link
# data outputs, which a partition drives straight and which have no cell of their own to pad.
#
# Each partition pin gets a buffer beside it, and buffers ahead of that, until the hold slacks
# of the ports that the partition meets straight are even: its link data and scan inputs lose
# what its link data outputs gain as its clock comes later. Those ports take no delay cell at
# this level, so they set the pin. The other paths between the levels are left to the hold
# stage, which runs after this session.
#
# The register file's cfg_clk mux sits by the cfg ports at the west edge, where scan_clk
# enters, while the fab_clk mux sits by the fab_clk pin at the north edge, some 150 ps of wire
# at FF further along the port's net. The tree stage brings the cfg_clk registers to the
# fab_clk registers' middle with buffers, at SS and in the functional modes; in shift at FF
# those buffers are faster than the wire, and the register file launched about 120 ps too
# early (u_regs.req_level into u_regs.u_req_sync at -116.1 ps after the hold stage of run
# top-route-11). Taken from the net where it enters the fab_clk mux, the cfg_clk mux's scan
# input came 286 ps later and the register file captured 155 to 165 ps too late (probe on the
# same database). The cfg_clk mux's scan input is therefore taken, through a buffer beside the
# mux, from the point of the port's net that evens the worst shift hold of the paths that the
# register file launches and of those that it captures. In the functional modes cfg_clk and
# fab_clk are asynchronous, so the mux's scan input is timed only in shift.
source $::env(SCRIPTS_DIR)/util.tcl

# read as the hold stage reads them (flow/common/mode_libraries.tcl)
source $::env(PROJECT_ROOT)/flow/common/mode_libraries.tcl
read_mode_libraries $::env(OBJECTS_DIR)/hold_lib
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)/shift.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# the partition's pins that a port drives straight, and its outputs that drive a port straight
proc straight_ports {partition} {
  set inputs {}
  set outputs {}
  foreach iterm [[[ord::get_db_block] findInst $partition] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![llength [$net getBTerms]]} continue
    if {[[$iterm getMTerm] getName] in {fab_clk scan_clk lclk_f lclk_h}} continue
    if {[$iterm isInputSignal]} {
      lappend inputs [get_pins $partition/[[$iterm getMTerm] getName]]
    } elseif {[$iterm isOutputSignal]} {
      foreach bterm [$net getBTerms] {
        lappend outputs [get_ports [$bterm getName]]
      }
    }
  }
  return [list $inputs $outputs]
}

proc worst_hold {objects} {
  set worst 1e9
  foreach object $objects {
    set slack [get_property $object slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# buffers ahead of the pin's buffer, at its place
proc pad_ahead {buffer count} {
  set block [ord::get_db_block]
  set iterm [$buffer findITerm A]
  set net [$iterm getNet]
  lassign [$buffer getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name "clkbuf_scan_pad_[$buffer getName]_[llength [$block getInsts]]"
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

proc scan_input {mux} {
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [driving_port [$iterm getNet]] eq "scan_clk"} {
      return $iterm
    }
  }
  utl::error FLW 947 "[$mux getName] has no input on the scan_clk port's net"
}
proc driving_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set fab_mux [$block findInst u_fab_clk_mux.u_mux]
set cfg_mux [$block findInst u_cfg_clk_mux.u_mux]
set fab_scan [scan_input $fab_mux]
set cfg_scan [scan_input $cfg_mux]

# the points of the port's net, from the port to the fab_clk mux
set trunk {}
set net [$fab_scan getNet]
while {1} {
  set trunk [linsert $trunk 0 $net]
  if {[llength [$net getBTerms]] || [$net getFirstOutput] eq "NULL"} break
  set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
}

# the register file's registers, below the cfg_clk mux
set cfg_registers {}
set level [list [[$cfg_mux findITerm Y] getNet]]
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
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend cfg_registers $inst
      }
    }
  }
  set level $next
}
set cfg_clocks [get_pins -quiet [lmap inst $cfg_registers {string cat [$inst getName] /CLK}]]
set cfg_data [get_pins -quiet [lmap inst $cfg_registers {string cat [$inst getName] /D}]]
if {![llength $cfg_clocks] || ![llength $cfg_data]} {
  utl::error FLW 947 "no register was found below the cfg_clk mux"
}
proc worst_path_slack {args} {
  set paths [find_timing_paths -path_delay min -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

set cfg_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] clkbuf_scan_cfg]
set net [odb::dbNet_create $block clkbuf_scan_cfg_net]
$net setSigType CLOCK
set port_net [$cfg_scan getNet]
$cfg_scan disconnect
$cfg_scan connect $net
[$cfg_buffer findITerm Y] connect $net
[$cfg_buffer findITerm A] connect $port_net
$cfg_buffer setLocation {*}[$cfg_mux getLocation]
$cfg_buffer setPlacementStatus PLACED
detailed_placement
set best ""
foreach point $trunk {
  [$cfg_buffer findITerm A] disconnect
  [$cfg_buffer findITerm A] connect $point
  estimate_parasitics -placement
  set launch [worst_path_slack -from $cfg_clocks]
  set capture [worst_path_slack -to $cfg_data]
  set worst [expr {min($launch, $capture)}]
  utl::info FLW 949 [format "cfg_clk mux scan input on %s: worst shift hold %.1f ps launched by the register file, %.1f ps captured by it" \
    [$point getName] $launch $capture]
  if {$best eq "" || $worst > [lindex $best 1]} {
    set best [list $point $worst]
  }
}
[$cfg_buffer findITerm A] disconnect
[$cfg_buffer findITerm A] connect [lindex $best 0]
estimate_parasitics -placement
utl::info FLW 949 "cfg_clk mux scan input on [[lindex $best 0] getName]"

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm scan_clk] ne "NULL"} {
    lappend partitions [$inst getName]
  }
}
if {![llength $partitions]} {
  utl::error FLW 947 "no partition with a scan_clk pin was found"
}

set entries {}
foreach partition [lsort $partitions] {
  lassign [straight_ports $partition] inputs outputs
  if {![llength $inputs] || ![llength $outputs]} {
    utl::error FLW 947 "$partition: no straight inputs or outputs were found"
  }
  set in_before [worst_hold $inputs]
  set out_before [worst_hold $outputs]
  set iterm [[$block findInst $partition] findITerm scan_clk]
  set name clkbuf_scan_$partition
  set buffer [odb::dbInst_create $block $pad_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm Y] connect $net
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend entries [list $partition $buffer $inputs $outputs $in_before $out_before]
}
detailed_placement
estimate_parasitics -placement

# Each pad moves both slacks by its fast delay, about 13 ps. The first round takes 16 ps, so
# that it falls short, and up to five later rounds each chain's measured step (after four, run
# top-route-11 left u_chan0's inputs at -60.5 ps and its outputs at -29.7 ps).
set steps [lmap entry $entries {expr {16.0}}]
for {set round 1} {$round <= 6} {incr round} {
  set added 0
  set counts {}
  set gaps {}
  foreach entry $entries step $steps {
    lassign $entry partition buffer inputs outputs
    set gap [expr {([worst_hold $inputs] - [worst_hold $outputs]) / 2}]
    set count [expr {int($round == 1 ? floor($gap / $step) : floor($gap / $step + 0.5))}]
    lappend gaps $gap
    lappend counts $count
    if {$count > 0} {
      pad_ahead $buffer $count
      incr added $count
    }
  }
  if {!$added} break
  detailed_placement
  estimate_parasitics -placement
  set steps [lmap entry $entries step $steps count $counts gap $gaps {
    lassign $entry partition buffer inputs outputs
    set now [expr {([worst_hold $inputs] - [worst_hold $outputs]) / 2}]
    expr {$count > 0 ? max(2.0, ($gap - $now) / $count) : $step}
  }]
}

foreach entry $entries {
  lassign $entry partition buffer inputs outputs in_before out_before
  set pads 0
  set net [[$buffer findITerm A] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [string match clkbuf_scan_pad_* [[$driver getInst] getName]]} {
    incr pads
    set net [[[$driver getInst] findITerm A] getNet]
  }
  utl::info FLW 948 [format "%s/scan_clk: %d pads; worst shift hold of its straight inputs %.1f to %.1f ps, outputs %.1f to %.1f ps" \
    $partition $pads $in_before [worst_hold $inputs] $out_before [worst_hold $outputs]]
}

write_db $::env(RESULTS_DIR)/4_cts.odb
