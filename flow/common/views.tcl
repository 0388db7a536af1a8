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
    # Before routing, the level's clock layers give the insertion: the
    # flow's clock estimate (flow/common/layer_rc.tcl) read the slice's
    # register insertion at its tree stage 235.6 ps midway between first
    # and last register against 218.2 ps on its final extraction, the clock
    # layers' figures 216.3 ps (run 032, slow corner). The Liberty above
    # keeps the flow's estimate, which the top's placement was made on.
    if {$spef eq "" && [info exists ::env(VIEW_CLOCK_RC_LAYERS)]} {
      set_wire_rc -clock -layers $::env(VIEW_CLOCK_RC_LAYERS)
      estimate_parasitics -placement
    }
    set channel [open $folder/${level}_insertion_ps.txt w]
    puts $channel [format "%.1f %.1f %.1f" {*}[register_insertion_ps $corner]]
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

# Clock arrival over the registers' clock pins at a corner, in ps: the
# earliest, the mean and the latest. Clock gates and macros are left out,
# as the clock tree check leaves them out of the register skew.
proc register_insertion_ps {corner} {
  set total 0.0
  set count 0
  set low ""
  set high ""
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if {![dict exists $corners $corner]} {
        continue
      }
      set master [[[[get_pins $pin] instance] cell] name]
      if {![string match SDF* $master] && ![string match DFF* $master]} {
        continue
      }
      set arrival [expr {[dict get $corners $corner] * 1e12}]
      set total [expr {$total + $arrival}]
      incr count
      if {$low eq "" || $arrival < $low} {
        set low $arrival
      }
      if {$high eq "" || $arrival > $high} {
        set high $arrival
      }
    }
  }
  if {!$count} {
    error "register_insertion_ps: no register clock arrival at $corner"
  }
  return [list $low [expr {$total / $count}] $high]
}
