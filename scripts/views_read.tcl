set level $::env(VIEWS_LEVEL)
set failures 0

proc fail {text} {
  incr ::failures
  puts "VIEWS READ FAIL: $text"
}

# abstract, read as a placer reads it
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(VIEWS_LEF)
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  fail "the LEF holds no macro $level"
  exit 1
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set signals {}
set supplies {}
foreach terminal [$master getMTerms] {
  if {[$terminal getSigType] in {POWER GROUND}} {
    lappend supplies [$terminal getName]
  } else {
    dict set signals [$terminal getName] [string tolower [$terminal getIoType]]
  }
}
puts [format "LEF: %s, %.3f by %.3f um, class %s, %d signal pins, supplies %s" $level \
  [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}] \
  [$master getType] [dict size $signals] [join [lsort $supplies] ", "]]
if {[$master getType] ne "BLOCK"} {
  fail "$level is of class [$master getType], not BLOCK"
}
if {[lsort $supplies] ne {VDD VSS}} {
  fail "$level has supply pins [lsort $supplies], not VDD and VSS"
}

# each corner's timing model, in a library of its own
foreach corner {SS TT FF} {
  set path [string map [list "{corner}" $corner] $::env(VIEWS_LIB)]
  if {[catch {read_liberty $path} message]} {
    fail "$path does not read: $message"
    continue
  }
  set cells [get_lib_cells -quiet ${level}_$corner/$level]
  if {[llength $cells] != 1} {
    fail "$path holds no cell $level in library ${level}_$corner"
    continue
  }
  set cell [lindex $cells 0]
  set pins {}
  foreach port [get_lib_pins -quiet ${level}_$corner/$level/*] {
    set name [get_name $port]
    if {[$port is_bus] || [$port is_bundle] || $name in $supplies} continue
    dict set pins $name [get_property $port direction]
  }
  set missing [lsort [lmap name [dict keys $signals] {expr {[dict exists $pins $name] ? [continue] : $name}}]]
  set extra [lsort [lmap name [dict keys $pins] {expr {[dict exists $signals $name] ? [continue] : $name}}]]
  set turned {}
  dict for {name direction} $pins {
    if {[dict exists $signals $name] && [dict get $signals $name] ne $direction} {
      lappend turned "$name ([dict get $signals $name] in the LEF, $direction here)"
    }
  }
  set ends {}
  set arcs 0
  foreach arcs_of [$cell timing_arc_sets] {
    dict set ends [[$arcs_of to] name] 1
    incr arcs
  }
  set bare [lsort [lmap name [dict keys $pins] {
    expr {[dict get $pins $name] eq "output" && ![dict exists $ends $name] ? $name : [continue]}
  }]]
  puts "$corner: $path, [dict size $pins] pins, $arcs arc sets, [dict size $ends] pins with arcs"
  foreach {list text} [list $missing "LEF pins without a pin in the model" $extra "model pins without a LEF pin" \
                         $turned "pins of another direction" $bare "outputs without an arc"] {
    if {[llength $list]} {
      fail "$corner: [llength $list] $text, such as [join [lrange $list 0 4] {, }]"
    }
  }
}

if {$failures} {
  puts "VIEWS READ FAIL: $failures failures"
  exit 1
}
puts "VIEWS READ PASS"
