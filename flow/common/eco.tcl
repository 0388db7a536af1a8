# ============================================================================
# eco.tcl: procedures of the scripted ECO on a routed level
# ============================================================================
#
# A round on the routed database: fillers out, incremental global routing
# opened, the edits, only new and changed cells legalised, the wiring of each
# net whose pins changed or moved destroyed, global routing closed, detailed
# routing of what lost its wires, fillers back.

# ----------------------------------------------------------------------------
# Snapshots: what each cell and net was before the edits
# ----------------------------------------------------------------------------

proc eco_is_filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

proc eco_is_signal {net} {
  return [expr {[$net getSigType] ni {POWER GROUND}}]
}

# Cell name -> place, orientation and master
proc eco_cell_snapshot {} {
  set snap [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snap [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $snap
}

# Signal net name -> its sorted pins
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc eco_net_snapshot {} {
  set snap [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[eco_is_signal $net]} {
      dict set snap [$net getName] [eco_net_pins $net]
    }
  }
  return $snap
}

# Nets whose wiring no longer fits: new nets, nets whose pins changed, and
# nets of cells that are new, moved, turned or given another master
proc eco_changed_nets {cells nets} {
  set changed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[eco_is_filler $inst]} {
      continue
    }
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {[dict exists $cells $name] && [dict get $cells $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [eco_is_signal $net]} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![eco_is_signal $net] || [dict exists $changed [$net getName]]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [eco_net_pins $net]} {
      dict set changed $name $net
    }
  }
  return $changed
}

# Destroys the wiring of the given nets (a dict of name -> net)
proc eco_unroute {changed} {
  set count 0
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Legalises only the cells that are new or changed: every other cell is
# locked around the detailed placement and placed again after it
proc eco_legalise {cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[eco_is_filler $inst] || ![dict exists $cells $name]} {
      continue
    }
    set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {[dict get $cells $name] eq $now && [$inst getPlacementStatus] in {PLACED LOCKED}} {
      set status [$inst getPlacementStatus]
      if {$status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return [llength $locked]
}

# ----------------------------------------------------------------------------
# Clock gate groups
# ----------------------------------------------------------------------------
#
# The tree step cloned each strong clock gate for every 24 registers in bands
# of rows, so a group could run the width of the level behind one gate with no
# tree below it. Here the registers of all gates that share an enable are
# split again, by halves across the longer side, into compact groups of at
# most most_sinks registers within span_um (half perimeter), as many gates as
# groups (new clones on the nearest gate's clock net), each gate at its
# group's centre.

proc eco_inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits a list of {x y item} into compact groups
proc eco_bisect {points most span} {
  set n [llength $points]
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$n <= 1 || ($n <= $most && $width + $height <= $span)} {
    return [list $points]
  }
  set groups [expr {max(2, ($n + $most - 1) / $most)}]
  set left [expr {$groups / 2}]
  set cut [expr {($n * $left + $groups / 2) / $groups}]
  set cut [expr {max(1, min($n - 1, $cut))}]
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $index $points]
  return [concat [eco_bisect [lrange $sorted 0 [expr {$cut - 1}]] $most $span] \
    [eco_bisect [lrange $sorted $cut end] $most $span]]
}

