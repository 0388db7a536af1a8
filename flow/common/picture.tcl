# ============================================================================
# picture.tcl: placement picture of a stage's database
# ============================================================================

# The placed boxes go to a text file by kind, which KLayout draws.

source flow/common/session.tcl

set level $::env(PICTURE_LEVEL)
set stage $::env(PICTURE_STAGE)
read_db [stage_file $level $stage]

set block [ord::get_db_block]
set boxes [build_folder $level]/reports/$stage.boxes
set picture [build_folder $level]/${level}_placed.png
file mkdir [file dirname $boxes]
set channel [open $boxes w]
proc box_line {kind box} {
  return "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
puts $channel [box_line die [$block getDieArea]]
foreach blockage [$block getBlockages] {
  puts $channel [box_line keepout [$blockage getBBox]]
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[regexp {^(SDF|DFF|ICG)} $name]} {
    set kind flop
  } else {
    set kind logic
  }
  puts $channel [box_line $kind [$inst getBBox]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $channel [box_line pin $box]
    }
  }
}
close $channel

exec klayout -zz -rd source=$boxes -rd target=$picture -rd width=360 -r flow/common/picture.py
file delete $boxes
puts "picture $picture, [file size $picture] bytes"
