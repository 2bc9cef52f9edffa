# The hold stage sets every cell that it locked around its own legalization back to PLACED,
# the taps among them, and detailed placement at global routing then moved taps up to a row
# away (run chan-route-7), so they are locked again here.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    $inst setPlacementStatus LOCKED
  }
}