# Half perimeter of a net's cells, in database units
proc eco_net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [eco_inst_center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc eco_regroup_clock_gates {master_pattern most_sinks span_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {round($span_um * $dbu)}]
  # Gates by their enable, test enable and master
  set families [dict create]
  foreach inst [$block getInsts] {
    if {![string match $master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set key [list [[[$inst findITerm ENA] getNet] getName] [[[$inst findITerm SE] getNet] getName]]
    dict lappend families $key $inst
  }
  set new_gates 0
  set moved 0
  set groups_total 0
  set regrouped 0
  set ::eco_regrouped_gates {}
  set nets {}
  dict for {key gates} $families {
    set points {}
    foreach gate $gates {
      set gated [[$gate findITerm GCLK] getNet]
      if {$gated eq "NULL"} {
        continue
      }
      foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [eco_inst_center [$iterm getInst]] x y
          lappend points [list $x $y $iterm]
        }
      }
    }
    if {![llength $points]} {
      continue
    }
    # A family whose groups are all compact already stays as it is
    set wide 0
    foreach gate $gates {
      set net [[$gate findITerm GCLK] getNet]
      if {$net ne "NULL" && [eco_net_span $net] > $span} {
        set wide 1
      }
    }
    if {!$wide} {
      continue
    }
    incr regrouped
    set groups [eco_bisect $points $most_sinks $span]
    set family_gates {}
    incr groups_total [llength $groups]
    # Each group takes the free gate nearest its centre; groups beyond the
    # gates take a new clone on the clock net of the nearest gate
    set free $gates
    foreach group $groups {
      set cx 0
      set cy 0
      foreach p $group {
        incr cx [lindex $p 0]
        incr cy [lindex $p 1]
      }
      set cx [expr {$cx / [llength $group]}]
      set cy [expr {$cy / [llength $group]}]
      set pool [expr {[llength $free] ? $free : $gates}]
      set best ""
      set best_d 0
      foreach gate $pool {
        lassign [eco_inst_center $gate] gx gy
        set d [expr {abs($gx - $cx) + abs($gy - $cy)}]
        if {$best eq "" || $d < $best_d} {
          set best $gate
          set best_d $d
        }
      }
      if {[llength $free]} {
        set gate $best
        set free [lsearch -all -inline -not -exact $free $gate]
        set net [[$gate findITerm GCLK] getNet]
      } else {
        set name [[lindex $gates 0] getName]_eco[incr new_gates]
        set gate [odb::dbInst_create $block [[lindex $gates 0] getMaster] $name]
        foreach pin {CLK ENA SE} {
          [$gate findITerm $pin] connect [[$best findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${name}_gclk]
        $net setSigType CLOCK
        [$gate findITerm GCLK] connect $net
        lappend nets [[$best findITerm CLK] getNet]
      }
      foreach p $group {
        set iterm [lindex $p 2]
        if {[$iterm getNet] ne $net} {
          $iterm disconnect
          $iterm connect $net
        }
      }
      set master [$gate getMaster]
      set x [expr {$cx - [$master getWidth] / 2}]
      set y [expr {$cy - [$master getHeight] / 2}]
      lassign [$gate getLocation] gx gy
      if {abs($gx - $x) + abs($gy - $y) > 3 * $dbu} {
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        incr moved
      }
      lappend nets [[$gate findITerm CLK] getNet] $net
      lappend family_gates $gate
    }
    lappend ::eco_regrouped_gates {*}$family_gates
    # Gates left without a group keep no registers
    foreach gate $free {
      set net [[$gate findITerm GCLK] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        puts "eco: [$gate getName] drives no register and stays"
      }
    }
  }
  puts "eco: [dict size $families] gate families, $regrouped with a group wider than $span_um um, split into $groups_total groups; $new_gates new gates, $moved gates moved"
  return $nets
}

# Clock arrival at the slow corner of every register clock pin, in ps, by
# name without escapes
proc eco_clock_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
      if {[dict exists $corners slow]} {
        dict set arrivals [eco_plain [get_full_name $pin]] [expr {[dict get $corners slow] * 1e12}]
      }
    }
  }
  return $arrivals
}

