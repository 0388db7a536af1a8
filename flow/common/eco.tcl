# ============================================================================
# eco.tcl: procedures of the scripted ECO on a routed level
# ============================================================================
#
# A round on the routed database changes cells' threshold voltage flavours
# only, which the kit draws alike but for their implant layers, so that no
# wire moves.

# Cell name -> place, orientation and master
proc eco_cell_snapshot {} {
  set snap [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snap [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $snap
}

# ----------------------------------------------------------------------------
# Flavour swaps
# ----------------------------------------------------------------------------

# The cell of the same function and size in another threshold voltage
# flavour (suffix _R, _L or _SL), or the empty string if the kit has none
proc eco_flavour_master {master_name flavour} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem from]} {
    return ""
  }
  set master [[ord::get_db] findMaster $stem$flavour]
  if {$master eq "NULL"} {
    return ""
  }
  return $master
}

# Drivers of the nets that break the slew or capacitance limit, each swapped
# to the given flavour; returns how many were swapped
proc eco_swap_electrical_drivers {flavour} {
  set report $::env(REPORTS_DIR)/9_eco_electrical_before.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set drivers [dict create]
  set in [open $report r]
  while {[gets $in line] >= 0} {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  close $in
  set swapped 0
  foreach name [dict keys $drivers] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [eco_flavour_master [[$inst getMaster] getName] $flavour]
    if {$master ne "" && $master ne [$inst getMaster]} {
      $inst swapMaster $master
      incr swapped
    }
  }
  return $swapped
}

# The next faster flavour of a cell (R to L, L to SL), or the empty string
proc eco_faster_master {master_name} {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> from]} {
    return ""
  }
  set to [dict get {R L L SL SL ""} $from]
  if {$to eq ""} {
    return ""
  }
  return [eco_flavour_master $master_name $to]
}

# Setup repair by flavour: on the worst setup paths, one data cell a path
# goes to the next faster flavour, where its hold slack exceeds guard_ps,
# until no path is below margin_ps or no cell can change; returns the
# number of swaps. The flow's repair_timing swaps flavours too, but took
# the detailed wires of every net of a swapped cell (run 022).
proc eco_setup_swaps {margin_ps guard_ps rounds} {
  set block [ord::get_db_block]
  set swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -slack_max $margin_ps \
      -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      break
    }
    # Pins of every path first: a swap invalidates the paths found
    set paths {}
    foreach end $ends {
      set pins {}
      foreach point [lreverse [get_property $end points]] {
        lappend pins [get_property $point pin]
      }
      lappend paths $pins
    }
    set changed 0
    set seen [dict create]
    foreach pins $paths {
      foreach pin $pins {
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $seen $name]} {
          break
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [regexp {^(ICG|fake)} [[$inst getMaster] getName]]} {
          continue
        }
        set master [eco_faster_master [[$inst getMaster] getName]]
        if {$master eq "" || [get_property $pin slack_min] < $guard_ps} {
          continue
        }
        dict set seen $name 1
        $inst swapMaster $master
        incr changed
        break
      }
    }
    incr swaps $changed
    puts "eco: setup round [expr {$round + 1}], [llength $ends] paths below $margin_ps ps, $changed cells faster"
    if {!$changed} {
      break
    }
  }
  return $swaps
}

# The next slower flavour of a cell (SL to L, L to R), or the empty string
proc eco_slower_master {master_name} {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> from]} {
    return ""
  }
  set to [dict get {SL L L R R ""} $from]
  if {$to eq ""} {
    return ""
  }
  return [eco_flavour_master $master_name $to]
}

# Hold repair by flavour: on the worst hold paths, one data cell a path
# goes to the next slower flavour, where its setup slack exceeds guard_ps,
# until no path is below margin_ps or no cell can change; returns the
# number of swaps
proc eco_hold_swaps {margin_ps guard_ps rounds} {
  set block [ord::get_db_block]
  set swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $margin_ps \
      -group_path_count 500 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      break
    }
    # Pins of every path first: a swap invalidates the paths found
    set paths {}
    foreach end $ends {
      set pins {}
      foreach point [lreverse [get_property $end points]] {
        lappend pins [get_property $point pin]
      }
      lappend paths $pins
    }
    set changed 0
    set seen [dict create]
    foreach pins $paths {
      foreach pin $pins {
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set name [get_full_name [get_cells -of_objects $pin]]
        set inst [$block findInst $name]
        if {[dict exists $seen $name] || $inst eq "NULL"
            || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
          continue
        }
        dict set seen $name 1
        set master [eco_slower_master [[$inst getMaster] getName]]
        if {$master eq "" || [get_property $pin slack_max] < $guard_ps} {
          continue
        }
        # A swap that makes the worst setup slack worse is taken back
        set before [sta::worst_slack -max]
        set old [$inst getMaster]
        $inst swapMaster $master
        if {[sta::worst_slack -max] < min($before, 0.0)} {
          $inst swapMaster $old
          puts "eco: hold swap of $name to [$master getName] taken back (setup)"
          continue
        }
        puts "eco: $name [$old getName] to [$master getName] for hold"
        incr changed
        break
      }
    }
    incr swaps $changed
    puts "eco: hold round [expr {$round + 1}], [llength $ends] paths below $margin_ps ps, $changed cells slower"
    if {!$changed} {
      break
    }
  }
  return $swaps
}

