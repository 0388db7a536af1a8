# ============================================================================
# place.tcl: placement steps for every level
# ============================================================================

# Timing-driven global placement; returns the final overflow
proc place_global {density} {
  utl::teeStringBegin
  global_placement -timing_driven -density $density
  set log [utl::teeStringEnd]
  set overflow ""
  foreach {match value} [regexp -all -inline -line {^\s*\d+\s*\|\s*([0-9.]+)\s*\|} $log] {
    set overflow $value
  }
  return $overflow
}

# Electrical repair, setup repair over the loaded corners, legalization
proc place_repair_and_legalize {} {
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  detailed_placement
  optimize_mirroring
  check_placement -verbose
}
