# ============================================================================
# session.tcl: stage sessions, databases and reports for every level
# ============================================================================

# Stage databases and reports live in build/LEVEL. Libraries, corners and
# the SDC come from the level's config.mk through the flow's 'run' target.

proc build_folder {level} {
  set root build
  if {[info exists ::env(BUILD_ROOT)]} {
    set root $::env(BUILD_ROOT)
  }
  return $root/$level
}

proc stage_file {level name} {
  return [build_folder $level]/stages/$name.odb
}

proc report_file {level name} {
  file mkdir [build_folder $level]/reports
  return [build_folder $level]/reports/$name.txt
}

# ----------------------------------------------------------------------------
# Opening a stage
# ----------------------------------------------------------------------------

# Liberty by corner, then the database, then the level's constraints. A
# session for one view names its single corner.
proc stage_open {database {corners {}} {constraints 1}} {
  if {![llength $corners]} {
    set corners $::env(CORNERS)
  }
  if {[info exists ::env(PLATFORM_TCL)]} {
    source $::env(PLATFORM_TCL)
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $library
    }
  }
  read_db $database
  if {$constraints} {
    read_sdc $::env(SDC_FILE)
  }
  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_level_routing_layers
  }
}

# Routing layers, kept in the database once it has tracks
proc set_level_routing_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc stage_save {level name} {
  file mkdir [build_folder $level]/stages
  write_db [stage_file $level $name]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc core_area_um2 {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  return [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
}

# Cells, taps and macros over the core, as the specification counts it
proc utilization_pct {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return [expr {100.0 * $area / [core_area_um2]}]
}

proc is_placed {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isCore] && ![string match *TAP* [[$inst getMaster] getName]]} {
      return [$inst isPlaced]
    }
  }
  return 0
}

# Counts of cells by kind: all, flops, scan flops, macros, taps, buffers
proc cell_counts {} {
  set counts [dict create cells 0 flops 0 scan_flops 0 macros 0 taps 0 buffers 0 slvt 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    if {[string match TAPCELL* $name]} {
      dict incr counts taps
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    dict incr counts cells
    if {[regexp {^(DFF|SDF)} $name]} {
      dict incr counts flops
    }
    if {[string match SDF* $name]} {
      dict incr counts scan_flops
    }
    if {[regexp {^(BUF|HB)} $name]} {
      dict incr counts buffers
    }
    if {[string match *_SL $name]} {
      dict incr counts slvt
    }
  }
  return $counts
}

# ----------------------------------------------------------------------------
# Stage report
# ----------------------------------------------------------------------------

# Worst slack at the slow corner (estimated parasitics once placed),
# utilization and cell counts, plus the stage's own figures.
proc stage_report {level name {figures {}}} {
  set parasitics none
  if {[is_placed]} {
    estimate_parasitics -placement
    set parasitics placement
  }
  set counts [cell_counts]
  set lines {}
  lappend lines [format "%-22s %s" stage $name]
  lappend lines [format "%-22s %s" parasitics $parasitics]
  foreach corner $::env(CORNERS) {
    if {[sta::find_scene $corner] eq "NULL"} {
      continue
    }
    lappend lines [format "%-22s %.1f ps" "setup wns $corner" [sta::worst_slack -max -corner $corner]]
    lappend lines [format "%-22s %.1f ps" "setup tns $corner" [sta::total_negative_slack -max -corner $corner]]
    lappend lines [format "%-22s %.1f ps" "hold wns $corner" [sta::worst_slack -min -corner $corner]]
  }
  if {[core_area_um2] > 0} {
    lappend lines [format "%-22s %.2f %%" utilization [utilization_pct]]
    lappend lines [format "%-22s %.1f um2" core_area [core_area_um2]]
  }
  dict for {key value} $counts {
    lappend lines [format "%-22s %s" $key $value]
  }
  if {[dict get $counts cells]} {
    lappend lines [format "%-22s %.1f %%" slvt_share [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
  }
  dict for {key value} $figures {
    lappend lines [format "%-22s %s" $key $value]
  }
  set text [join $lines \n]
  puts $text
  set channel [open [report_file $level $name] w]
  puts $channel $text
  close $channel
}

# Worst setup paths at one corner: slack, logic depth, start and end. Scan
# inputs are left out: until the chains are stitched, each repeats its
# flop's D path.
proc report_worst_paths {level name corner {count 20}} {
  set lines {}
  lappend lines [format "%9s %6s  %-50s %s" slack depth startpoint endpoint]
  set listed 0
  foreach path_end [find_timing_paths -path_delay max -corner $corner \
                      -group_path_count [expr {3 * $count}] -endpoint_path_count 1 -sort_by_slack] {
    set end [get_full_name [get_property $path_end endpoint]]
    if {[string match */SI $end] || $listed >= $count} {
      continue
    }
    set start [get_full_name [get_property $path_end startpoint]]
    set depth 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        incr depth
      }
    }
    lappend lines [format "%9.1f %6d  %-50s %s" [get_property $path_end slack] [expr {$depth - 1}] $start $end]
    incr listed
  }
  set text [join $lines \n]
  puts $text
  set channel [open [report_file $level $name] w]
  puts $channel $text
  close $channel
}
