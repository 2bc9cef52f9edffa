# Delay cells for hold by the deficit, each about as slow as the deficit at FF, with its delay
# at SS and 10 ps more as the setup that it takes.
set delay_cells {
  12 HB1xp67_ASAP7_75t_L 36
  18 HB2xp67_ASAP7_75t_L 47
  25 HB3xp67_ASAP7_75t_L 59
  1e9 HB4xp67_ASAP7_75t_L 72
}

# the cell for a deficit, or the largest smaller one that the setup slack allows (ps); none
# where the setup slack allows none
proc delay_cell {deficit setup_slack} {
  set cell ""
  foreach {bound candidate slow_delay} $::delay_cells {
    if {$setup_slack < $slow_delay} break
    set cell $candidate
    if {$deficit <= $bound} break
  }
  return $cell
}

# worst hold and least setup of each pin over the ECO's mode lists (flow/common/eco_mode.tcl), in
# ps; an endpoint that no pin can pad is keyed by its own name behind a "-"
proc mode_lists {pin_of} {
  set hold {}
  set setup {}
  foreach mode_name $::env(FLOW_MODES) {
    set file [open $::env(RESULTS_DIR)/eco_hold_$mode_name.tsv]
    while {[gets $file line] >= 0} {
      lassign [split $line "\t"] pin slack endpoint
      set pin [$pin_of $pin $endpoint]
      set key [expr {$pin eq "" ? "-$endpoint" : $pin}]
      if {![dict exists $hold $key] || $slack < [lindex [dict get $hold $key] 0]} {
        dict set hold $key [list $slack $endpoint $mode_name]
      }
    }
    close $file
    set file [open $::env(RESULTS_DIR)/eco_setup_$mode_name.tsv]
    while {[gets $file line] >= 0} {
      lassign [split $line "\t"] pin slack
      if {![dict exists $setup $pin] || $slack < [dict get $setup $pin]} {
        dict set setup $pin $slack
      }
    }
    close $file
  }
  return [list $hold $setup]
}

# A macro's bus pin is found by its name as it stands, and the brackets of an instance name only
# escaped.
proc find_pin {name} {
  set at [string last / $name]
  set inst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$at - 1}]]]
  set pin [get_pins -quiet "$inst/[string range $name [expr {$at + 1}] end]"]
  if {$pin eq ""} {
    set pin [get_pins -quiet "$inst/[string map {[ \\[ ] \\]} [string range $name [expr {$at + 1}] end]]"]
  }
  return $pin
}
