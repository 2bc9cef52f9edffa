add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M6 straps are the supply pins that the top's M7 straps land on.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The M5 pitch is a third of the ring macros' pitch, with a strap pair 2 um west of each macro.
# The macros' clock buffers stand there in the pin channels, and at a pitch of 5.4 um the
# macro's halo took the nearest strap, so their ground rail ran up to 4.5 um on M1 and M2 and
# dropped 1.16% (run chan-route-6).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ring_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend ring_x [expr {[lindex [$inst getOrigin] 0] / double($dbu)}]
  }
}
set ring_x [lsort -real $ring_x]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_pitch [expr {([lindex $ring_x 1] - [lindex $ring_x 0]) / 3.0}]
set strap_offset [expr {fmod([lindex $ring_x 0] - 2.0 - $core_x, $strap_pitch)}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ring macros, fed through their M4 rails from M5 straps above them
# The core's M5 straps, 5.4 um apart, left the first macro 1.36% below the supply: the macros
# get straps four times as dense, joined to M6 as well.
define_pdn_grid -name ring -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid ring -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid ring -layers {M4 M5}
add_pdn_connect -grid ring -layers {M5 M6}
