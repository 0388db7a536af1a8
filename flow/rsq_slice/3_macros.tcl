# ============================================================================
# 3_macros.tcl: reorder slice bank placement, halos and taps
# ============================================================================

source flow/common/session.tcl

stage_open [stage_file rsq_slice 2_floorplan]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Banks in plane order
# The bank wrappers are instantiated by plane, so their names sort in plane
# order (dictionary order keeps 2 before 10).
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
  error "3_macros.tcl: expected four banks, found [llength $banks]"
}

# One column along the west edge, plane 0 at the north
# Mirrored about the vertical axis (MY), so the pins on the bank's west
# edge face east toward the spine. Each bank's origin lies on the M4 pitch
# so that its M4 pins sit on tracks.
set pitch 0.048
set core_west  [expr {double([$core xMin]) / $dbu}]
set core_north [expr {double([$core yMax]) / $dbu}]
set core_south [expr {double([$core yMin]) / $dbu}]
set master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width  [expr {double([$master getWidth]) / $dbu}]
set bank_height [expr {double([$master getHeight]) / $dbu}]
set north_y [expr {floor(($core_north - $bank_height) / $pitch) * $pitch}]
set south_y [expr {ceil($core_south / $pitch) * $pitch}]
set gap [expr {($north_y - $south_y) / 3 - $bank_height}]
if {$gap < 0} {
  error "3_macros.tcl: the core is too short for four banks"
}
set x [expr {ceil($core_west / $pitch) * $pitch}]
foreach name $banks plane {0 1 2 3} {
  set y [expr {round(($north_y - $plane * ($north_y - $south_y) / 3) / $pitch) * $pitch}]
  place_macro -macro_name $name -location [list $x $y] -orientation MY
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  puts [format "bank %d  %-40s at (%.3f, %.3f) %s" $plane $name $x $y [$inst getOrient]]
}

# Halos
# Each bank keeps a hard placement blockage around it. The east halo is
# wider: each bank has 523 pins on that edge, about one on every M4 track,
# and the router needs room to fan them out. North and south halos remove
# the short rows between banks.
set halo_east  3.0
set halo_other 2.0
set die [$block getDieArea]
foreach name $banks {
  set box [[$block findInst $name] getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$die xMin], [$box xMin] - round($halo_other * $dbu))}] \
    [expr {max([$die yMin], [$box yMin] - round($halo_other * $dbu))}] \
    [expr {[$box xMax] + round($halo_east * $dbu)}] \
    [expr {min([$die yMax], [$box yMax] + round($halo_other * $dbu))}]
}

# Rows and taps
# Rows are cut at the halos. Taps every 25 um in each row, and a tap at
# each row end, keep every cell within the kit's 30 um of a tap along both
# wells, short rows beside the banks included.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_east -halo_width_y $halo_other

stage_save rsq_slice 3_macros
stage_report rsq_slice 3_macros [dict create \
  bank_gap_um [format %.2f $gap] \
  rows [llength [$block getRows]]]
