# The kit's Liberty files of one corner (SS, TT or FF), in every threshold voltage that the flow
# uses, then the macros' views. The SRAM and register file macros have a typical view alone, and a
# hardened partition's view of the corner comes from VIEWS_MACRO_LIBS, whose paths name the corner
# as {corner} (SS) or as the flow does, {flow_corner} (slow).
proc corner_libraries {corner} {
  set directory $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libraries {}
  foreach flavor {LVT RVT SLVT} {
    foreach {family version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      lappend libraries $directory/asap7sc7p5t_${family}_${flavor}_${corner}_nldm_$version
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    lappend libraries $directory/$macro.lib
  }
  if {[info exists ::env(VIEWS_MACRO_LIBS)]} {
    foreach pattern $::env(VIEWS_MACRO_LIBS) {
      set flow_corner [dict get {SS slow TT typical FF fast} $corner]
      lappend libraries [string map [list "{corner}" $corner "{flow_corner}" $flow_corner] $pattern]
    }
  }
  foreach library $libraries {
    if {![file readable $library]} {
      error "Liberty file missing: $library"
    }
  }
  return $libraries
}
