source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(FLOW_STAGE).odb
source_env_var_if_exists FLOW_DAMAGE_TCL

set mode $::env(FLOW_MODE)
set failures {}

# constraints of the mode, each name matching something
utl::teeStringBegin
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)/$mode.sdc
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp {STA-03(49|51|53|61|63|66)} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# every endpoint constrained
# OpenSTA passes no edge through an ICG whose SE is held at 1, which would leave every register
# behind a clock gate unclocked in shift mode. The check frees scan_en there, so the gates pass
# scan_clk as they do on silicon.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock scan_clk [get_ports scan_en]
}
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_log [utl::teeStringEnd]
set listing ""
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> listing]} continue
  if {![regexp {^  (\S+)$} $line -> name]} {
    set listing ""
    continue
  }
  if {$listing ne ""} {
    lappend failures "$listing: $name"
  }
}

# macros legal
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# supplies connected
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
# Before detailed placement the cells sit off their rails, so the grid is checked on its own there.
set grid_args {}
if {[string compare $::env(FLOW_STAGE) 3_5] < 0} {
  set grid_args -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_args} message]} {
    lappend failures "supply $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 40] {
    puts "FLOW CHECK FAIL $mode: $failure"
  }
  utl::error FLW 930 "[llength $failures] flow checks failed in mode $mode"
}
puts "FLOW CHECK PASS $mode"
