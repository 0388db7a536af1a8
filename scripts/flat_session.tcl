# ============================================================================
# flat_session.tcl: both levels linked flat with their parasitics
# ============================================================================

# Sourced by flat_timing.tcl and clock_tree_check.tcl in sta, from the
# repository root, with one mode and one corner a session.

set report_lines {}
set misses 0

# The report grows line by line, so that a crash leaves what was found
proc say {line} {
  puts $line
  if {![llength $::report_lines]} {
    file mkdir [file dirname $::env(CHECK_REPORT)]
    close [open $::env(CHECK_REPORT) w]
  }
  lappend ::report_lines $line
  set channel [open $::env(CHECK_REPORT) a]
  puts $channel $line
  close $channel
}

# Elapsed time, to the log only
set start_time [clock seconds]

proc progress {step} {
  puts "progress: $step at [expr {[clock seconds] - $::start_time}] s"
}

proc miss {line} {
  say "MISS $line"
  incr ::misses
}

# A session that cannot run fails, with its reason in the report
proc stop {line} {
  say "CANNOT RUN $line"
  exit 2
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
  return [string trim $::env($name)]
}

proc need_file {path} {
  if {![file isfile $path]} {
    stop "missing file $path"
  }
  return $path
}

# ----------------------------------------------------------------------------
# Opening the flat design
# ----------------------------------------------------------------------------

proc flat_load {} {
  set mode    [setting CHECK_MODE]
  set corner  [setting CHECK_CORNER]
  set slices  [setting CHECK_SLICES]
  set top_netlist   [need_file [setting CHECK_TOP_NETLIST]]
  set slice_netlist [need_file [setting CHECK_SLICE_NETLIST]]
  set libraries {}
  foreach file [setting CHECK_LIBERTY] {
    lappend libraries [need_file $file]
  }
  say [format "%-16s %s, corner %s" mode $mode $corner]

  # Libraries
  suppress_msg 1212
  foreach file $libraries {
    set before [llength [get_libs -quiet *]]
    set failed [catch {read_liberty $file} message]
    if {$failed || [llength [get_libs -quiet *]] != $before + 1} {
      stop "library $file not read: $message"
    }
  }
  say [format "%-16s %d files" liberty [llength $libraries]]
  progress "libraries read"

  # Netlists, linked flat
  if {[catch {read_verilog $slice_netlist; read_verilog $top_netlist} message]} {
    stop "netlist not read: $message"
  }
  if {[catch {link_design rsq_top} message] || [get_cells -quiet *] eq ""} {
    stop "rsq_top not linked: $message"
  }
  foreach slice $slices {
    set cell [get_cells -quiet $slice]
    if {$cell eq "" || [get_property $cell ref_name] ne "rsq_slice"} {
      stop "instance $slice of rsq_slice not found in $top_netlist"
    }
  }
  set copies [llength [get_cells -quiet -filter "ref_name == rsq_slice" *]]
  if {$copies != [llength $slices]} {
    stop "$copies copies of rsq_slice in the netlist, $slices named"
  }

  # Unlinked leaf instances become black boxes, with no Liberty cell
  set leaves 0
  set unlinked {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    incr leaves
    if {[get_property $cell liberty_cell] in {"" NULL}} {
      lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
    }
  }
  if {[llength $unlinked]} {
    stop "[llength $unlinked] instances without a Liberty cell, first [lindex $unlinked 0]"
  }
  say [format "%-16s %d leaf instances, rsq_top with %s" netlist $leaves $slices]

  # Registers of each level
  set counts [dict create top 0]
  foreach slice $slices {
    dict set counts $slice 0
  }
  foreach cell [all_registers -cells] {
    dict incr counts [level_of [get_full_name $cell]]
  }
  dict for {level count} $counts {
    if {$count == 0} {
      stop "no register found in $level"
    }
  }
  say [format "%-16s %s" registers $counts]
  progress "netlists linked"
}

