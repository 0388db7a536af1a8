# ============================================================================
# layout_figures.tcl: utilization, channels and SLVT share of both levels
# ============================================================================

set report_lines {}
set misses 0

proc say {line} {
  puts $line
  lappend ::report_lines $line
}

proc miss {line} {
  say "MISS $line"
  incr ::misses
}

proc write_report {} {
  file mkdir [file dirname $::env(CHECK_REPORT)]
  set channel [open $::env(CHECK_REPORT) w]
  puts $channel [join $::report_lines \n]
  close $channel
}

proc stop {line} {
  say "CANNOT RUN $line"
  write_report
  exit 2
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
  return [string trim $::env($name)]
}

set slice_odb    [setting CHECK_SLICE_ODB]
set top_odb      [setting CHECK_TOP_ODB]
set slices       [setting CHECK_SLICES]
set band         [setting CHECK_UTILIZATION_BAND]
set target       [setting CHECK_UTILIZATION_TARGET]
set max_channel  [setting CHECK_MAX_CHANNEL_UM]
set edges        [setting CHECK_CHANNEL_EDGES]
set max_slvt     [setting CHECK_MAX_SLVT_PCT]
foreach file [list $slice_odb $top_odb] {
  if {![file isfile $file]} {
    stop "missing file $file"
  }
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

# The top in the session, the slice in a database of its own
proc open_block {file name} {
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $file} message]} {
    stop "database $file not read: $message"
  }
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    stop "database $file holds no block"
  }
  set block [$chip getBlock]
  if {[$block getName] ne $name} {
    stop "database $file holds [$block getName], not $name"
  }
  return $block
}

set top_block   [open_block $top_odb rsq_top]
set slice_block [open_block $slice_odb rsq_slice]

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

# Counted as flow/common/session.tcl counts them: utilization is every
# instance but fillers and decaps (CORE_SPACER) over the core, and the
# standard cells are the instances that are no macro, tap or spacer.
proc block_figures {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set figures [dict create area 0.0 cells 0 slvt 0 taps 0 macros 0 placed 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    dict set figures area [expr {[dict get $figures area] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict incr figures macros
    } elseif {[string match TAPCELL* $name]} {
      dict incr figures taps
    } else {
      dict incr figures cells
      if {[string match *_SL $name]} {
        dict incr figures slvt
      }
      if {[$inst isPlaced]} {
        dict incr figures placed
      }
    }
  }
  dict set figures core [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {[dict get $figures core] <= 0 || [dict get $figures cells] == 0} {
    stop "[$block getName]: no core area or no standard cell"
  }
  if {[dict get $figures placed] < [dict get $figures cells]} {
    stop "[$block getName]: [expr {[dict get $figures cells] - [dict get $figures placed]}] cells not placed"
  }
  dict set figures utilization [expr {100.0 * [dict get $figures area] / [dict get $figures core]}]
  dict set figures slvt_pct [expr {100.0 * [dict get $figures slvt] / [dict get $figures cells]}]
  return $figures
}

set slice [block_figures $slice_block]
set top   [block_figures $top_block]
say [format "%-16s %s" partition $slice_odb]
say [format "%-16s %s" top $top_odb]

# ----------------------------------------------------------------------------
# Utilization of the partition
# ----------------------------------------------------------------------------

say ""
say [format "%-10s %10s %8s %8s %12s %12s %12s" level cells taps macros "area um2" "core um2" utilization]
foreach {level figures} [list rsq_slice $slice rsq_top $top] {
  say [format "%-10s %10d %8d %8d %12.1f %12.1f %11.2f%%" $level [dict get $figures cells] \
         [dict get $figures taps] [dict get $figures macros] [dict get $figures area] \
         [dict get $figures core] [dict get $figures utilization]]
}
lassign $band lowest highest
set utilization [dict get $slice utilization]
say [format "%-16s %.2f%%, target %s%%, band %s to %s%%" "partition util." $utilization $target $lowest $highest]
if {$utilization < $lowest || $utilization > $highest} {
  miss [format "partition utilization %.2f%% outside %s to %s%%" $utilization $lowest $highest]
}

# ----------------------------------------------------------------------------
# Channels at the top
# ----------------------------------------------------------------------------

# Partitions by place (Haguenau-RSQ Specification, Table 8): slices 0 and 1
# north, 2 and 3 south, even ones west
set dbu [$top_block getDbUnitsPerMicron]
set die [$top_block getDieArea]
foreach name $slices {
  set inst [$top_block findInst $name]
  if {$inst eq "NULL"} {
    stop "partition $name not found in $top_odb"
  }
  set box($name) [$inst getBBox]
}
proc microns {value} {
  return [expr {$value / double($::dbu)}]
}
lassign $slices north_west north_east south_west south_east

# Between partitions, then from each partition to the die edges it faces
set channels [list \
  [list "between $north_west and $south_west" middle [microns [expr {[$box($north_west) yMin] - [$box($south_west) yMax]}]]] \
  [list "between $north_east and $south_east" middle [microns [expr {[$box($north_east) yMin] - [$box($south_east) yMax]}]]]]
foreach name [list $north_west $north_east] {
  lappend channels [list "$name to the north edge" north [microns [expr {[$die yMax] - [$box($name) yMax]}]]]
}
foreach name [list $south_west $south_east] {
  lappend channels [list "$name to the south edge" south [microns [expr {[$box($name) yMin] - [$die yMin]}]]]
}
foreach name [list $north_west $south_west] {
  lappend channels [list "$name to the west edge" west [microns [expr {[$box($name) xMin] - [$die xMin]}]]]
}
foreach name [list $north_east $south_east] {
  lappend channels [list "$name to the east edge" east [microns [expr {[$die xMax] - [$box($name) xMax]}]]]
}

say ""
say [format "%-36s %10s  %s" channel "width um" judged]
foreach channel $channels {
  lassign $channel label side width
  set judged [expr {$side eq "middle" || $side in $edges}]
  say [format "%-36s %10.2f  %s" $label $width [expr {$judged ? "yes" : "no"}]]
  if {$width < 0} {
    miss "$label: partitions overlap it by [format %.2f [expr {-$width}]] um"
  } elseif {$judged && $width > $max_channel} {
    miss "$label: [format %.2f $width] um, limit $max_channel um"
  }
}

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

set copies [llength $slices]
set chip_cells [expr {[dict get $top cells] + $copies * [dict get $slice cells]}]
set chip_slvt  [expr {[dict get $top slvt] + $copies * [dict get $slice slvt]}]
say ""
say [format "%-22s %10s %10s %8s" "SLVT share" cells SLVT share]
foreach {level figures} [list rsq_slice $slice rsq_top $top] {
  say [format "%-22s %10d %10d %7.2f%%" $level [dict get $figures cells] [dict get $figures slvt] [dict get $figures slvt_pct]]
}
set chip_pct [expr {100.0 * $chip_slvt / $chip_cells}]
say [format "%-22s %10d %10d %7.2f%%" "chip ($copies slices)" $chip_cells $chip_slvt $chip_pct]
say [format "%-16s %s%%" "SLVT limit" $max_slvt]
foreach {level pct} [list rsq_slice [dict get $slice slvt_pct] rsq_top [dict get $top slvt_pct] chip $chip_pct] {
  if {$pct > $max_slvt} {
    miss [format "%s SLVT share %.2f%% over %s%%" $level $pct $max_slvt]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

say ""
if {$misses} {
  say "layout_figures: FAIL, $misses misses"
  write_report
  exit 1
}
say "layout_figures: PASS"
write_report
exit 0
