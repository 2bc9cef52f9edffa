set source_sdc $::env(HANDOFF_SOURCE)
set output $::env(HANDOFF_OUT)
set helper /opt/signoff/sdc.tcl
set corners {SS TT FF}
source [file dirname [info script]]/views_libraries.tcl

# The mode's constraints, with every file it sources inlined except the sign-off helper, whose
# procedure at_mean_arrival is evaluated here on the final layout and written out as its words.
set file [open $source_sdc]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file

# layout and parasitics, every corner in one session, so that the reference register that the
# helper picks is nearest the mean at every corner
define_corners {*}$corners
suppress_message STA 1212
foreach corner $corners {
  foreach library [corner_libraries $corner] {
    read_liberty -corner $corner $library
  }
}
read_db $::env(HANDOFF_ODB)
foreach corner $corners {
  set spef [string map [list "{corner}" $corner] $::env(HANDOFF_SPEF)]
  read_spef -corner $corner $spef
}

source $helper
set ::clock_tree_built 1
set ::helper_calls {}
rename at_mean_arrival helper_at_mean_arrival
proc at_mean_arrival {clock} {
  set words [helper_at_mean_arrival $clock]
  lappend ::helper_calls [list $clock $words]
  return $words
}

# The mode file is evaluated with the helper already loaded; its source line is skipped so that
# the wrapper above stays in place.
set evaluated {}
foreach line $lines {
  if {[regexp "^\\s*source\\s+$helper\\s*$" $line]} {
    continue
  }
  lappend evaluated $line
}
cd $::env(HANDOFF_ROOT)
uplevel #0 [join $evaluated "\n"]

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# the words of one helper call, with the figures that they stand for
proc reference_words {variable call indent} {
  lassign $call clock words
  set options [dict create {*}$words]
  set text {}
  if {![dict exists $options -reference_pin]} {
    error "at_mean_arrival $clock gave no reference pin ($words); the clock has no built tree here"
  }
  set pin [dict get $options -reference_pin]
  set pin_name [get_full_name $pin]
  lassign [::clock_arrival::measure $clock] name registers means
  set reference [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $name]
  set count [regsub -all {(\d)(?=(\d{3})+$)} [dict size $registers] {\1,}]
  lappend text "${indent}# The $name budgets below count from the mean arrival of $name at its $count registers"
  lappend text "${indent}# on this layout. The register clock pin nearest that mean at every corner stands for it, so"
  lappend text "${indent}# a delay of D against it is D plus the mean after the $name pin edge (ps):"
  lappend text "${indent}#   corner  mean arrival  reference pin"
  foreach corner $::corners {
    lappend text [format "%s#   %-6s  %12s  %13s" $indent $corner [ps [dict get $means $corner]] [ps [dict get $reference $corner]]]
  }
  lappend text "${indent}set $variable \[list -clock $name -reference_pin \[get_pins {$pin_name}\]\]"
  return $text
}

set written {}
set count 0
foreach line $lines {
  if {[regexp "^\\s*source\\s+$helper\\s*$" $line]} {
    continue
  }
  if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line -> indent variable clock]} {
    set call [lindex $::helper_calls $count]
    if {[lindex $call 0] ne $clock} {
      error "helper call $count was for '[lindex $call 0]', the line asks for $clock: $line"
    }
    lappend written {*}[reference_words $variable $call $indent]
    incr count
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff} $line]} {
    error "a use of the sign-off helper that this script does not write out: $line"
  }
  lappend written $line
}
if {$count != [llength $::helper_calls]} {
  error "the mode file called at_mean_arrival [llength $::helper_calls] times, and $count calls were written out"
}

set file [open $output w]
foreach line [split $::env(HANDOFF_HEADER) "\n"] {
  puts $file "# $line"
}
puts $file ""
puts $file [join $written "\n"]
close $file
puts "handoff_sdc: $output, $count reference pins written out"
