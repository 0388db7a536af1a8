# ============================================================================
# flat_timing.tcl: setup and hold across both levels, flat
# ============================================================================

source scripts/flat_session.tcl

# ----------------------------------------------------------------------------
# Places and port groups of the slice copies
# ----------------------------------------------------------------------------

# Orientation of each copy
set places [dict create]
foreach entry [setting CHECK_SLICE_PLACES] {
  lassign [split $entry :] instance orientation
  dict set places $instance $orientation
}
foreach slice [setting CHECK_SLICES] {
  if {![dict exists $places $slice]} {
    stop "no orientation for $slice in CHECK_SLICE_PLACES"
  }
}

# Port groups of the slice's sign-off configuration that apply in this
# mode, as {label patterns input_ps output_ps}
proc toml_list {text} {
  set items {}
  foreach item [split $text ,] {
    set item [string trim [string trim $item] \"]
    if {$item ne ""} {
      lappend items $item
    }
  }
  return $items
}

proc port_groups {file mode} {
  set blocks {}
  set inside 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[string match {\[*} $line]} {
      set inside [expr {$line eq {[[timing.port]]}}]
      if {$inside} {
        lappend blocks {}
      }
    } elseif {$inside && [regexp {^(\w+)\s*=\s*\[(.*)\]$} $line -> key value]} {
      set block [lindex $blocks end]
      dict set block $key [toml_list $value]
      lset blocks end $block
    }
  }
  close $channel

  set groups {}
  set labels {}
  foreach block $blocks {
    if {![dict exists $block name]} {
      stop "a \[\[timing.port\]\] of $file has no name list"
    }
    if {[dict exists $block modes] && $mode ni [dict get $block modes]} {
      continue
    }
    set budgets {}
    foreach key {input_ns output_ns} {
      if {[dict exists $block $key]} {
        lappend budgets [expr {1000.0 * [lindex [dict get $block $key] end]}]
      } else {
        lappend budgets ""
      }
    }
    if {$budgets eq {{} {}}} {
      continue
    }
    set patterns [dict get $block name]
    set stems {}
    foreach pattern $patterns {
      set stem $pattern
      if {[string match {*\**} $pattern]} {
        regsub {[0-9]*_.*$|\*} $pattern "" stem
      }
      if {$stem ni $stems} {
        lappend stems $stem
      }
    }
    set label [join $stems /]
    if {[llength $patterns] == 1 || $label in $labels} {
      set label [string map {* ""} [join $patterns /]]
    }
    lappend labels $label
    lappend groups [list $label $patterns {*}$budgets]
  }
  if {![llength $groups]} {
    stop "no \[\[timing.port\]\] budgets in $file for mode $mode"
  }
  return $groups
}

set groups [port_groups [need_file [setting CHECK_SLICE_CONFIG]] [setting CHECK_MODE]]

# ----------------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------------

flat_load
flat_constrain [setting CHECK_CRPR]
set slices $::env(CHECK_SLICES)
set path_count 5

# ----------------------------------------------------------------------------
# Clocking of every register
# ----------------------------------------------------------------------------

# A register whose clock pin sees no rising edge is left untimed
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![has_rising_clock $pin]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  miss "[llength $unclocked] register clock pins see no rising clock edge, first [lindex $unclocked 0]"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

progress "clock pins checked"
say ""
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  say [format "%-16s %9.1f ps" "$check wns" $worst]
  say [format "%-16s %9.1f ps" "$check tns" $total]
  if {$worst < 0} {
    miss "$check: worst slack [format %.1f $worst] ps"
  }
}

# ----------------------------------------------------------------------------
# Slack of each slice copy
# ----------------------------------------------------------------------------

# The slack of a pin is the worst slack of the paths through it. Empty
# where no constrained path passes.
proc pin_slack {pin side} {
  set value [get_property $pin slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return ""
  }
  return $value
}

proc worse {first second} {
  if {$first eq ""} {
    return $second
  }
  if {$second eq "" || $first <= $second} {
    return $first
  }
  return $second
}

proc slack_text {value} {
  if {$value eq ""} {
    return none
  }
  return [format %.1f $value]
}

proc group_of {name} {
  foreach group $::groups {
    foreach pattern [lindex $group 1] {
      if {[string match $pattern $name]} {
        return [lindex $group 0]
      }
    }
  }
  return ""
}

