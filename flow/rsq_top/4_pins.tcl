# ============================================================================
# 4_pins.tcl: top level port placement
# ============================================================================

source flow/common/session.tcl

stage_open [stage_file rsq_top 3_macros]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [ord::get_db_tech]

set spine_west [expr {[[[$block findInst u_slice0] getBBox] xMax] / double($dbu)}]
set spine_east [expr {[[[$block findInst u_slice1] getBBox] xMin] / double($dbu)}]
set die_top    [expr {[[$block getDieArea] yMax] / double($dbu)}]

# Ports of a bus, bit 0 first
proc bits {bus width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# Pins spread evenly from x0 to x1 along one edge, alternately on M5 and M7, each on a track of its
# layer. One layer alone has too few tracks over the spine for the 1,060 plane ports.
set tracks {M5 {0.012 0.048} M7 {0.016 0.064}}
proc place_row {names edge x0 x1} {
  set step [expr {($x1 - $x0) / [llength $names]}]
  set y [expr {$edge eq "north" ? $::die_top : 0}]
  set index 0
  foreach name $names {
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      error "4_pins: port $name not found"
    }
    set layer [lindex {M5 M7} [expr {$index % 2}]]
    lassign [dict get $::tracks $layer] offset pitch
    set x [expr {$x0 + ($index + 0.5) * $step}]
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    set width [expr {[[$::tech findLayer $layer] getWidth] / double($::dbu)}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width 0.4] \
      -force_to_die_boundary
    incr index
  }
}

# North edge: planes in order from west to east over the spine, receive beside transmit
set plane_span [expr {($spine_east - $spine_west) / 4}]
for {set plane 0} {$plane < 4} {incr plane} {
  set names [concat \
    rx${plane}_valid rx${plane}_first [bits rx${plane}_data 128] [bits rx${plane}_credit 4] \
    tx${plane}_valid tx${plane}_first [bits tx${plane}_data 128] tx${plane}_credit]
  set x0 [expr {$spine_west + $plane * $plane_span}]
  place_row $names north $x0 [expr {$x0 + $plane_span}]
}

# South edge: scan inputs, ingress, reset, egress and scan outputs from west to east under the spine
# rst_n stands beside ingress_ready, which it gates
set south_names [concat \
  scan_en [bits scan_in 20] \
  ingress_valid ingress_first [bits ingress_data 256] ingress_ready \
  rst_n \
  egress_ready egress_valid egress_first [bits egress_data 256] \
  [bits scan_out 20]]
place_row $south_names south $spine_west $spine_east

# Clock at the southwest corner, beside the chip's clock generator
place_pin -pin_name clk -layer M5 -location {2.004 0} -pin_size {0.024 0.4} -force_to_die_boundary

# Every signal port placed once
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND} && [llength [$port getBPins]] != 1} {
    error "4_pins: port [$port getName] has [llength [$port getBPins]] pins"
  }
}

stage_save rsq_top 4_pins
stage_report rsq_top 4_pins
