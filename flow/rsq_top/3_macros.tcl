# ============================================================================
# 3_macros.tcl: top level spine SRAMs and tap cells
# ============================================================================

source flow/common/session.tcl

stage_open [stage_file rsq_top 2_floorplan]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Spine between the partitions
set spine_west   [expr {[[[$block findInst u_slice0] getBBox] xMax] / double($dbu)}]
set spine_east   [expr {[[[$block findInst u_slice1] getBBox] xMin] / double($dbu)}]
set spine_centre [expr {($spine_west + $spine_east) / 2}]
set die_top      [expr {[[$block getDieArea] yMax] / double($dbu)}]

# SRAMs of one master, in the order of the indices in their names
proc find_macros {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [regexp -all -inline {\d+} [$inst getName]] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}
set store_rams    [find_macros fakeregfile_64x64]
set sequence_rams [find_macros fakeram7_256x32]
if {[llength $store_rams] != 8 || [llength $sequence_rams] != 1} {
  error "3_macros: expected 8 transmit store SRAMs and 1 sequence SRAM,\
    found [llength $store_rams] and [llength $sequence_rams]"
}

# Transmit store
# Below the band of plane ports and output registers, one row per pair from pair 0 at the north. SRAM
# 2q stands west of the centre line in R0 and SRAM 2q+1 east of it in MY, so that each one's pins (on
# its west edge in R0) face the logic beside it. The partitions' receive pins keep a clear path to the
# logic on both sides.
set port_band  40.0
set pair_gap   3.0
set centre_gap 1.0
set store_master [[lindex $store_rams 0] getMaster]
set store_width  [expr {[$store_master getWidth] / double($dbu)}]
set store_height [expr {[$store_master getHeight] / double($dbu)}]
for {set pair 0} {$pair < 4} {incr pair} {
  set y [expr {$die_top - $port_band - ($pair + 1) * $store_height - $pair * $pair_gap}]
  set west_ram [lindex $store_rams [expr {2 * $pair}]]
  set east_ram [lindex $store_rams [expr {2 * $pair + 1}]]
  place_macro -macro_name [$west_ram getName] -orientation R0 \
    -location [list [expr {$spine_centre - $centre_gap / 2 - $store_width}] $y]
  place_macro -macro_name [$east_ram getName] -orientation MY \
    -location [list [expr {$spine_centre + $centre_gap / 2}] $y]
}

# Sequence SRAM
# Above the header stage, configuration, merge and the stream registers at the south edge
set sequence_bottom 110.0
set sequence_ram    [lindex $sequence_rams 0]
set sequence_width  [expr {[[$sequence_ram getMaster] getWidth] / double($dbu)}]
place_macro -macro_name [$sequence_ram getName] -orientation R0 \
  -location [list [expr {$spine_centre - $sequence_width / 2}] $sequence_bottom]

foreach ram [concat $store_rams $sequence_rams] {
  $ram setPlacementStatus FIRM
}

# Tap cells
# Rows end 2 um from every macro and partition, which leaves room for pin access
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x 2 -halo_width_y 2

stage_save rsq_top 3_macros
stage_report rsq_top 3_macros