# copy_worst(copy,kind,side) and its pin worst_name(copy,kind,side), for
# kind end, start, in, out and each port group
foreach slice $slices {
  foreach side {max min} {
    set violations($slice,$side) 0
    foreach kind [list end start in out {*}[lmap group $groups {lindex $group 0}]] {
      set copy_worst($slice,$kind,$side) ""
      set worst_name($slice,$kind,$side) ""
    }
  }
}

# The worst is named by the pin itself, or by the copy's pin it passes
proc note {slice kind pin {name ""}} {
  if {$name eq ""} {
    set name [get_full_name $pin]
  }
  foreach side {max min} {
    set slack [pin_slack $pin $side]
    if {$slack ne "" && [worse $slack $::copy_worst($slice,$kind,$side)] == $slack} {
      set ::copy_worst($slice,$kind,$side) $slack
      set ::worst_name($slice,$kind,$side) $name
    }
  }
}

# Paths that end inside a copy
foreach pin [sta::endpoints] {
  set slice [level_of [get_full_name $pin]]
  if {$slice eq "top"} {
    continue
  }
  note $slice end $pin
  foreach side {max min} {
    set slack [pin_slack $pin $side]
    if {$slack ne "" && $slack < 0} {
      incr violations($slice,$side)
    }
  }
}
progress "endpoints of the copies"

# Paths that start inside a copy, at a register or memory output. Clock
# gate outputs carry the slack of the registers that they clock.
foreach pin [all_registers -output_pins] {
  set slice [level_of [get_full_name $pin]]
  if {$slice ne "top" && ![sta::is_clock $pin]} {
    note $slice start $pin
  }
}
progress "startpoints of the copies"

# Paths through a copy's pins. A hierarchical pin has no slack of its own,
# so an input takes the worst of its loads inside the copy and an output
# the worst of its loads outside. The clock pin carries no data path.
set clock_pins {}
set ungrouped {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    set name      [get_property $pin name]
    set inward    [expr {[get_property $pin direction] eq "input"}]
    set loads     {}
    set clocked   0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {!([$other is_leaf] || [$other is_top_level_port]) || ![$other is_load]} {
        continue
      }
      set inside [string match $slice/* [get_full_name $other]]
      if {$inside == $inward} {
        lappend loads $other
        if {[$other is_leaf] && [sta::is_clock $other]} {
          set clocked 1
        }
      }
    }
    $connected finish
    if {$clocked} {
      lappend clock_pins [get_full_name $pin]
      continue
    }
    set group [group_of $name]
    if {$group eq ""} {
      lappend ungrouped [regsub {\[[0-9]+\]$} $name ""]
    }
    foreach load $loads {
      note $slice [expr {$inward ? "in" : "out"}] $load [get_full_name $pin]
      if {$group ne ""} {
        note $slice $group $load [get_full_name $pin]
      }
    }
  }
}
progress "pins of the copies"

# Per copy
say ""
say "Worst slack of the paths that end in each copy, start in it, enter it and leave it, in ps, and the number of its violating endpoints:"
say [format "  %-10s %-6s %-17s %-17s %-17s %-17s %s" "" "" ending starting entering leaving "violating ends"]
say [format "  %-10s %-6s %8s %8s %8s %8s %8s %8s %8s %8s %7s %7s" copy place \
       setup hold setup hold setup hold setup hold setup hold]
foreach slice $slices {
  set row [list $slice [dict get $places $slice]]
  foreach kind {end start in out} {
    foreach side {max min} {
      lappend row [slack_text $copy_worst($slice,$kind,$side)]
    }
  }
  lappend row $violations($slice,max) $violations($slice,min)
  say [format "  %-10s %-6s %8s %8s %8s %8s %8s %8s %8s %8s %7s %7s" {*}$row]
}
if {[llength $clock_pins]} {
  say "  clock pins left out: [lsort -unique [lmap pin $clock_pins {regsub {^.*/} $pin ""}]]"
}