# crpr: clock reconvergence pessimism removal, which slack needs and clock
# arrivals do not. With the derates of on-chip variation it keeps a tag for
# each launching register that it cannot prune, which took more than 20 GB
# on a trial tree at 265,000 instances.
proc flat_constrain {crpr} {
  set mode   $::env(CHECK_MODE)
  set slices $::env(CHECK_SLICES)
  set top_spef   [need_file [setting CHECK_TOP_SPEF]]
  set slice_spef [need_file [setting CHECK_SLICE_SPEF]]
  set constraints {}
  foreach file [setting CHECK_SDC] {
    lappend constraints [need_file $file]
  }

  # Parasitics: the top's, then each copy's under its instance
  read_parasitics $top_spef $slice_spef $slices
  progress "parasitics read"

  # OpenSTA passes no rising edge through an ASAP7 clock gate whose SE is
  # held at 1 (mode shift): the kit's arc for an open gate has a fall edge
  # only, and its condition then disables the unconditional arc. SE is cut
  # from scan_en, which leaves the gate open to both edges. scan_en is a
  # constant in every mode, so no path is lost.
  set cut 0
  foreach cell [get_cells -hierarchical -filter is_clock_gate *] {
    set pin [get_pins -quiet [get_full_name $cell]/SE]
    if {$pin ne "" && [get_nets -quiet -of_objects $pin] ne ""} {
      disconnect_pin [get_nets -of_objects $pin] $pin
      incr cut
    }
  }
  say [format "%-16s %d SE pins cut from scan_en" "clock gates" $cut]
  progress "clock gates cut"

  # Constraints of the mode, read as a sign-off run reads them. Their port
  # budgets need clock arrivals only, so they are read without CRPR.
  sta::set_crpr_enabled 0
  set ::clock_tree_built 1
  set ::env(RSQ_MODE) $mode
  set ::env(SIGNOFF_MODE) $mode
  watch_clock_slew_limits
  foreach file $constraints {
    if {[catch {uplevel #0 [list source $file]} message]} {
      stop "constraints $file: $message"
    }
  }

  # The banks have a typical view only. The slice's constraints give them
  # 10%, and the top's constraints do not name them.
  set banks [get_lib_cells -quiet */fakeram7_64x256]
  if {$banks ne ""} {
    set_timing_derate -early 0.90 -cell_delay $banks
    set_timing_derate -late  1.10 -cell_delay $banks
  }

  progress "constraints read"
  set clocks [all_clocks]
  if {$clocks eq ""} {
    stop "the constraints define no clock"
  }
  set_propagated_clock $clocks
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_crpr_enabled $crpr
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # Reduced nets would keep the loads from before the constraints. The
  # first reading has reported any pin that the parasitics and the netlist
  # disagree on, and the clock gates' SE pins are now cut on purpose.
  suppress_msg 1651
  read_parasitics $top_spef $slice_spef $slices
  unsuppress_msg 1651
  progress "parasitics read again"
  check_annotation
  say [format "%-16s %s" constraints $constraints]
  say [format "%-16s %s, %s under %s" parasitics $top_spef $slice_spef $slices]
  say [format "%-16s %s" "crpr" [expr {$crpr ? "on" : "off"}]]
}

# Limits on clock slew that the constraints set, as {value objects}
set clock_slew_limits {}

proc watch_clock_slew_limits {} {
  if {[info commands ::sdc_set_max_transition] ne ""} {
    return
  }
  rename ::set_max_transition ::sdc_set_max_transition
  proc ::set_max_transition {args} {
    if {"-clock_path" in $args} {
      set words [lsearch -all -inline -not -glob $args -*]
      lappend ::clock_slew_limits [list [lindex $words 0] [lrange $words 1 end]]
    }
    uplevel 1 [list ::sdc_set_max_transition {*}$args]
  }
}

# Every driver with a load must have parasitics. Drivers without a load
# (tree dummy loads, unused macro outputs and inputs) need none.
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set lines [split [sta::redirect_string_end] \n]
  set bare {}
  set listing 0
  foreach line $lines {
    if {[string match "Found * unannotated drivers*" $line]} {
      set listing 1
    } elseif {[string match "Found *" $line]} {
      set listing 0
    } elseif {$listing && [string trim $line] ne ""} {
      set pin [driver_pin [string trim $line]]
      if {$pin eq "" || [driver_has_loads $pin]} {
        lappend bare [string trim $line]
      }
    }
  }
  say [format "%-16s %d loaded drivers without parasitics" annotation [llength $bare]]
  if {[llength $bare]} {
    miss "[llength $bare] loaded drivers without parasitics, first [lindex $bare 0]"
  }
}

proc driver_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port ne ""} {
      set pin [sta::get_port_pin $port]
    }
  }
  return $pin
}

proc driver_has_loads {pin} {
  set found 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [$other is_load]} {
      set found 1
      break
    }
  }
  $pins finish
  return $found
}

# SPEF names by its own divider; the netlist's stays '/'
proc read_one_spef {file args} {
  set divider /
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
    if {[string match {\*D_NET*} $line]} {
      break
    }
  }
  close $channel
  sta::set_path_divider $divider
  set failed [catch {read_spef {*}$args $file} message]
  sta::set_path_divider /
  if {$failed} {
    stop "parasitics $file not read: $message"
  }
}

proc read_parasitics {top_spef slice_spef slices} {
  read_one_spef $top_spef
  foreach slice $slices {
    read_one_spef $slice_spef -path $slice
  }
}

# ----------------------------------------------------------------------------
# Levels and arrivals
# ----------------------------------------------------------------------------

proc level_of {name} {
  foreach slice $::env(CHECK_SLICES) {
    if {[string match $slice/* $name]} {
      return $slice
    }
  }
  return top
}

# Midway between the early and late arrival of a rising edge: the tree's
# own delay, without the derates of on-chip variation. Empty if none.
proc rising_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e9 || abs($late) > 1e9} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc has_rising_clock {pin} {
  return [expr {[rising_arrival $pin] ne ""}]
}
