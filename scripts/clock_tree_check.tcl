# ============================================================================
# clock_tree_check.tcl: clock insertion, skew and slew across both levels
# ============================================================================

source scripts/flat_session.tcl
flat_load
set slices        $::env(CHECK_SLICES)
set levels        [concat top $slices]
set max_insertion [setting CHECK_MAX_INSERTION_PS]
set max_skew      [setting CHECK_MAX_SKEW_PS]
set clock_port    [setting CHECK_CLOCK_PORT]

# ----------------------------------------------------------------------------
# Tree structure
# ----------------------------------------------------------------------------

# The tree is walked from the clock port through buffers, inverters and
# clock gates, across the slice boundary, down to the clock pins of
# registers and SRAMs.
proc kind_of {cell} {
  set library_cell [get_property $cell liberty_cell]
  if {[get_property $cell is_clock_gate]} {
    return gate
  } elseif {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
    return buffer
  }
  return other
}

set port [get_ports -quiet $clock_port]
if {$port eq ""} {
  stop "no port $clock_port"
}
foreach level $levels {
  foreach key {buffer gate register memory other} {
    set found($level,$key) {}
  }
}
set tree_pins  [list [sta::get_port_pin $port]]
set drivers    [list [sta::get_port_pin $port]]
set widest_net 0
set visited    {}
while {[llength $drivers]} {
  set next {}
  foreach driver $drivers {
    set loads 0
    set pins [$driver connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![$pin is_leaf] || ![$pin is_load]} {
        continue
      }
      incr loads
      lappend tree_pins $pin
      set cell  [get_cells -of_objects $pin]
      set level [level_of [get_full_name $cell]]
      if {[get_property $cell is_memory]} {
        lappend found($level,memory) $pin
        continue
      }
      if {[get_property $pin is_register_clock]} {
        lappend found($level,register) $pin
        continue
      }
      set kind [kind_of $cell]
      if {$kind eq "other"} {
        lappend found($level,other) [get_full_name $pin]
        continue
      }
      if {[dict exists $visited $cell]} {
        continue
      }
      dict set visited $cell 1
      lappend found($level,$kind) [get_full_name $cell]
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend next $output
        lappend tree_pins $output
      }
    }
    $pins finish
    set widest_net [expr {max($widest_net, $loads)}]
  }
  set drivers $next
}

progress "tree walked"
say ""
say [format "%-10s %9s %9s %9s %9s %9s" level buffers gates registers "SRAM pins" other]
foreach level $levels {
  set counts {}
  foreach key {buffer gate register memory other} {
    lappend counts [llength [lsort -unique $found($level,$key)]]
  }
  say [format "%-10s %9d %9d %9d %9d %9d" $level {*}$counts]
}
say [format "%-16s %d loads" "widest net" $widest_net]

# A level whose registers hang on the port's net, or on clock gates alone,
# has no tree yet
set untreed {}
foreach level $levels {
  if {![llength $found($level,buffer)]} {
    lappend untreed $level
  }
}
if {[llength $untreed]} {
  miss "no clock tree in $untreed: $clock_port reaches their clock pins through no buffer or inverter"
  say ""
  say "clock_tree_check: FAIL, no clock tree to measure"
  exit 1
}

# Every register clock pin must be on the tree
set reached {}
foreach level $levels {
  foreach pin [concat $found($level,register) $found($level,memory)] {
    dict set reached $pin 1
  }
}
set missing {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $reached $pin]} {
    lappend missing [get_full_name $pin]
  }
}
if {[llength $missing]} {
  miss "[llength $missing] register clock pins not reached through buffers, inverters and clock gates, first [lindex $missing 0]"
}
foreach level $levels {
  set others $found($level,other)
  if {[llength $others]} {
    miss "$level: the clock reaches [llength $others] pins that are no clock pin, first [lindex $others 0]"
  }
}

# ----------------------------------------------------------------------------
# Insertion and skew
# ----------------------------------------------------------------------------

flat_constrain 0

# Arrivals count from the clock port, midway between early and late
set origin [rising_arrival [sta::get_port_pin $port]]
if {$origin eq ""} {
  stop "no rising clock edge at $clock_port"
}

proc spread {times} {
  if {![llength $times]} {
    return [list "" ""]
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc figure {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

progress "arrivals at the port"
set unclocked {}
set all_registers {}
set all_sinks {}
say ""
say "Insertion from $clock_port, midway between early and late arrival (ps)"
say [format "%-10s %9s %9s %9s %9s %9s" level "reg min" "reg max" skew "SRAM min" "SRAM max"]
foreach level $levels {
  foreach key {register memory} {
    set times($key) {}
    foreach pin $found($level,$key) {
      set arrival [rising_arrival $pin]
      if {$arrival eq ""} {
        lappend unclocked [get_full_name $pin]
        continue
      }
      lappend times($key) [expr {$arrival - $origin}]
    }
  }
  lassign [spread $times(register)] low high
  lassign [spread $times(memory)] sram_low sram_high
  set skew [expr {$low eq "" ? "" : $high - $low}]
  say [format "%-10s %9s %9s %9s %9s %9s" $level [figure $low] [figure $high] [figure $skew] \
         [figure $sram_low] [figure $sram_high]]
  set all_registers [concat $all_registers $times(register)]
  set all_sinks [concat $all_sinks $times(register) $times(memory)]
}
lassign [spread $all_registers] low high
lassign [spread $all_sinks] sink_low sink_high
set skew [expr {$high - $low}]
say [format "%-10s %9s %9s %9s" overall [figure $low] [figure $high] [figure $skew]]
say [format "%-16s %s ps, limit %s ps" "max insertion" [figure $sink_high] $max_insertion]
say [format "%-16s %s ps, limit %s ps" "skew" [figure $skew] $max_skew]

if {[llength $unclocked]} {
  miss "[llength $unclocked] clock pins see no rising clock edge, first [lindex $unclocked 0]"
}
if {$sink_high > $max_insertion} {
  miss "insertion [figure $sink_high] ps over the limit of $max_insertion ps"
}
if {$skew > $max_skew} {
  miss "skew [figure $skew] ps over the limit of $max_skew ps"
}

# ----------------------------------------------------------------------------
# Clock slew, where the constraints limit it
# ----------------------------------------------------------------------------

say ""
if {![llength $clock_slew_limits]} {
  say "clock slew: the constraints set no set_max_transition -clock_path, so it is not measured"
} else {
  set limit [tcl::mathfunc::min {*}[lmap entry $clock_slew_limits {lindex $entry 0}]]
  set listing [file rootname $::env(CHECK_REPORT)].slew
  set slews {}
  foreach pin [lsort -unique $tree_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lappend slews [list $slew [get_full_name $pin]]
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  set worst [lindex $slews 0 0]
  set over {}
  set channel [open $listing w]
  puts $channel [format "%9s  %s" "slew (ps)" pin]
  foreach entry $slews {
    lassign $entry slew name
    puts $channel [format "%9.1f  %s" $slew $name]
    if {$slew > $limit} {
      lappend over $name
    }
  }
  close $channel
  say [format "%-16s %d pins, worst %.1f ps, limit %s ps (%s)" "clock slew" \
         [llength $slews] $worst $limit $listing]
  if {[llength $over]} {
    miss "clock slew over $limit ps at [llength $over] pins, worst [lindex $over 0]"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

say ""
if {$misses} {
  say "clock_tree_check: FAIL, $misses misses in mode $::env(CHECK_MODE) at $::env(CHECK_CORNER)"
  exit 1
}
say "clock_tree_check: PASS in mode $::env(CHECK_MODE) at $::env(CHECK_CORNER)"
exit 0
