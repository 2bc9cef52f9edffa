source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl

# partition ports without port buffers
# The link ports run from the south edge straight up to the partition pins above them, where
# the partition registers them behind buffers of its own. The flow's port buffers found no room
# under the partitions and stood beside them, which sent some 2,200 nets sideways over the
# partitions, where only M7 is free, and global routing overflowed there. They are taken out.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(lnk\d_|lclk_[fh]\d|lrst_n\d|phy_)} [$bterm getName]]} continue
  set port_net [$bterm getNet]
  set buffers {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  foreach buffer $buffers {
    set inner "NULL"
    foreach pin [$buffer getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && $net ne $port_net && [$net getSigType] eq "SIGNAL"} {
        set inner $net
      }
    }
    if {$inner eq "NULL"} continue
    set loads {}
    set partitions_only 1
    foreach pin [$inner getITerms] {
      if {[$pin getInst] eq $buffer} continue
      if {[[[$pin getInst] getMaster] getName] ne "wtb_chan"} {
        set partitions_only 0
      }
      lappend loads $pin
    }
    if {!$partitions_only || ![llength $loads]} continue
    foreach pin $loads {
      $pin disconnect
      $pin connect $port_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $inner
    incr removed
  }
}
utl::info FLW 936 "$removed port buffers between the top's link ports and the partitions removed"
