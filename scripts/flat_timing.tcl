set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report [open $::env(FLAT_REPORT) w]
set failures {}

proc say {text} {
  puts $::report $text
  puts $text
}

proc fail {text} {
  lappend ::failures $text
  say "FLAT FAIL: $text"
}

proc finish {} {
  if {[llength $::failures]} {
    say "FLAT FAIL: [llength $::failures] failures in $::mode at $::corner"
  } else {
    say "FLAT PASS"
  }
  close $::report
  exit [expr {[llength $::failures] > 0}]
}

# A pin that the partition's constraints name must exist in every copy.
proc copy_pins {pattern} {
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} {
    error "no pin matches $pattern"
  }
  return $pins
}

# a report section from a command that writes to the terminal
proc section {title command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  say "\n$title"
  say [string trimright $text]
}

say "flat timing of wtb_top, mode $mode, corner $corner"

# inputs
# The macros have typical views only, in every corner. The standard cell files are those the
# platform's configuration picks for the corner.
set library_dir $::env(FLAT_LIB_DIR)
set libraries {}
foreach flavor $::env(FLAT_VTS) {
  foreach {family version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libraries $library_dir/asap7sc7p5t_${family}_${flavor}_${corner}_nldm_$version
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  lappend libraries $library_dir/$macro.lib
}
set chan_netlist $::env(FLAT_CHAN_NETLIST)
set top_netlist $::env(FLAT_TOP_NETLIST)
set chan_spef [string map [list "{corner}" $corner] $::env(FLAT_CHAN_SPEF)]
set top_spef [string map [list "{corner}" $corner] $::env(FLAT_TOP_SPEF)]
set sdc [string map [list "{mode}" $mode] $::env(FLAT_SDC)]
say "netlists: top $top_netlist, partition $chan_netlist"
say "parasitics: top $top_spef, partition $chan_spef"
say "constraints: $sdc"
set copies $::env(FLAT_LIB_COPIES)
if {$copies eq "none"} {
  say "sequential libraries: the platform's, unchanged"
} else {
  say "sequential libraries: copies without the clock gate's arc condition, in $copies"
}

set missing {}
foreach file [concat $libraries [list $chan_netlist $top_netlist $sdc]] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  foreach file $missing {
    fail "input missing: $file"
  }
  finish
}

set spefs {}
foreach level {top partition} spef [list $top_spef $chan_spef] variable {FLAT_TOP_SPEF FLAT_CHAN_SPEF} {
  if {$spef eq "none"} {
    fail "the parasitics of the $level are missing ($variable=none), so its nets are timed without wires"
  } elseif {![file readable $spef]} {
    fail "the parasitics of the $level are missing: $spef"
  } else {
    dict set spefs $level $spef
  }
}