# Port budgets per copy and group
say ""
say "Worst slack through each copy's pins of each port group of [setting CHECK_SLICE_CONFIG], in ps, against the group's budget outside the slice:"
set header [format "  %-18s %-13s" group budget]
set subheader [format "  %-18s %6s %6s" "" "in" out]
foreach slice $slices {
  append header [format "  %-17s" "$slice [dict get $places $slice]"]
  append subheader [format "  %8s %8s" setup hold]
}
say $header
say $subheader
foreach group $groups {
  lassign $group label patterns input_ps output_ps
  set row [format "  %-18s %6s %6s" $label \
             [expr {$input_ps eq "" ? "-" : [format %.0f $input_ps]}] \
             [expr {$output_ps eq "" ? "-" : [format %.0f $output_ps]}]]
  foreach slice $slices {
    append row [format "  %8s %8s" [slack_text $copy_worst($slice,$label,max)] [slack_text $copy_worst($slice,$label,min)]]
  }
  say $row
}
foreach group $groups {
  say "  [lindex $group 0]: [lindex $group 1]"
}
if {[llength $ungrouped]} {
  say "  pins in no group: [lsort -unique $ungrouped]"
}
foreach group $groups {
  set label [lindex $group 0]
  foreach slice $slices {
    foreach {check side} {setup max hold min} {
      set slack $copy_worst($slice,$label,$side)
      if {$slack ne "" && $slack < 0} {
        miss "$slice ([dict get $places $slice]) port group $label: $check slack [format %.1f $slack] ps through $worst_name($slice,$label,$side)"
      }
    }
  }
}

# Agreement of the copies
say ""
set agreement "Copies $slices side by side"
foreach {check side separator} {setup max : hold min ;} {
  set figures {}
  foreach slice $slices {
    set slice_worst ""
    foreach kind {end start in out} {
      set slice_worst [worse $slice_worst $copy_worst($slice,$kind,$side)]
    }
    lappend figures $slice_worst
  }
  set known [lsearch -all -inline -not -exact $figures ""]
  set spread none
  if {[llength $known]} {
    set spread [format %.1f [expr {[tcl::mathfunc::max {*}$known] - [tcl::mathfunc::min {*}$known]}]]
  }
  append agreement "$separator worst $check [join [lmap figure $figures {slack_text $figure}] " "] ps, spread $spread ps"
}
say $agreement

# ----------------------------------------------------------------------------
# Worst paths, overall and across the slice boundary
# ----------------------------------------------------------------------------

# A path end lives only until the next search, so each search is reported
# and read at once
proc worst_paths {side count args} {
  set ends [find_timing_paths -path_delay $side -group_path_count $count \
              -endpoint_path_count 1 -sort_by_slack {*}$args]
  set ends [lrange [lsort -real -command compare_slack $ends] 0 [expr {$count - 1}]]
  sta::report_path_ends $ends
  set rows {}
  foreach end $ends {
    lappend rows [list [get_property $end slack] \
                    [get_full_name [get_property $end startpoint]] \
                    [get_full_name [get_property $end endpoint]]]
  }
  return $rows
}

proc compare_slack {first second} {
  return [expr {[get_property $first slack] < [get_property $second slack] ? -1 : 1}]
}

proc list_paths {title rows} {
  say ""
  say $title
  say [format "  %9s  %-20s %-60s %s" slack levels startpoint endpoint]
  foreach row $rows {
    lassign $row slack start finish
    say [format "  %9.1f  %-20s %-60s %s" $slack "[level_of $start] > [level_of $finish]" $start $finish]
  }
  if {![llength $rows]} {
    say "  none"
  }
}

set boundary [get_pins -of_objects [get_cells $slices]]
set details [file rootname $::env(CHECK_REPORT)].paths
sta::redirect_file_begin $details
foreach {check side} {setup max hold min} {
  set rows($check) [worst_paths $side $path_count]
  set crossing($check) [worst_paths $side $path_count -through $boundary]
}
sta::redirect_file_end
progress "paths found"

foreach check {setup hold} {
  list_paths "Worst $check paths" $rows($check)
  list_paths "Worst $check paths across the slice boundary" $crossing($check)
}
say ""
say "Full paths: $details"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

say ""
if {$misses} {
  say "flat_timing: FAIL, $misses misses in mode $::env(CHECK_MODE) at $::env(CHECK_CORNER)"
  exit 1
}
say "flat_timing: PASS in mode $::env(CHECK_MODE) at $::env(CHECK_CORNER)"
exit 0
