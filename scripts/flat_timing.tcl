# ============================================================================
# flat_timing.tcl: setup and hold across both levels, flat
# ============================================================================

source scripts/flat_session.tcl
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
