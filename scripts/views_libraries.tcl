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

  # ASAP7's clock gate times its clock arc only when "(ENA) + (!ENA * SE)", which OpenSTA never
  # takes as met with SE held at 1, so in shift every gated register would go untimed. The
  # sequential libraries are read from copies without that condition, as the flow's hold stage
  # reads them.
  set copies [expr {[info exists ::env(VIEWS_LIB_COPIES)] ? $::env(VIEWS_LIB_COPIES) : "/tmp/wtb_views_liberty"}]
  file mkdir $copies
  set read {}
  foreach library $libraries {
    if {[string match *_SEQ_* [file tail $library]]} {
      set copy $copies/[file tail $library]
      if {![file exists $copy]} {
        set file [open $library]
        set text [read $file]
        close $file
        if {[string first {when : "(ENA) + (!ENA * SE)";} $text] < 0} {
          error "$library has no clock gate condition to take out"
        }
        set file [open $copy.[pid] w]
        puts -nonewline $file [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
        close $file
        file rename -force $copy.[pid] $copy
      }
      set library $copy
    }
    lappend read $library
  }
  return $read
}
