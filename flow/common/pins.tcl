proc pin_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {![llength $names]} {
    utl::error FLW 910 "no port matches $patterns"
  }
  return [lsort -dictionary $names]
}

# Places groups of ports in order along one edge between from and to (um, west to east or south
# to north). Every port gets the same share of tracks, two tracks at least, so a group's span
# follows its size.
proc place_pin_row {edge layer from to groups} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  set length 0.192

  if {$edge in {north south}} {
    set tracks [$grid getGridX]
    set pin_size [list $width $length]
  } else {
    set tracks [$grid getGridY]
    set pin_size [list $length $width]
  }
  set low [expr {round($from * $dbu)}]
  set high [expr {round($to * $dbu)}]
  set usable {}
  foreach track $tracks {
    if {$track >= $low && $track <= $high} {
      lappend usable $track
    }
  }
  set names [concat {*}$groups]
  set count [llength $names]
  if {[llength $usable] < 2 * $count} {
    utl::error FLW 911 "$count ports need [expr {2 * $count}] $layer tracks between $from and $to um on the $edge edge, found [llength $usable]"
  }

  set step [expr {double([llength $usable]) / $count}]
  set index 0
  foreach name $names {
    set track [lindex $usable [expr {int($index * $step + $step / 2.0)}]]
    set along [expr {$track / double($dbu)}]
    switch $edge {
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
      west { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $pin_size \
      -force_to_die_boundary
    incr index
  }
}

proc check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    utl::error FLW 912 "[llength $missing] ports have no place: [lrange $missing 0 20]"
  }
}
