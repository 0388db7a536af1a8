# ============================================================================
# eco_power.tcl: denser M8 and M9 supply straps over the top (ECO hook)
# ============================================================================
#
# Run 013 read a static drop of 5.4% on VDD at the transmit store SRAMs in the
# spine, against 2%, most of it along M8 from the nearest M9 strap, which is
# up to 26 um away. M8 and M9 carry supply only, so their straps can be
# added on the routed database: four M9 straps in each gap between the M9
# straps (pitch per net 40 um to 8 um, every one a supply pin) and two M8
# straps in each gap between the M8 straps (20 um to 10 um), with vias where
# they cross straps of their net on M9, M8 and M7, each a copy of the grid's
# own via at such a crossing.

set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc strap_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer} {
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$net getName]]
      }
    }
  }
  return $boxes
}

# The grid's via between two layers on a net, as {via dx dy}: its origin
# relative to the centre of the crossing that it sits on
proc grid_via {net lower upper} {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        continue
      }
      if {[[$via getBottomLayer] getName] eq $lower && [[$via getTopLayer] getName] eq $upper} {
        lassign [$sbox getViaXY] x y
        set cx [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set cy [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        return [list $via [expr {$x - $cx}] [expr {$y - $cy}]]
      }
    }
  }
  error "eco_power: no via from $lower to $upper on [$net getName]"
}

# New straps in every gap between neighbouring straps of a layer: an even
# count, at equal spacing, so that the nets keep alternating. index 0 splits
# in x, 1 in y.
proc new_straps {boxes index count} {
  set lo [expr {$index == 0 ? 0 : 1}]
  set hi [expr {$index == 0 ? 2 : 3}]
  set boxes [lsort -integer -index $lo $boxes]
  set added {}
  for {set i 0} {$i + 1 < [llength $boxes]} {incr i} {
    set a [lindex $boxes $i]
    set b [lindex $boxes [expr {$i + 1}]]
    set width [expr {[lindex $a $hi] - [lindex $a $lo]}]
    set gap [expr {[lindex $b $lo] - [lindex $a $hi]}]
    if {[lindex $a 4] eq [lindex $b 4] || $gap < ($count + 2) * $width} {
      continue
    }
    set space [expr {($gap - $count * $width) / ($count + 1)}]
    for {set k 0} {$k < $count} {incr k} {
      set start [expr {[lindex $a $hi] + $space + $k * ($width + $space)}]
      set box $a
      lset box $lo $start
      lset box $hi [expr {$start + $width}]
      lset box 4 [lindex [lindex [list $b $a] [expr {$k % 2}]] 4]
      lappend added $box
    }
  }
  return $added
}

proc crossing {a b} {
  set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
  set y0 [expr {max([lindex $a 1], [lindex $b 1])}]
  set x1 [expr {min([lindex $a 2], [lindex $b 2])}]
  set y1 [expr {min([lindex $a 3], [lindex $b 3])}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return {}
  }
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

set m7 {}
set m8 {}
set m9 {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  lappend m7 {*}[strap_boxes $net M7]
  lappend m8 {*}[strap_boxes $net M8]
  lappend m9 {*}[strap_boxes $net M9]
  set vias($name,78) [grid_via $net M7 M8]
  set vias($name,89) [grid_via $net M8 M9]
}
set new_m9 [new_straps $m9 0 4]
set new_m8 [new_straps $m8 1 2]

set added_vias 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set swire [odb::dbSWire_create $net ROUTED]
  set bterm [lindex [$net getBTerms] 0]
  foreach box $new_m9 {
    if {[lindex $box 4] ne $name} {
      continue
    }
    odb::dbSBox_create $swire [$tech findLayer M9] {*}[lrange $box 0 3] STRIPE
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer M9] {*}[lrange $box 0 3]
    $pin setPlacementStatus FIRM
  }
  foreach box $new_m8 {
    if {[lindex $box 4] eq $name} {
      odb::dbSBox_create $swire [$tech findLayer M8] {*}[lrange $box 0 3] STRIPE
    }
  }
  # M8 to M9: every crossing with a new strap on either side
  lassign $vias($name,89) via dx dy
  foreach a [concat $m8 $new_m8] {
    foreach b [concat $m9 $new_m9] {
      if {[lindex $a 4] ne $name || [lindex $b 4] ne $name} {
        continue
      }
      if {[lsearch -exact $m8 $a] >= 0 && [lsearch -exact $m9 $b] >= 0} {
        continue
      }
      set point [crossing $a $b]
      if {[llength $point]} {
        lassign $point x y
        odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$y + $dy}] STRIPE
        incr added_vias
      }
    }
  }
  # M7 to M8: the new M8 straps onto the M7 straps of their net
  lassign $vias($name,78) via dx dy
  foreach a $new_m8 {
    foreach b $m7 {
      if {[lindex $a 4] ne $name || [lindex $b 4] ne $name} {
        continue
      }
      set point [crossing $a $b]
      if {[llength $point]} {
        lassign $point x y
        odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$y + $dy}] STRIPE
        incr added_vias
      }
    }
  }
}
puts "eco_power: [llength $new_m9] M9 straps, [llength $new_m8] M8 straps, $added_vias vias added"
