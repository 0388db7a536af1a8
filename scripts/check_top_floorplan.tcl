# ============================================================================
# check_top_floorplan.tcl: holds the placed rsq_top to its floorplan
# ============================================================================

# CHECK_DATABASE names the database, by default the placed top
set odb build/rsq_top/stages/7_place.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set odb $::env(CHECK_DATABASE)
}
read_db $odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set failures 0

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Limits
set max_channel   12.0
set corner_reach  10.0
set max_signal_layer M7

# Partitions: place, orientation, pins toward the spine
set partitions {u_slice0 {north west R0} u_slice1 {north east MY} u_slice2 {south west R0} u_slice3 {south east MY}}
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
dict for {name expected} $partitions {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "$name: partition missing"
    continue
  }
  lassign $expected row side orientation
  set box [$inst getBBox]
  dict set boxes $name $box
  if {[$inst getOrient] ne $orientation} {
    fail "$name: orientation [$inst getOrient], expected $orientation"
  }
  set is_north [expr {[$box yMin] > $centre_y}]
  set is_west  [expr {[$box xMax] < $centre_x}]
  if {$is_north != ($row eq "north") || $is_west != ($side eq "west")} {
    fail "$name: not in the $row$side quarter"
  }
  set spine_edge [expr {$side eq "west" ? [$box xMax] : [$box xMin]}]
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND} || [$pin getNet] eq "NULL"} {
      continue
    }
    set pin_box [$pin getBBox]
    set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {abs($centre - $spine_edge) > 2 * $dbu} {
      fail "$name: pin [[$pin getMTerm] getName] is [format %.1f [um [expr {abs($centre - $spine_edge)}]]] um from the spine edge"
      break
    }
  }
}

# Channels
if {[llength [dict keys $boxes]] == 4} {
  set north_west [dict get $boxes u_slice0]
  set north_east [dict get $boxes u_slice1]
  set south_west [dict get $boxes u_slice2]
  set south_east [dict get $boxes u_slice3]
  set channels [list \
    "west middle channel" [um [expr {[$north_west yMin] - [$south_west yMax]}]] \
    "east middle channel" [um [expr {[$north_east yMin] - [$south_east yMax]}]] \
    "south channel"       [um [expr {[$south_west yMin] - [$die yMin]}]] \
    "west margin"         [um [expr {[$south_west xMin] - [$die xMin]}]] \
    "east margin"         [um [expr {[$die xMax] - [$south_east xMax]}]]]
  foreach {channel width} $channels {
    if {$width < 0 || $width > $max_channel} {
      fail "$channel: [format %.2f $width] um, limit $max_channel um"
    }
  }
  set spine_west [$north_west xMax]
  set spine_east [$north_east xMin]
} else {
  set spine_west [$die xMin]
  set spine_east [$die xMax]
}

# Ports: edge and span of each group
proc port_span {pattern} {
  set low {}
  set high {}
  set edges {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$port getName]]} {
      continue
    }
    foreach pin [$port getBPins] {
      set box [$pin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set low  [expr {$low eq ""  ? $x : min($low, $x)}]
      set high [expr {$high eq "" ? $x : max($high, $x)}]
      set die [[ord::get_db_block] getDieArea]
      if {[$box yMax] >= [$die yMax]} {
        dict incr edges north
      } elseif {[$box yMin] <= [$die yMin]} {
        dict incr edges south
      } else {
        dict incr edges side
      }
    }
  }
  return [list $low $high $edges]
}

proc expect_edge {pattern edge} {
  lassign [port_span $pattern] low high edges
  if {$low eq ""} {
    fail "ports $pattern: none placed"
  } elseif {[dict keys $edges] ne [list $edge]} {
    fail "ports $pattern: on edges $edges, expected only $edge"
  }
  return [list $low $high]
}

