# ============================================================================
# 4_pins.tcl: reorder slice pins on the spine-facing edge
# ============================================================================

source flow/common/session.tcl

stage_open [stage_file rsq_slice 3_macros]

utl::suppress_message PPL 70
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set east [expr {double([$die xMax]) / $dbu}]

# Pins of a group, most significant bit first
proc group_pins {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary -decreasing $found]
  }
  return $names
}

# Pins of one group spread evenly from top to bottom over a band of the east
# edge, alternately on M4 and M6 tracks
set tracks {M4 {0.012 0.048 0.024} M6 {0.016 0.064 0.032}}
proc place_group {pins bottom top} {
  global east tracks
  set step [expr {($top - $bottom) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    lassign [dict get $tracks $layer] offset pitch thickness
    set y [expr {$top - ($index + 0.5) * $step}]
    set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $pin -layer $layer -location [list $east $y] \
      -pin_size [list 0.240 $thickness] -force_to_die_boundary -placed_status
    incr index
  }
}

# Bank heights by plane
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]

# Mid-height band for release, slot, configuration, clock, reset and scan
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set half_band 20.0
set middle_pins [group_pins {
  clk rst_n
  out_valid out_first out_data*
  slot_request* slot_grant
  cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_rvalid cfg_rdata*
  scan_en scan_in* scan_out*
}]
place_group $middle_pins [expr {$middle - $half_band}] [expr {$middle + $half_band}]

# Receive pins of plane p at the height of bank p, outside the middle band
foreach name $banks plane {0 1 2 3} {
  set box [[$block findInst $name] getBBox]
  set bottom [expr {double([$box yMin]) / $dbu + 1.0}]
  set top [expr {double([$box yMax]) / $dbu - 1.0}]
  if {$bottom < $middle + $half_band && $top > $middle + $half_band} {
    set bottom [expr {$middle + $half_band + 1.0}]
  }
  if {$top > $middle - $half_band && $bottom < $middle - $half_band} {
    set top [expr {$middle - $half_band - 1.0}]
  }
  set pins [group_pins [list "rx_valid\\\[$plane\\\]" "rx_first\\\[$plane\\\]" "rx_credit\\\[$plane\\\]" "rx${plane}_data*"]]
  place_group $pins $bottom $top
  puts [format "plane %d  %3d pins  %.1f to %.1f um" $plane [llength $pins] $bottom $top]
}

# Every pin placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "4_pins.tcl: pins without a place: $unplaced"
}

stage_save rsq_slice 4_pins
stage_report rsq_slice 4_pins [dict create middle_pins [llength $middle_pins]]
