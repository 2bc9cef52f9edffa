# The link ports are placed under the partitions' own pins, so the macros go first.
source $::env(PROJECT_ROOT)/flow/wtb_top/macros.tcl
source $::env(PROJECT_ROOT)/flow/wtb_top/pins.tcl
