# ASAP7's clock gate times its clock arc only when "(ENA) + (!ENA * SE)", which OpenSTA never
# takes as met with SE held at 1, so in shift every gated register went untimed. Sessions that
# time the test modes read copies of the sequential libraries without that condition, each in
# the folder that it names, since some run side by side.
proc read_mode_libraries {library_dir} {
  file mkdir $library_dir
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      if {[string match *_SEQ_* [file tail $library]]} {
        set file [open $library]
        set text [read $file]
        close $file
        set library $library_dir/[file tail $library]
        set file [open $library w]
        puts -nonewline $file [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
        close $file
      }
      read_liberty -corner $corner $library
    }
  }
}
