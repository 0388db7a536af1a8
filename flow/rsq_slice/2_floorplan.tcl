# ============================================================================
# 2_floorplan.tcl: reorder slice outline, rows and tracks
# ============================================================================

source flow/common/session.tcl

stage_open [stage_file rsq_slice 1_scan]

# Outline
# The height follows the die's two partition rows (Haguenau-RSQ
# Specification, section 4.2). The east margin leaves room for the pins.
set width  $::env(SLICE_WIDTH)
set height $::env(SLICE_HEIGHT)
set margin_west  0.54
set margin_east  1.08
set margin_north 0.54
set margin_south 0.54
initialize_floorplan \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $margin_west $margin_south [expr {$width - $margin_east}] [expr {$height - $margin_north}]] \
  -site $::env(PLACE_SITE)

# Tracks and routing layers
source $::env(MAKE_TRACKS)
set_level_routing_layers

# Width at the utilization target, for the outline at RTL freeze
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_height [expr {double([$core dy]) / $dbu}]
set used [expr {[utilization_pct] * [core_area_um2] / 100.0}]
set target_width [expr {$used / ($::env(SLICE_UTILIZATION) / 100.0) / $core_height + $margin_west + $margin_east}]

stage_save rsq_slice 2_floorplan
stage_report rsq_slice 2_floorplan [dict create \
  outline_um "$width x $height" \
  rows [llength [[ord::get_db_block] getRows]] \
  width_at_target_um [format %.1f $target_width]]
