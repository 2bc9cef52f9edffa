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
source $::env(SCRIPTS_DIR)/util.tcl

# read as the hold stage reads them: the clock gate's arc condition leaves gated registers
# untimed in shift (flow/common/hold_pad.tcl)
set library_dir $::env(OBJECTS_DIR)/hold_lib
file mkdir $library_dir
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    if {[string match *_SEQ_* [file tail $library]]} {
      set file [open $library]
      set text [read $file]
      close $file
      set library $library_dir/[file tail $library]
      set file [open $library w]
      puts -nonewline $file [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
      close $file
    }
    read_liberty -corner $corner $library
  }
}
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
# that it falls short, and the later rounds each chain's measured step.
set steps [lmap entry $entries {expr {16.0}}]
for {set round 1} {$round <= 4} {incr round} {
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