# Mean arrival over a gate's registers, from a dict of eco_clock_arrivals
proc eco_gate_mean {gate arrivals} {
  set total 0.0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [eco_plain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[dict exists $arrivals $name]} {
      set total [expr {$total + [dict get $arrivals $name]}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

# A chain of buffers in front of a gate's clock pin, at the gate
proc eco_delay_gate {gate master_name count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set clk [$gate findITerm CLK]
  set net [$clk getNet]
  lassign [$gate getLocation] x y
  set input $net
  for {set k 0} {$k < $count} {incr k} {
    set index 0
    while {[$block findInst [$gate getName]_delay$index] ne "NULL"} {
      incr index
    }
    set name [$gate getName]_delay$index
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    set input $output
  }
  $clk disconnect
  $clk connect $input
}

# The regrouped gates' registers back to their mean arrival before the
# groups changed: a compact group behind a strong gate is clocked earlier
# than the long one it came from (run 014: 60 ps), which moves setup and hold
# on every path through it. Each gate whose group is early by more than
# tolerance_ps gets a chain of delay buffers in front of its clock pin, in
# rounds that learn the delay of one buffer. Gates never get later.
proc eco_balance_gates {before master_name tolerance_ps} {
  set per_buffer 20.0
  set total 0
  for {set round 0} {$round < 3} {incr round} {
    set now [eco_clock_arrivals]
    set early {}
    set worst 0.0
    foreach gate $::eco_regrouped_gates {
      set old [eco_gate_mean $gate $before]
      set new [eco_gate_mean $gate $now]
      if {$old eq "" || $new eq ""} {
        continue
      }
      set d [expr {$old - $new}]
      set worst [expr {max($worst, $d)}]
      if {$d > $tolerance_ps} {
        lappend early [list $gate $d]
      }
    }
    puts [format "eco: balance round %d, %d gates early by more than %.0f ps, at most %.1f ps" \
      $round [llength $early] $tolerance_ps $worst]
    if {![llength $early] || $round == 2} {
      break
    }
    set gain 0.0
    set count 0
    foreach entry $early {
      lassign $entry gate d
      set n [expr {max(1, int(round($d / $per_buffer)))}]
      eco_delay_gate $gate $master_name $n
      incr count $n
    }
    incr total $count
    eco_parasitics [eco_changed_nets $::eco_cells $::eco_nets]
    set after [eco_clock_arrivals]
    foreach entry $early {
      lassign $entry gate d
      set gain [expr {$gain + [eco_gate_mean $gate $after] - [eco_gate_mean $gate $now]}]
    }
    set per_buffer [expr {max(5.0, $gain / $count)}]
    puts [format "eco: %d delay buffers, %.1f ps each" $count $per_buffer]
  }
  return $total
}

# Largest half perimeter and sink count of any gated group, for the report
proc eco_gate_groups {master_pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set worst_span 0
  set worst_count 0
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match $master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    incr gates
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [eco_inst_center [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set worst_span [expr {max($worst_span, $span)}]
    set worst_count [expr {max($worst_count, [llength [$net getITerms]] - 1)}]
  }
  return [format "%d gates, largest group %d registers, widest %.1f um (half perimeter, gate included)" $gates $worst_count $worst_span]
}

# ----------------------------------------------------------------------------
# A round
# ----------------------------------------------------------------------------

# The routed database with the level's constraints as after the tree, and
# its parasitics extracted from the wires, as the final report does. The
# extraction stays in a file for eco_parasitics.
proc eco_open {database} {
  stage_open $database {} 0
  # Clock nets are estimated on M5, as before the tree; the platform's
  # clock wire estimate is 51 ohm/um
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
  read_sdc $::env(RSQ_SDC)
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set ::eco_spef $::env(RESULTS_DIR)/eco_extracted.spef
  write_spef $::eco_spef
  read_spef $::eco_spef
}

proc eco_slack {label} {
  puts "eco: slack $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# Copies a SPEF file without the given nets (a dict of name -> net). Names
# are compared without their escapes.
proc eco_plain {name} {
  return [string map [list "\\" ""] $name]
}

proc eco_spef_without {from to changed} {
  set drop [dict create]
  dict for {name net} $changed {
    dict set drop [eco_plain $name] 1
  }
  set in [open $from r]
  set out [open $to w]
  set names [dict create]
  set section ""
  set skip 0
  set dropped 0
  while {[gets $in line] >= 0} {
    if {[string range $line 0 8] eq "*NAME_MAP"} {
      set section map
    } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> key]} {
      set section nets
      set name [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
      set skip [dict exists $drop [eco_plain $name]]
      incr dropped $skip
    } elseif {$section eq "map" && [regexp {^(\*\d+)\s+(\S+)\s*$} $line -> key name]} {
      dict set names $key $name
    }
    if {!$skip} {
      puts $out $line
    } elseif {[string range $line 0 3] eq "*END"} {
      set skip 0
    }
  }
  close $in
  close $out
  return $dropped
}

# Parasitics for repair once the edits have changed some nets: estimates
# from placement for every net, then the extraction again for each net that
# kept its wires. Repair estimates the nets that it changes the same way.
# (Estimates from global routing failed on nets that had kept their detailed
# wires, RSZ-0074, and read 24 ps of setup better than the extraction on the
# slice.)
proc eco_parasitics {changed} {
  estimate_parasitics -placement
  set kept $::env(RESULTS_DIR)/eco_kept.spef
  set dropped [eco_spef_without $::eco_spef $kept $changed]
  read_spef $kept
  file delete $kept
  puts "eco: extracted parasitics for all nets but $dropped changed ones, which take estimates"
}

# Before the edits: snapshots, fillers out, incremental global routing open
proc eco_begin {} {
  set ::eco_cells [eco_cell_snapshot]
  set ::eco_nets [eco_net_snapshot]
  remove_fillers
  global_route -start_incremental
}

# Legalises the new and changed cells, destroys the wiring of each changed
# net and closes the incremental global routing; returns the changed nets
proc eco_reroute {stage} {
  set locked [eco_legalise $::eco_cells]
  puts "eco: $locked cells locked around the legalisation"
  set changed [eco_changed_nets $::eco_cells $::eco_nets]
  set unrouted [eco_unroute $changed]
  puts "eco: [dict size $changed] nets changed, $unrouted of them lost their wires"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$stage.rpt
  return $changed
}

# Detailed routing of what lost its wires, fillers and supplies back, the
# stage saved
proc eco_end {level stage} {
  set args [list -output_drc $::env(REPORTS_DIR)/${stage}_drc.rpt -verbose 1]
  foreach {name flag} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
    VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      lappend args $flag $::env($name)
    }
  }
  detailed_route {*}$args
  file delete $::eco_spef

  filler_placement $::env(FILL_CELLS)
  connect_supplies
  check_placement
  set unconnected [unconnected_supplies]
  if {[llength $unconnected]} {
    error "$stage: [llength $unconnected] supply pins on no net, first [lindex $unconnected 0]"
  }
  stage_save $level $stage
}