# Signal nets with two pins or more and no wires
proc eco_unwired_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

# Fails unless every cell stands where it stood with an outline of the same
# size; returns the number of flavour swaps
proc eco_check_flavours_only {cells} {
  set swaps 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    incr count
    if {![dict exists $cells $name]} {
      error "eco: new cell $name"
    }
    lassign [dict get $cells $name] x y orient master_name
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      error "eco: cell $name moved"
    }
    set master [$inst getMaster]
    if {[$master getName] ne $master_name} {
      set before [[ord::get_db] findMaster $master_name]
      if {[$master getWidth] != [$before getWidth] || [$master getHeight] != [$before getHeight]} {
        error "eco: cell $name changed outline ($master_name to [$master getName])"
      }
      incr swaps
    }
  }
  if {$count != [dict size $cells]} {
    error "eco: [expr {[dict size $cells] - $count}] cells removed"
  }
  puts "eco: $swaps flavour swaps, no cell added, moved or resized"
  return $swaps
}

# ----------------------------------------------------------------------------
# A round
# ----------------------------------------------------------------------------

# The pass of the ECO rounds (ECO_PASS, 1 unless given). A level may take
# a second pass of extraction, flavour swaps and hold buffers on the first
# pass's result, so that the second reads the wires that the first drew.
proc eco_pass {} {
  if {[info exists ::env(ECO_PASS)]} {
    return $::env(ECO_PASS)
  }
  return 1
}

# A stage's name in the current pass: 9_eco, 9_eco_2, ...
proc eco_stage_name {name} {
  if {[eco_pass] == 1} {
    return $name
  }
  return ${name}_[eco_pass]
}

# The routed database that a pass starts from: the detailed route's for
# the first, the hold round's of the pass before for the others
proc eco_routed_database {level} {
  if {[eco_pass] == 1} {
    return $::env(RESULTS_DIR)/5_route.odb
  }
  set before $::env(ECO_PASS)
  incr before -1
  if {$before == 1} {
    return [stage_file $level 9_hold]
  }
  return [stage_file $level 9_hold_$before]
}

# Parasitics of the routed level, written by the extraction session that
# comes before the round (9_extract.tcl)
proc eco_spef_file {level} {
  return [build_folder $level]/stages/[eco_stage_name 9_extract].spef
}

# The routed database with the level's constraints as after the tree, and
# the parasitics that the extraction session wrote from its wires. The
# database is never extracted here: extract_parasitics rewrites the wires
# that it reads, and this session saves its database.
proc eco_open {database} {
  stage_open $database {} 0
  set ::clock_tree_built 1
  read_sdc $::env(RSQ_SDC)
  set_propagated_clock [all_clocks]
  set spef [eco_spef_file $::env(DESIGN_NAME)]
  if {![file exists $spef]} {
    error "eco_open: no parasitics at $spef"
  }
  # For each corner: read once, the parasitics leave the fast corner's
  # wires out, and hold at the fast corner reads better than sign-off's
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Worst slack and total negative setup slack from the paths themselves.
# After flavour swaps the incremental worst slack read -1,639.8 ps and a
# total of -5,346,641 ps while the worst path read +5.3 ps (run 025), so
# the figures here are summed over the endpoints that the search finds.
proc eco_slack {label} {
  puts "eco: slack $label"
  foreach delay {max min} {
    set worst [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $worst]} {
      error "eco_slack: no $delay path"
    }
    puts [format "worst slack %s %.1f" $delay [get_property [lindex $worst 0] slack]]
  }
  set total 0.0
  set ends [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 \
    -endpoint_path_count 1]
  foreach end $ends {
    set total [expr {$total + [get_property $end slack]}]
  }
  puts [format "tns max %.1f over %d endpoints" $total [llength $ends]]
}
