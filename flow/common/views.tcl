# ============================================================================
# views.tcl: hand-off views of a routed level
# ============================================================================

# One corner a session: with several corners loaded, write_timing_model gives
# the fast view the slow clock-to-output. The SDC is read without drivers
# (RSQ_TIMING_VIEW), since the model would count the clock port's driver
# into every arc. The flow's constraints leave scan_en free, so the view
# holds the function and the shift arcs. Parasitics are the final layout's
# extraction; the placed views that the early checks use take estimates,
# with the clock tree where VIEW_TREE names a database that has one.
proc write_level_views {level database spef corner folder} {
  set ::env(RSQ_TIMING_VIEW) 1
  if {$spef ne "" || [info exists ::env(VIEW_TREE)]} {
    set ::clock_tree_built 1
  }
  stage_open $database [list $corner] 0
  if {$spef ne ""} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
  read_sdc $::env(SDC_FILE)
  file mkdir $folder
  write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level \
    $folder/${level}_$corner.lib
  if {$corner ne "slow"} {
    return
  }

  # The abstract, the netlist and the insertion delay once, at the slow corner
  write_abstract_lef -bloat_occupied_layers $folder/$level.lef
  obstruct_outline $folder/$level.lef
  if {[info exists ::clock_tree_built]} {
    set insertion [mean_register_insertion_ps $corner]
    set channel [open $folder/${level}_insertion_ps.txt w]
    puts $channel [format %.1f $insertion]
    close $channel
  }
  if {$spef ne ""} {
    write_verilog $folder/$level.v
  }
}

# The writer obstructs each occupied layer over the extent of its shapes,
# which follows the routing: a wire in the die margin moved the final
# abstract's edge 0.144 um from the tree-stage one. Each layer's obstruction
# becomes the outline, so that every abstract of the level agrees.
proc obstruct_outline {path} {
  set die [[ord::get_db_block] getDieArea]
  set rect [format "     RECT  %s %s %s %s ;" \
    [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  set channel [open $path r]
  set lines [split [read $channel] "\n"]
  close $channel
  set result {}
  set inside 0
  set layers 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set keyword [lindex $words 0]
    if {!$inside} {
      lappend result $line
      if {$keyword eq "OBS"} {
        set inside 1
      }
      continue
    }
    switch -- $keyword {
      LAYER {
        lappend result $line $rect
        incr layers
      }
      RECT {}
      END {
        lappend result $line
        set inside 0
      }
      default {
        error "obstruct_outline: unexpected obstruction line '$line' in $path"
      }
    }
  }
  if {!$layers} {
    error "obstruct_outline: no obstruction layer in $path"
  }
  set channel [open $path w]
  puts -nonewline $channel [join $result "\n"]
  close $channel
}

# A mode's constraints, port budgets and drivers as numbers, for hand-off
proc write_level_sdc {level database spef mode folder} {
  set ::env(RSQ_MODE) $mode
  set ::clock_tree_built 1
  set corner [lindex $::env(CORNERS) 0]
  stage_open $database [list $corner] 0
  read_spef $spef
  read_sdc $::env(VIEW_SDC)
  file mkdir $folder
  write_sdc -no_timestamp $folder/${level}_$mode.sdc
}

# Mean clock arrival over the registers' clock pins at a corner, in ps
proc mean_register_insertion_ps {corner} {
  set total 0.0
  set count 0
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        set total [expr {$total + [dict get $corners $corner]}]
        incr count
      }
    }
  }
  if {!$count} {
    error "mean_register_insertion_ps: no register clock arrival at $corner"
  }
  return [expr {$total / $count * 1e12}]
}
