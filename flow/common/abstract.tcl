source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(FLOW_STAGE).odb

# Both link clocks reach the link domain here, so the view has arcs for either rate. The
# constraints set no driving cell, since the model would count it into every arc.
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)/abstract.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set built [expr {[string compare $::env(FLOW_STAGE) 4] >= 0}]
if {$built} {
  set_propagated_clock [all_clocks]
}
if {[file exists $::env(RESULTS_DIR)/$::env(FLOW_STAGE).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(FLOW_STAGE).spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 940 "a timing view is written with one corner loaded, not $corner"
}
file mkdir $::env(ABSTRACT_DIR)
set view $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $view

# Before the tree is built, the model's clock tree paths are the delay of the unbuffered clock
# nets (several ns), which the top would subtract from every boundary path while its own
# clocks are still ideal. Those groups are dropped, so the view is of ideal clocks throughout.
if {!$built} {
  set file [open $view]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set group {}
  set dropped 0
  foreach line $lines {
    if {$group eq {} && [regexp {^ {6}timing\(\) \{$} $line]} {
      set group [list $line]
      continue
    }
    if {$group ne {}} {
      lappend group $line
      if {[regexp {^ {6}\}$} $line]} {
        if {[regexp {timing_type : (min|max)_clock_tree_path;} [join $group "\n"]]} {
          incr dropped
        } else {
          lappend kept {*}$group
        }
        set group {}
      }
      continue
    }
    lappend kept $line
  }
  if {$dropped == 0} {
    utl::error FLW 941 "no clock tree paths found in $view"
  }
  set file [open $view w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  utl::info FLW 942 "$dropped clock tree paths dropped from $view"
}
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
