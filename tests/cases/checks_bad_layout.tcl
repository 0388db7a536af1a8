# ============================================================================
# checks_bad_layout.tcl: placed databases spoiled for layout_figures.tcl
# ============================================================================

# openroad -exit tests/cases/checks_bad_layout.tcl, with CASE_SLICE_ODB and
# CASE_TOP_ODB naming placed databases and CASE_OUT a folder. Writes
# slice.odb with 40% of its cells moved to SLVT and top.odb with u_slice0
# moved 4 um north, which widens the west middle channel to about 14 um.

set out $::env(CASE_OUT)
file mkdir $out

# Top: NW partition 4 um north
set top [odb::dbDatabase_create]
odb::read_db $top $::env(CASE_TOP_ODB)
set block [[$top getChip] getBlock]
set partition [$block findInst u_slice0]
lassign [$partition getLocation] x y
$partition setPlacementStatus PLACED
$partition setLocation $x [expr {$y + 4 * [$block getDbUnitsPerMicron]}]
$partition setPlacementStatus FIRM
odb::write_db $top $out/top.odb

# Slice: regular and low threshold cells swapped for their SLVT twins until
# 40% of the cells are SLVT
set slice [odb::dbDatabase_create]
odb::read_db $slice $::env(CASE_SLICE_ODB)
set block [[$slice getChip] getBlock]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
foreach inst [$block getInsts] {
  if {$slvt >= 0.4 * $cells} {
    break
  }
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
    continue
  }
  set twin [$slice findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
  }
}
puts "slice: $slvt of $cells cells SLVT"
odb::write_db $slice $out/slice.odb
