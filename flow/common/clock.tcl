# ============================================================================
# clock.tcl: clock tree hooks for every level
# ============================================================================

# The tree builder puts SRAMs and hardened blocks on a macro tree of their
# own, which clocks them well before or after the registers. Their clock pins
# leave the clock net for the tree's build and join the register tree after.
proc detach_macro_clocks {masters pin_names} {
  set ::rsq_macro_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach pin_name $pin_names {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        error "detach_macro_clocks: [$inst getName] has no clock on $pin_name"
      }
      lappend ::rsq_macro_clocks [list [$inst getName] $pin_name [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  if {![llength $::rsq_macro_clocks]} {
    error "detach_macro_clocks: no clock pin of $masters found"
  }
  return [llength $::rsq_macro_clocks]
}

# Clock buffers of the built tree that drive other clock buffers: the tree's
# branches one level or more above its leaves
proc branch_drivers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || ![string match clkbuf* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set other [$load getInst]
      if {$other ne $inst && [string match clkbuf* [$other getName]]} {
        lappend found [list $inst $net]
        break
      }
    }
  }
  return $found
}

# Each detached macro clock pin gets a buffer of its own beside the pin, fed
# from the nearest branch of the register tree. The macro is then clocked
# about one tree level ahead of the registers, which gives its inputs their
# 50 ps of hold and costs its input setup, which has time to spare; a leaf
# net's long wire clocked it up to 90 ps late.
proc attach_macro_clocks {buffer_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_name]
  if {$master eq "NULL"} {
    error "attach_macro_clocks: no master $buffer_name"
  }
  set branches [branch_drivers]
  if {![llength $branches]} {
    error "attach_macro_clocks: the tree has no branches"
  }
  set attached 0
  foreach entry $::rsq_macro_clocks {
    lassign $entry inst_name pin_name root_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach branch $branches {
      lassign $branch driver net
      lassign [$driver getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    set name clkbuf_macro_$attached
    set buffer [odb::dbInst_create $block $master $name]
    set macro [$inst getBBox]
    set bx [expr {abs($x - [$macro xMin]) < abs($x - [$macro xMax]) ? $x - 2 * $dbu : $x + $dbu}]
    $buffer setLocation $bx $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $best
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    incr attached
  }
  return $attached
}

# Clock gates
# A weak gate under its own buffer tree sits about 150 ps ahead of its
# registers once the tree builder balances them, and that much comes off
# every enable path. A strong gate drives a small group of registers with no
# tree of its own.
proc upsize_clock_gates {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "upsize_clock_gates: no master $master_name"
  }
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {![$inst swapMaster $master]} {
        error "upsize_clock_gates: [$inst getName] refuses $master_name"
      }
      incr count
    }
  }
  return $count
}

# Nets for the tree builder: the clock port's, and those of gates with more
# registers than a gate drives alone. The builder finds nets by plain names,
# so those nets take numbered ones.
proc clock_tree_roots {port_name most_sinks} {
  set block [ord::get_db_block]
  set roots [list [[[$block findBTerm $port_name] getNet] getName]]
  set gate 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] - 1 <= $most_sinks} {
      continue
    }
    $net rename clk_gated_$gate
    lappend roots clk_gated_$gate
    incr gate
  }
  return $roots
}

# Splits a list of {x y item} in halves across the longer side until each
# part has at most most points within span (half perimeter, database units)
proc compact_groups {points most span} {
  set n [llength $points]
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$n <= 1 || ($n <= $most && $width + $height <= $span)} {
    return [list $points]
  }
  set groups [expr {max(2, ($n + $most - 1) / $most)}]
  set cut [expr {max(1, min($n - 1, ($n * ($groups / 2) + $groups / 2) / $groups))}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  return [concat [compact_groups [lrange $sorted 0 [expr {$cut - 1}]] $most $span] \
    [compact_groups [lrange $sorted $cut end] $most $span]]
}

# Gates whose registers are more than one drives alone, or spread wider than
# span_um (half perimeter), are cloned, one gate for each compact group and
# each at its group's centre, so that every gated register is one strong
# gate below the tree. Groups taken in bands of rows ran the width of a
# level behind one gate, with a clock slew of 180 ps (run 013).
proc split_clock_gates {most_sinks span_um} {
  set block [ord::get_db_block]
  set span [expr {round($span_um * [$block getDbUnitsPerMicron])}]
  set clones 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match *_clone* [$inst getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    set points {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list $x $y $iterm]
      }
    }
    if {![llength $points]} {
      continue
    }
    set groups [compact_groups $points $most_sinks $span]
    set index 0
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach point $group {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      if {$index == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone$index]
        foreach pin {CLK ENA SE} {
          [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$inst getName]_clone${index}_gclk]
        $net setSigType CLOCK
        [$gate findITerm GCLK] connect $net
        foreach point $group {
          set iterm [lindex $point 2]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      incr index
    }
  }
  return $clones
}

# Gated and free registers on separate roots
# The tree builder balances a gate's clock pin against the registers, so the
# gate's registers come a gate delay and a tree level early: 80 ps at the
# top (run 017). Two buffers at the root's driver split the sinks, the
# gates on one and every other sink on the other, each gets a tree of its
# own, and a delay chain before the earlier one evens their mean arrival.
# Loads of the listed instances stay on the net.
proc split_gate_root {net prefix master_name x y {keep {}}} {
  set block [ord::get_db_block]
  set free [trunk_buffer ${prefix}_free $master_name $x $y $net]
  set gates [trunk_buffer ${prefix}_gates $master_name $x $y $net]
  set moved_gates 0
  set moved_free 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst getName] in [concat [list ${prefix}_free ${prefix}_gates] $keep]} {
      continue
    }
    $iterm disconnect
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $iterm connect $gates
      incr moved_gates
    } else {
      $iterm connect $free
      incr moved_free
    }
  }
  puts "split_gate_root: $moved_gates gates on [$gates getName], $moved_free sinks on [$free getName]"
  return [list [$free getName] [$gates getName]]
}

# Register clock pins of this level, as {gated free}; SRAMs and partitions
# are left out
proc gated_and_free_pins {} {
  set gated {}
  set free {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [string match u_slice* [get_full_name $cell]]} {
      continue
    }
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver ne "" && [get_property [get_cells -of_objects $driver] is_clock_gate]} {
      lappend gated $pin
    } else {
      lappend free $pin
    }
  }
  return [list $gated $free]
}

# A delay chain before the earlier of the two roots until their registers'
# mean arrivals are within about half a buffer's delay
proc balance_gate_root {prefix delay_master} {
  set per_buffer 20.0
  for {set round 0} {$round < 6} {incr round} {
    lassign [gated_and_free_pins] gated free
    if {![llength $gated] || ![llength $free]} {
      return
    }
    set difference [expr {[mean_arrival_ps $free] - [mean_arrival_ps $gated]}]
    puts [format "balance_gate_root: round %d, free minus gated %.1f ps" $round $difference]
    if {abs($difference) < max(5.0, 0.6 * $per_buffer)} {
      return
    }
    set count [expr {min(12, max(1, round(abs($difference) / $per_buffer)))}]
    if {$difference > 0} {
      insert_delay_before ${prefix}_gates A ${prefix}_gates_delay $delay_master $count
    } else {
      insert_delay_before ${prefix}_free A ${prefix}_free_delay $delay_master $count
    }
    estimate_parasitics -placement
    lassign [gated_and_free_pins] gated free
    set after [expr {[mean_arrival_ps $free] - [mean_arrival_ps $gated]}]
    set per_buffer [expr {max(5.0, abs($difference - $after) / $count)}]
  }
}