# Plane ports on the north edge, in plane order from west to east, receive beside transmit
set previous_high -1
for {set plane 0} {$plane < 4} {incr plane} {
  lassign [expect_edge rx${plane}_* north] rx_low rx_high
  lassign [expect_edge tx${plane}_* north] tx_low tx_high
  if {$rx_low eq "" || $tx_low eq ""} {
    continue
  }
  set low  [expr {min($rx_low, $tx_low)}]
  set high [expr {max($rx_high, $tx_high)}]
  if {$low <= $previous_high} {
    fail "plane $plane: ports not east of plane [expr {$plane - 1}]"
  }
  if {$rx_high > $tx_low && $tx_high > $rx_low} {
    fail "plane $plane: receive and transmit ports interleave"
  }
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[string match "rx${plane}_*" $name] || [string match "tx${plane}_*" $name]} {
      continue
    }
    foreach pin [$port getBPins] {
      set box [$pin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$box yMax] >= [$die yMax] && $x > $low && $x < $high} {
        fail "plane $plane: port $name lies among its ports"
      }
    }
  }
  set previous_high $high
}

# Streams, reset and scan on the south edge
foreach pattern {ingress_* egress_* rst_n scan_*} {
  expect_edge $pattern south
}

# Clock at the southwest corner
lassign [expect_edge clk south] clock_x
if {$clock_x ne "" && [um [expr {$clock_x - [$die xMin]}]] > $corner_reach} {
  fail "clk: [format %.1f [um [expr {$clock_x - [$die xMin]}]]] um from the west edge, limit $corner_reach um"
}

# SRAMs inside the spine, store pairs from north to south above the sequence SRAM
set store {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {fakeregfile_64x64 fakeram7_256x32}} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < $spine_west || [$box xMax] > $spine_east} {
    fail "[$inst getName]: outside the spine"
  }
  if {![$inst isFixed]} {
    fail "[$inst getName]: not fixed"
  }
  if {$master eq "fakeregfile_64x64"} {
    lappend store [list [regexp -all -inline {\d+} [$inst getName]] [$box yMin] [$inst getOrient]]
  } else {
    set sequence_top [$box yMax]
  }
}

set store [lsort -dictionary -index 0 $store]
if {[llength $store] != 8 || ![info exists sequence_top]} {
  fail "SRAMs: [llength $store] transmit store and [info exists sequence_top] sequence SRAM, expected 8 and 1"
} else {
  # Store SRAM 2q in R0 and 2q+1 in MY, so that the pins of both face away from the centre line
  set index 0
  foreach ram $store {
    set expected [lindex {R0 MY} [expr {$index % 2}]]
    if {[lindex $ram 2] ne $expected} {
      fail "transmit store SRAM $index: orientation [lindex $ram 2], expected $expected"
    }
    incr index
  }
  for {set pair 1} {$pair < 4} {incr pair} {
    set this  [lindex $store [expr {2 * $pair}] 1]
    set above [lindex $store [expr {2 * $pair - 2}] 1]
    if {$this >= $above || [lindex $store [expr {2 * $pair + 1}] 1] != $this} {
      fail "transmit store: pair $pair not one row below pair [expr {$pair - 1}]"
    }
  }
  if {$sequence_top > [lindex $store end 1]} {
    fail "sequence SRAM: not south of the transmit store"
  }
}

# Routing layers: signals end at M7, and no port is above it
set top_level [[[ord::get_db_tech] findLayer $max_signal_layer] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $top_level} {
  fail "routing: top signal layer is level [$block getMaxRoutingLayer], expected $max_signal_layer"
}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "port [$port getName]: pin on [[$box getTechLayer] getName]"
      }
    }
  }
}

# Every cell placed, on a database from placement on
# A floorplan database (5_power) has only taps placed, and the rest of the check still holds there.
set placed 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  if {[$inst isPlaced]} {
    incr placed
  } else {
    incr unplaced
  }
}
if {$placed && $unplaced} {
  fail "placement: $unplaced cells not placed"
} elseif {!$placed} {
  puts "note: no cell placed yet, so placement is not judged"
}

if {$failures} {
  puts "check_top_floorplan: $failures failures in $odb"
  exit 1
}
puts "check_top_floorplan: $odb holds to the floorplan"
exit 0
