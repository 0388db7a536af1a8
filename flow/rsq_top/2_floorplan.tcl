# ============================================================================
# 2_floorplan.tcl: top level outline, partitions and channels
# ============================================================================

source flow/common/session.tcl

# No tracks before the floorplan: see 1_scan.tcl
if {[catch {stage_open [stage_file rsq_top 1_scan]} message] && ![string match *ODB-0139* $message]} {
  error $message
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Outline
# The partition's outline sets the die: two partitions and the spine across, two partitions, the
# middle channel and the clock trunk channel up, and a row of ports above. The core stands two rows
# inside the die, so that the outer M1 and M2 rails lie whole inside it.
set slice_master [[ord::get_db] findMaster rsq_slice]
set slice_width  [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set spine_width    80.0
set edge_margin    5.0
set south_channel  8.0
set middle_channel 10.0
set north_margin   14.0
set core_margin    0.54
set die_width  [expr {2 * ($edge_margin + $slice_width) + $spine_width}]
set die_height [expr {$south_channel + 2 * $slice_height + $middle_channel + $north_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Partitions
# NW and SW in R0 and NE and SE mirrored, so that every partition's pins face the spine. The south
# partitions stand on the clock trunk channel, and the north ones one middle channel above them.
set west_x  $edge_margin
set east_x  [expr {$die_width - $edge_margin - $slice_width}]
set south_y $south_channel
set north_y [expr {$south_channel + $slice_height + $middle_channel}]

foreach {index x y orientation} [list \
    0 $west_x $north_y R0 \
    1 $east_x $north_y MY \
    2 $west_x $south_y R0 \
    3 $east_x $south_y MY] {
  set partition [$block findInst u_slice$index]
  if {$partition eq "NULL"} {
    error "2_floorplan: partition u_slice$index not found"
  }
  place_macro -macro_name u_slice$index -location [list $x $y] -orientation $orientation
  $partition setPlacementStatus FIRM
}

# Channels and margins
# Soft blockages keep the global placer's logic out of them, while clock and repair buffers can still
# be legalized there
set spine_west [expr {$west_x + $slice_width}]
set spine_east $east_x
set outer_east [expr {$east_x + $slice_width}]
set south_top  [expr {$south_y + $slice_height}]
set north_top  [expr {$north_y + $slice_height}]
foreach {x0 y0 x1 y1} [list \
    0           0          $spine_west  $south_y \
    $spine_east 0          $die_width   $south_y \
    0           $south_y   $west_x      $die_height \
    $outer_east $south_y   $die_width   $die_height \
    $west_x     $south_top $spine_west  $north_y \
    $spine_east $south_top $outer_east  $north_y \
    $west_x     $north_top $spine_west  $die_height \
    $spine_east $north_top $outer_east  $die_height] {
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

stage_save rsq_top 2_floorplan
stage_report rsq_top 2_floorplan
