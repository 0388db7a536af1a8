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
#
# write_timing_model sets the SDC's timing derates aside and reads every
# input at zero transition, so its setup and hold arcs would miss the
# level's on-chip variation and the slew that the top drives at the pin.
# The session therefore reads the setup and hold margin of each input
# itself, derated, at each of the transitions in check_slews (ps, up to
# the flow's slew limit), and writes them into the view as tables over the
# input's transition; the model's other arcs stand as it writes them.
# The placed views, which only the early checks read, keep the model's
# scalar arcs (no transitions given): the margins take about a quarter of
# an hour a corner.
# Port budgets take no reference pin in this session (::clock_tree_built
# stays unset, and the clocks are propagated here), so that every input
# can be given a delay of zero against the clock edge.
proc write_level_views {level database spef corner folder {check_slews {0 60 160 320}}} {
  set ::env(RSQ_TIMING_VIEW) 1
  set tree [expr {$spef ne "" || [info exists ::env(VIEW_TREE)]}]
  stage_open $database [list $corner] 0
  if {$spef ne ""} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
  read_sdc $::env(SDC_FILE)
  if {$tree} {
    set_propagated_clock [all_clocks]
  }
  file mkdir $folder
  set model $folder/${level}_$corner.lib
  write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level $model.model
  if {[llength $check_slews]} {
    set margins [view_check_margins $check_slews]
    write_check_tables $model.model $model $check_slews $margins
    file delete $model.model
  } else {
    file rename -force $model.model $model
  }
  if {$corner ne "slow"} {
    return
  }

  # The abstract, the netlist and the insertion delay once, at the slow corner
  write_abstract_lef -bloat_occupied_layers $folder/$level.lef
  obstruct_outline $folder/$level.lef
  if {$tree} {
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
    puts $channel [format "%.1f %.1f %.1f %d" {*}[register_insertion_ps $corner]]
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

# Setup and hold margins of every input but the clock, as the view's arcs
# count them: for setup the data path's delay from the pin, less the clock's
# delay to the capturing register, plus its setup time; for hold the
# clock's delay less the data path's, plus the hold time; the worst over
# the input's paths, derated as the level's constraints derate them, for a
# rising and a falling input at each transition (ps). Returns a dict
# {pin {setup|hold {rise|fall {margin at each transition}}}} in ps.
proc view_check_margins {slews} {
  set clocks [get_clocks clk]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ne "clk"} {
      lappend inputs $port
    }
  }
  set_input_delay 0 -clock $clocks $inputs
  array set found {}
  foreach slew $slews {
    puts "view_check_margins: [llength $inputs] inputs at $slew ps"
    set_input_transition $slew $inputs
    foreach port $inputs {
      set name [get_full_name $port]
      foreach rf {rise fall} {
        set worst [dict create max "" min ""]
        foreach path [find_timing_paths -${rf}_from $port -path_delay min_max \
            -group_path_count 1 -endpoint_path_count 1] {
          if {![$path is_check] && ![$path is_gated_clock]} {
            continue
          }
          set delay [$path min_max]
          set arrival [expr {[$path data_arrival_time] * 1e12}]
          set clock [expr {[$path target_clk_delay] * 1e12}]
          set check [expr {[$path margin] * 1e12}]
          set margin [expr {$delay eq "max" ? $arrival - $clock + $check : $clock - $arrival + $check}]
          if {[dict get $worst $delay] eq "" || $margin > [dict get $worst $delay]} {
            dict set worst $delay $margin
          }
        }
        foreach delay {max min} {
          if {[dict get $worst $delay] ne ""} {
            lappend found($name,[expr {$delay eq "max" ? "setup" : "hold"}],$rf) [dict get $worst $delay]
          }
        }
      }
    }
  }
  set result {}
  foreach key [lsort [array names found]] {
    lassign [split $key ,] name kind rf
    dict set result $name "$kind,$rf" $found($key)
  }
  return $result
}

# The model with its scalar setup and hold arcs replaced by tables over the
# input's transition, from view_check_margins. An arc of the model that the
# margins lack, or a margin that the model has no arc for, stops the view.
proc write_check_tables {model path slews margins} {
  set channel [open $model r]
  set lines [split [read $channel] "\n"]
  close $channel
  set index [join [lmap slew $slews {format %.5f $slew}] ", "]
  set result {}
  set pin ""
  set kind ""
  set used {}
  set count 0
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {timing_type : (\S+);} $line -> type]} {
      set kind [expr {$type in {setup_rising hold_rising} ? [string range $type 0 [string first _ $type]-1] : ""}]
    } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent rf] && $kind ne ""} {
      set key "$kind,$rf"
      if {![dict exists $margins $pin $key]} {
        error "write_check_tables: the model has a $kind arc for a $rf at $pin that the margins lack"
      }
      set values [dict get $margins $pin $key]
      if {[llength $values] != [llength $slews]} {
        error "write_check_tables: $pin $key has [llength $values] margins for [llength $slews] transitions"
      }
      lappend result "${indent}${rf}_constraint(rsq_check_transition) \{" \
        "${indent}  index_1(\"$index\");" \
        "${indent}  values(\"[join [lmap value $values {format %.5f $value}] {, }]\");" \
        "${indent}\}"
      # the scalar's values line and closing brace
      if {![regexp {^\s*values\("[^"]*"\);} [lindex $lines [incr i]]] || ![regexp {^\s*\}\s*$} [lindex $lines [incr i]]]} {
        error "write_check_tables: unexpected scalar arc at $pin"
      }
      lappend used "$pin $key"
      incr count
      continue
    } elseif {[regexp {^\s*lu_table_template\(template_1\)} $line]} {
      lappend result "  lu_table_template(rsq_check_transition) \{" \
        "    variable_1 : constrained_pin_transition;" \
        "    index_1(\"$index\");" \
        "  \}"
    }
    lappend result $line
  }
  dict for {name entries} $margins {
    dict for {key values} $entries {
      if {"$name $key" ni $used} {
        error "write_check_tables: $name has a [lindex [split $key ,] 0] margin for a [lindex [split $key ,] 1] input that the model has no arc for"
      }
    }
  }
  if {!$count} {
    error "write_check_tables: no setup or hold arc in $model"
  }
  if {[lsearch -exact $result "  lu_table_template(rsq_check_transition) \{"] < 0} {
    error "write_check_tables: no table template in $model to place the check template beside"
  }
  set channel [open $path w]
  puts -nonewline $channel [join $result "\n"]
  close $channel
  puts "write_check_tables: $count arcs as tables over [llength $slews] input transitions"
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
# earliest, the mean and the latest, and the registers' count. Clock gates
# and macros are left out, as the clock tree check leaves them out of the
# register skew.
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
  return [list $low [expr {$total / $count}] $high $count]
}
