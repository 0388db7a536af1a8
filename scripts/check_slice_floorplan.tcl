# ============================================================================
# check_slice_floorplan.tcl: placed slice against floorplan and scan targets
# ============================================================================

# openroad -exit check_slice_floorplan.tcl, with CHECK_DATABASE naming the
# placed database. Exits non-zero on any failure that signoff/pending does
# not list.

source flow/common/scan.tcl

set database $::env(CHECK_DATABASE)
if {![file exists $database]} {
  puts "FAIL no database at $database"
  exit 1
}
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
set misses 0

# A miss that signoff/pending lists under the given row is printed as a
# listed miss, as the sign-off tool's open items are, and does not fail the
# check; CHECK_PENDING may name another list
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]

proc listed {row} {
  global pending_file
  if {![file exists $pending_file]} {
    puts "FAIL no pending list at $pending_file"
    exit 1
  }
  set channel [open $pending_file r]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach line $lines {
    if {[lindex [regexp -all -inline {\S+} $line] 0] eq $row} {
      return 1
    }
  }
  return 0
}

proc result {name passed detail {row ""}} {
  global failures misses
  if {$passed} {
    puts [format "PASS %-22s %s" $name $detail]
  } elseif {$row ne "" && [listed $row]} {
    puts [format "MISS %-22s %s, listed in signoff/pending as %s" $name $detail $row]
    incr misses
  } else {
    puts [format "FAIL %-22s %s" $name $detail]
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cells, taps and macros over the core
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
lassign $::env(SLICE_UTILIZATION_BAND) lowest highest
result utilization [expr {$utilization >= $lowest && $utilization <= $highest}] \
  [format "%.1f%% (band %s to %s%%)" $utilization $lowest $highest] utilisation

# ----------------------------------------------------------------------------
# Banks: count, column, order, orientation
# ----------------------------------------------------------------------------

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
result bank_count [expr {[llength $banks] == 4}] "[llength $banks] banks"

# One column at the west edge of the core, plane 0 at the north
set column_ok 1
set previous_bottom ""
foreach name $banks {
  set box [[$block findInst $name] getBBox]
  if {[microns [expr {[$box xMin] - [$core xMin]}]] > 1.0} {
    set column_ok 0
  }
  if {$previous_bottom ne "" && [$box yMax] > $previous_bottom} {
    set column_ok 0
  }
  set previous_bottom [$box yMin]
}
result bank_column $column_ok "west edge, plane 0 to 3 from north to south"

# Every signal pin of a bank on its east edge, facing the spine
set facing_ok 1
foreach name $banks {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    set facing_ok 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[[$iterm getBBox] xMax] != [$box xMax]} {
      set facing_ok 0
      break
    }
  }
}
result bank_orientation $facing_ok "pins on the east edge of every bank, placement fixed"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Every bank inside a hard placement blockage that reaches at least 3 um
# east and 2 um on the other sides, and no cell in it
set halo_ok 1
set intruders {}
foreach name $banks {
  set box [[$block findInst $name] getBBox]
  set x1 [expr {max([$die xMin], [$box xMin] - round(2.0 * $dbu))}]
  set y1 [expr {max([$die yMin], [$box yMin] - round(2.0 * $dbu))}]
  set x2 [expr {[$box xMax] + round(3.0 * $dbu)}]
  set y2 [expr {min([$die yMax], [$box yMax] + round(2.0 * $dbu))}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set keep [$blockage getBBox]
    if {![$blockage isSoft] && [$keep xMin] <= $x1 && [$keep yMin] <= $y1 && [$keep xMax] >= $x2 && [$keep yMax] >= $y2} {
      set covered 1
    }
  }
  if {!$covered} {
    set halo_ok 0
  }
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
      continue
    }
    set cell [$other getBBox]
    if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} {
      lappend intruders [$other getName]
    }
  }
}
result bank_halos $halo_ok "hard blockage 3 um east and 2 um on the other sides of every bank"
result keep_outs [expr {![llength $intruders]}] \
  "[llength $intruders] cells in bank halos[expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every signal pin on the east edge, on M4 or M6
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend misplaced [$bterm getName]
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] != [$die xMax] || [[$box getTechLayer] getName] ni {M4 M6}} {
        lappend misplaced [$bterm getName]
      }
    }
  }
}
result pin_edge [expr {![llength $misplaced]}] \
  "[llength $misplaced] pins off the east edge or off M4 and M6[expr {[llength $misplaced] ? ", first [lindex $misplaced 0]" : ""}]"

proc pin_y {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Receive pins of plane p within the height of bank p
foreach name $banks plane {0 1 2 3} {
  set box [[$block findInst $name] getBBox]
  set outside {}
  foreach bterm [$block getBTerms] {
    set pin [$bterm getName]
    if {![string match "rx${plane}_data*" $pin] && $pin ni [list "rx_valid\[$plane\]" "rx_first\[$plane\]" "rx_credit\[$plane\]"]} {
      continue
    }
    if {![llength [$bterm getBPins]]} {
      lappend outside $pin
      continue
    }
    set y [pin_y $pin]
    if {$y < [$box yMin] || $y > [$box yMax]} {
      lappend outside $pin
    }
  }
  result receive_pins_$plane [expr {![llength $outside]}] \
    "[llength $outside] plane $plane pins outside bank $plane[expr {[llength $outside] ? ", first [lindex $outside 0]" : ""}]"
}

# Release, slot, configuration, clock, reset and scan pins at mid-height
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set reach [expr {round(25.0 * $dbu)}]
set away {}
foreach bterm [$block getBTerms] {
  set pin [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [regexp {^rx} $pin] || ![llength [$bterm getBPins]]} {
    continue
  }
  if {abs([pin_y $pin] - $middle) > $reach} {
    lappend away $pin
  }
}
result middle_pins [expr {![llength $away]}] \
  "[llength $away] pins beyond 25 um of mid-height[expr {[llength $away] ? ", first [lindex $away 0]" : ""}]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_level [[$tech findLayer M6] getRoutingLevel]
set layer_ok [expr {[$block getMaxRoutingLayer] == $top_level && $::env(MAX_ROUTING_LAYER) eq "M6"}]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        set layer_ok 0
      }
    }
  }
}
result routing_layers $layer_ok "signals and supplies on M6 and below"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Every flop a scan flop, with its scan enable connected
set scan_flops 0
set loose_enables 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
      incr loose_enables
    }
  }
}
set plain [non_scan_flops]
result scan_flops [expr {$scan_flops > 0 && ![llength $plain] && !$loose_enables}] \
  "$scan_flops SDFH flops, [llength $plain] other flops, $loose_enables without scan enable"

if {$failures} {
  puts "SLICE FLOORPLAN FAIL: $failures checks"
  exit 1
}
if {$misses} {
  puts "SLICE FLOORPLAN PASS with $misses listed [expr {$misses == 1 ? "miss" : "misses"}]"
} else {
  puts "SLICE FLOORPLAN PASS"
}
