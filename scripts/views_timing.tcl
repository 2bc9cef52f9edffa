set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set side $::env(VIEWS_SIDE)
source [file dirname [info script]]/views_libraries.tcl

# the top with its partitions as Liberty views (abstract) or as their netlists (flat)
suppress_msg 1212
set libraries [corner_libraries $corner]
if {$side eq "abstract"} {
  lappend libraries [string map [list "{corner}" $corner] $::env(VIEWS_CHAN_LIB)]
}
foreach library $libraries {
  if {![file readable $library]} {
    error "input missing: $library"
  }
  read_liberty $library
}
if {$side eq "flat"} {
  read_verilog $::env(VIEWS_CHAN_NETLIST)
}
read_verilog $::env(VIEWS_TOP_NETLIST)
link_design wtb_top

set copies {u_chan0 u_chan1 u_chan2 u_chan3}
foreach copy $copies {
  set instance [get_cells -quiet $copy]
  if {![llength $instance] || [get_property $instance ref_name] ne "wtb_chan"} {
    error "the top netlist has no partition $copy"
  }
  if {[get_property $instance is_hierarchical] != ($side eq "flat")} {
    error "$copy is [expr {$side eq "flat" ? "not linked to the partition's netlist" : "not a Liberty view"}]"
  }
}

# The top's parasitics first, so that each partition's own then joins its port nets at the pins.
read_spef [string map [list "{corner}" $corner] $::env(VIEWS_TOP_SPEF)]
if {$side eq "flat"} {
  foreach copy $copies {
    read_spef -path $copy [string map [list "{corner}" $corner] $::env(VIEWS_CHAN_SPEF)]
  }
}

source $::env(VIEWS_TOP_SDC)

# Flat, the partition's glitch-free mux and ring macros are stated again for each copy, as its
# own constraints have them; its crossings end on no boundary pin that is compared here.
if {$side eq "flat"} {
  set gates {full {1 0} half {0 1} shift {0 0}}
  lassign [dict get $gates $mode] gate_f gate_h
  foreach copy $copies {
    set_case_analysis $gate_f [get_pins $copy/u_clk_switch.u_gate_f/B]
    set_case_analysis $gate_h [get_pins $copy/u_clk_switch.u_gate_h/B]
  }
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Each data pin of each copy is judged by the slack of the paths that cross it. For an input
# that is the check at the view's pin, or the worst load inside the copy when flat; for an output
# it is the worst load on the top's side in either case.
proc slack_text {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return inf
  }
  return [format %.2f $value]
}

proc worst {pins property} {
  set result ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack eq "" || abs($slack) > 1e20} continue
    if {$result eq "" || $slack < $result} {
      set result $slack
    }
  }
  return $result
}

proc loads {net inside copy} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
    if {[string match $copy/* [get_full_name $pin]] != $inside} continue
    lappend found $pin
  }
  if {!$inside} {
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} {
        lappend found $port
      }
    }
  }
  return $found
}

set skipped {fab_clk lclk_f lclk_h scan_clk lrst_n phy_rate_half rate_ack link_req scan_mode scan_en scan_in* scan_out* VDD VSS}
set report [open $::env(VIEWS_OUT) w]
puts $report "copy\tpin\tdirection\tsetup\thold\tloads"
set count 0
foreach copy $copies {
  foreach pin [get_pins $copy/*] {
    set port [string range [get_full_name $pin] [string length $copy/] end]
    set skip 0
    foreach pattern $skipped {
      if {[string match $pattern $port]} {
        set skip 1
      }
    }
    if {$skip} continue
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      if {$side eq "abstract"} {
        set judged [list $pin]
      } else {
        set judged [loads [get_nets $copy/$port] 1 $copy]
      }
    } elseif {$direction eq "output"} {
      set judged [loads [get_nets -of_objects $pin] 0 $copy]
    } else {
      continue
    }
    set setup [slack_text [worst $judged slack_max]]
    set hold [slack_text [worst $judged slack_min]]
    puts $report "$copy\t$port\t$direction\t$setup\t$hold\t[llength $judged]"
    incr count
  }
}
close $report
puts "views_timing: $side, $mode at $corner, $count pins in $::env(VIEWS_OUT)"