if {[catch {

# design
# The kit's Liberty files put timing groups on some output pins, which the reader reports as
# thousands of warnings.
suppress_msg 1212

# ASAP7's clock gate times CLK to GCLK by an arc without a condition and by a falling arc under
# the condition below, which holds in shift, where SE is held at 1. OpenSTA then drops the arc
# without a condition, so no rising edge reaches the gated registers. The sequential libraries
# are read from copies without that condition, which sessions side by side write alike, each
# under a name of its own first.
set condition {when : "(ENA) + (!ENA * SE)";}
if {$copies ne "none"} {
  file mkdir $copies
}
foreach library $libraries {
  if {$copies ne "none" && [string match *_SEQ_* [file tail $library]]} {
    set file [open $library]
    set text [read $file]
    close $file
    if {[string first $condition $text] < 0} {
      fail "$library has no clock gate condition to take out"
    }
    set copy $copies/[file tail $library]
    set file [open $copy.[pid] w]
    puts -nonewline $file [string map [list $condition {}] $text]
    close $file
    file rename -force $copy.[pid] $copy
    set library $copy
  }
  read_liberty $library
}
read_verilog $chan_netlist
read_verilog $top_netlist
link_design wtb_top

# the four copies of the partition, and no cell without a timing model
set copies {}
foreach copy {u_chan0 u_chan1 u_chan2 u_chan3} {
  set instance [get_cells -quiet $copy]
  if {![llength $instance]} {
    fail "the top netlist has no $copy"
  } elseif {[get_property $instance ref_name] ne "wtb_chan"} {
    fail "$copy is a [get_property $instance ref_name], not the partition wtb_chan"
  } elseif {![get_property $instance is_hierarchical]} {
    fail "$copy is not linked to the partition's netlist"
  } else {
    lappend copies $copy
  }
}
set cells_of {}
foreach instance [get_cells -hierarchical *] {
  if {![get_property $instance is_hierarchical]} {
    dict incr cells_of [get_property $instance ref_name]
  }
}
dict for {cell count} $cells_of {
  if {![llength [get_lib_cells -quiet */$cell]]} {
    fail "$count instances of $cell have no Liberty view"
  }
}

# parasitics
# The top's SPEF is read first: each partition's SPEF then joins its port nets to the top's wires
# at the partition pins, whereas in the other order the top's part of those nets is dropped.
if {[dict exists $spefs top]} {
  read_spef [dict get $spefs top]
}
if {[dict exists $spefs partition]} {
  foreach copy $copies {
    read_spef -path $copy [dict get $spefs partition]
  }
}

# loaded nets without parasitics, by level
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set bare {top,unannotated 0 top,partial 0 partition,unannotated 0 partition,partial 0}
set examples {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
    set section [expr {$partially eq "" ? "unannotated" : "partial"}]
    continue
  }
  if {$section eq "" || ![regexp {^ (\S+)$} $line -> driver]} continue
  set pin [get_pins -quiet $driver]
  if {$section eq "unannotated" && [llength $pin] && [$pin net] eq "NULL"} continue
  # an input port that nothing reads (the byte offset within a line) has no wire to annotate
  set port [get_ports -quiet $driver]
  if {$section eq "unannotated" && [llength $port]} {
    set port_net [get_nets -quiet $driver]
    if {![llength $port_net] || ![llength [get_pins -quiet -of_objects $port_net]]} continue
  }
  set level [expr {[string match u_chan*/* $driver] ? "partition" : "top"}]
  dict incr bare $level,$section
  if {![dict exists $examples $level,$section] || [llength [dict get $examples $level,$section]] < 5} {
    dict lappend examples $level,$section $driver
  }
}
say "\nnets without parasitics"
say [format "%-10s %12s %12s" level unannotated partial]
foreach level {top partition} {
  say [format "%-10s %12d %12d" $level [dict get $bare $level,unannotated] [dict get $bare $level,partial]]
}
if {[dict size $spefs] == 2} {
  dict for {key count} $bare {
    if {$count} {
      fail "$count drivers of $key nets without parasitics, such as [join [dict get $examples $key] {, }]"
    }
  }
} elseif {[dict get $bare partition,unannotated]} {
  fail "[dict get $bare partition,unannotated] partition drivers have no parasitics, such as\
    [join [dict get $examples partition,unannotated] {, }]"
}

# constraints
# The helper that the mode files source measures the tree only once told that it is built.
set ::clock_tree_built 1
source $sdc

# The partition's own constraints are not part of the top's mode file, which times the partition
# by its view. Its glitch-free mux and crossings are stated again here for each copy, on the
# top's clock names.
set gates {full {1 0} half {0 1} shift {0 0}}
lassign [dict get $gates $mode] gate_f gate_h
foreach copy $copies {
  set channel [string index $copy end]
  set links [get_clocks "lclk_f$channel lclk_h$channel"]
  set_case_analysis $gate_f [copy_pins $copy/u_clk_switch.u_gate_f/B]
  set_case_analysis $gate_h [copy_pins $copy/u_clk_switch.u_gate_h/B]

  # The link reset and the rate request reach only synchronizers in the partition. The top's bounds
  # end at the partition pins, which are no endpoints once the partition is flat.
  set asynchronous [copy_pins "$copy/lrst_n $copy/phy_rate_half"]
  set_max_delay 943 -ignore_clock_latency -through $asynchronous
  set_false_path -hold -through $asynchronous

  # Gray pointers and reset handshakes cross between fab_clk and the link clocks, and the rate
  # request between the two link clocks, each into a two-flop synchronizer.
  set_max_delay 943 -ignore_clock_latency -from [get_clocks fab_clk] -to $links
  set_false_path -hold -from [get_clocks fab_clk] -to $links
  set_max_delay 943 -ignore_clock_latency -from $links -to [get_clocks fab_clk]
  set_false_path -hold -from $links -to [get_clocks fab_clk]
  set_max_delay 943 -ignore_clock_latency -from [get_clocks lclk_f$channel] -to [get_clocks lclk_h$channel]
  set_false_path -hold -from [get_clocks lclk_f$channel] -to [get_clocks lclk_h$channel]
  set_max_delay 943 -ignore_clock_latency -from [get_clocks lclk_h$channel] -to [get_clocks lclk_f$channel]
  set_false_path -hold -from [get_clocks lclk_h$channel] -to [get_clocks lclk_f$channel]

  # A chain that ends in the link domain leaves through scan_out into the next copy or the top,
  # which only shift uses. The partition's own false path to its scan outputs is bounded here
  # instead, like the top's other crossings, since flat it also ends on other copies' link clocks.
  set chain_ends [copy_pins $copy/scan_out*]
  set_max_delay 943 -ignore_clock_latency -from $links -through $chain_ends
  set_false_path -hold -from $links -through $chain_ends
}

# The ring macros have only a typical view, so their arcs take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# registers clocked on their active edge
# A register whose clock pin carries a clock without its active edge has neither setup nor
# hold checks, and shows in no other figure.
set edgeless {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![llength [get_property $pin clocks]]} continue
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set edge [expr {[regexp {^(DFFL|SDFL)} $cell] ? "fall" : "rise"}]
  set arrival [get_property $pin arrival_max_$edge]
  if {$arrival eq "" || abs($arrival) > 1e8} {
    lappend edgeless [get_full_name $pin]
  }
}
say "\nregisters whose clock reaches them without its active edge: [llength $edgeless]"
if {[llength $edgeless]} {
  fail "[llength $edgeless] registers carry a clock without its active edge, such as [join [lrange $edgeless 0 4] {, }]"
}

# slack by clock group
# Setup and hold are judged at SS and FF, the corners of sign-off, and TT is reported only.
say "\nslack by clock group (ps)"
say [format "%-6s %-14s %10s %12s %10s" check group wns tns violating]
set rows 0
set misses {}
foreach side {max min} check {setup hold} {
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    set worst [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1 -endpoint_path_count 1]
    if {![llength $worst]} continue
    set wns [get_property [lindex $worst 0] slack]
    set tns 0.0
    set violating 0
    foreach end [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 100000000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
      set slack [get_property $end slack]
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr violating
      }
    }
    say [format "%-6s %-14s %10.1f %12.1f %10d" $check [string map {" " _} $group] $wns $tns $violating]
    incr rows
    if {$violating && ($corner in {SS FF})} {
      lappend misses "$check in $group: $violating endpoints violate, worst [format %.1f $wns] ps, total [format %.1f $tns] ps"
    }
  }
}
foreach miss $misses {
  fail $miss
}
if {!$rows} {
  fail "no constrained path found"
}

# worst paths each way
foreach side {max min} check {setup hold} {
  set ends [lrange [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
                      -unique_paths_to_endpoint -sort_by_slack] 0 9]
  if {![llength $ends]} {
    fail "no $check path to report"
    continue
  }
  sta::set_report_path_format end
  section "worst $check paths" [list sta::report_path_ends $ends]
  sta::set_report_path_format full_clock
  section "worst $check path" [list sta::report_path_ends [lrange $ends 0 0]]
}

# fab_clk insertion at every flop, top and partitions together
# Each flop's clock pin gives the late arrival of its active edge; the skew is their spread.
if {$corner eq "SS"} {
  set insertion_limit 595.0
  set skew_limit 100.0
  set fall_time [sta::time_sta_ui [[sta::find_clock fab_clk] time fall]]
  set earliest {}
  set latest {}
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {"fab_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(DFFL|SDFL)} $cell]} {
      set arrival [expr {[get_property $pin arrival_max_fall] - $fall_time}]
    } else {
      set arrival [get_property $pin arrival_max_rise]
    }
    incr count
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
  }
  say "\nfab_clk insertion at the flops (ps)"
  if {!$count} {
    say "fab_clk reaches no flop in this mode"
    if {$mode ne "shift"} {
      fail "fab_clk reaches no flop"
    }
  } else {
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    say [format "%-10s %8s %9s %9s %9s" measure flops min max skew]
    say [format "%-10s %8d %9.1f %9.1f %9.1f" insertion $count [lindex $earliest 0] [lindex $latest 0] $skew]
    say "earliest [lindex $earliest 1]"
    say "latest [lindex $latest 1]"
    if {[lindex $latest 0] > $insertion_limit} {
      fail "fab_clk insertion [format %.1f [lindex $latest 0]] ps above $insertion_limit ps"
    }
    if {$skew > $skew_limit} {
      fail "fab_clk skew [format %.1f $skew] ps above $skew_limit ps"
    }
  }
}

# threshold voltage mix of every cell, once a run
if {$::env(FLAT_VT_SHARE)} {
  set flavors {R 0 L 0 SL 0}
  set total 0
  dict for {cell count} $cells_of {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavor]} {
      dict incr flavors $flavor $count
      incr total $count
    }
  }
  say "\nthreshold voltage mix"
  say [format "%-6s %8s %8s %8s %8s %8s" measure cells RVT LVT SLVT slvt_pct]
  if {!$total} {
    fail "no standard cell found"
  } else {
    set share [expr {100.0 * [dict get $flavors SL] / $total}]
    say [format "%-6s %8d %8d %8d %8d %8.1f" vt $total [dict get $flavors R] [dict get $flavors L] [dict get $flavors SL] $share]
    if {$share > 32.0} {
      fail "SLVT share [format %.1f $share]% above 32%"
    }
  }
}

} message]} {
  puts $::errorInfo
  fail "sta stopped: $message"
}
finish
