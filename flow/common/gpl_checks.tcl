# ============================================================================
# gpl_checks.tcl: flow checks after global placement, for CI
# ============================================================================

# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply. CHECK_LEVEL and CHECK_STAGE name
# the database.

source flow/common/session.tcl
source flow/common/power.tcl

set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

stage_open [stage_file $level $stage] {} 0

# Constraints that match nothing
# OpenSTA only warns where a name matches no object, so every STA warning
# while the SDC is read counts as a failure.
utl::teeStringBegin
set read_error [catch {read_sdc $::env(SDC_FILE)} message]
set log [utl::teeStringEnd]
if {$read_error} {
  fail "the SDC stops with: $message"
}
foreach line [split $log \n] {
  if {[regexp {WARNING STA-\d+} $line]} {
    fail "SDC: $line"
  }
}

# Unconstrained endpoints
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set log [utl::teeStringEnd]
foreach line [split $log \n] {
  if {[regexp {WARNING|unconstrained|no clock|loop} $line]} {
    fail "timing setup: $line"
  }
}

# Macros: placed and fixed, inside the die, on the grid, apart
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid at ($x, $y)"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Legal standard cell placement
# Global placement leaves cells off the rows, where no rail reaches them, so
# this session legalizes them first; nothing is saved.
if {[catch {detailed_placement} message]} {
  fail "detailed_placement: $message"
}
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# Supplies
set loose [unconnected_supplies]
if {[llength $loose]} {
  fail "[llength $loose] supply pins on no net, first [lindex $loose 0]"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}

if {[llength $failures]} {
  puts "GPL CHECKS FAIL: [llength $failures] failures"
  exit 1
}
puts "GPL CHECKS PASS"
