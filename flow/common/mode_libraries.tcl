# ASAP7's clock gate times CLK to GCLK by an arc without a condition and by a falling arc under
# "(ENA) + (!ENA * SE)". With SE held at 1 that condition holds, so OpenSTA drops the arc without
# a condition, GCLK gets no rising edge, and in shift every gated register would go untimed.
# Sessions that time the test modes read copies of the sequential libraries without that
# condition, each in the folder that it names, since some run side by side.
proc read_mode_libraries {library_dir} {
  file mkdir $library_dir
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      if {[string match *_SEQ_* [file tail $library]]} {
        set file [open $library]
        set text [read $file]
        close $file
        if {[string first {when : "(ENA) + (!ENA * SE)";} $text] < 0} {
          utl::error FLW 965 "$library has no clock gate condition to take out"
        }
        set library $library_dir/[file tail $library]
        set file [open $library w]
        puts -nonewline $file [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
        close $file
      }
      read_liberty -corner $corner $library
    }
  }
}
