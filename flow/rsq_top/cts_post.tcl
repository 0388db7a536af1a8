# ============================================================================
# cts_post.tcl: top level balance, SRAM clocks and repair after the tree
# ============================================================================

source $::env(RSQ_ROOT)/flow/common/clock.tcl
source $::env(RSQ_ROOT)/flow/common/trunk.tcl
source $::env(RSQ_ROOT)/flow/common/place.tcl
source $::env(RSQ_ROOT)/flow/common/scan.tcl

# A register that the tree builder clustered with a far leaf goes to the
# nearest leaf of the same branch (run 023: one register 75 um from its leaf
# buffer, 91 ps of clock slew at TT against 60). The leaves of one branch
# share the net name's suffix after clknet_leaf_N_.
proc rehang_far_sinks {max_um} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set leaves {}
  foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> branch]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set box [[$iterm getInst] getBBox]
        dict lappend leaves $branch [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  set moved 0
  dict for {branch entries} $leaves {
    foreach entry $entries {
      lassign $entry net x y
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set box [[$iterm getInst] getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {(abs($px - $x) + abs($py - $y)) / double($unit)}]
        if {$distance <= $max_um} {
          continue
        }
        set best ""
        set best_distance $distance
        foreach other $entries {
          lassign $other other_net ox oy
          set other_distance [expr {(abs($px - $ox) + abs($py - $oy)) / double($unit)}]
          if {$other_distance < $best_distance} {
            set best $other_net
            set best_distance $other_distance
          }
        }
        if {$best eq "" || $best_distance > $distance / 2.0} {
          puts [format "rehang_far_sinks: %s stays %.1f um from its leaf" [[$iterm getInst] getName] $distance]
          continue
        }
        $iterm disconnect
        $iterm connect $best
        incr moved
        puts [format "rehang_far_sinks: %s from %s (%.1f um) to %s (%.1f um)" \
          [[$iterm getInst] getName] [$net getName] $distance [$best getName] $best_distance]
      }
    }
  }
  return $moved
}

set ::clock_tree_built 1
read_sdc $::env(RSQ_SDC)
set_propagated_clock [all_clocks]

set attached [attach_macro_clocks $::env(RSQ_MACRO_CLOCK_BUFFER)]
puts "cts_post: $attached macro clock pins on the register tree"

# Clock pins that the tree builder left without a net join their nearest
# leaf, as in the partition's tree stage
source $::env(RSQ_ROOT)/flow/common/eco_hold.tcl
set lost [eco_lost_clock_pins]
if {[llength $lost]} {
  set joined [eco_join_lost_clock_pins $lost]
  puts "cts_post: [llength $lost] clock pins without a net joined [llength $joined] leaf nets"
} else {
  puts "cts_post: every clock pin on the tree"
}

# Leaves reach their own registers within 40 um, so that no clock pin's
# slew comes from one long leaf wire (60 ps at TT is the limit; run 023's
# outlier at 75 um read 91 ps, its neighbours at 40 to 60 um passed)
set rehung [rehang_far_sinks 40.0]
puts "cts_post: $rehung registers moved to a nearer leaf"

# The spine's own chains follow the tree's leaves, so that scan links see
# no skew before hold repair
set chain_ports {}
for {set chain 16} {$chain < 20} {incr chain} {
  lappend chain_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set lengths [restitch_scan_chains [scan_flops_along_tree 10.0] $chain_ports]
puts "cts_post: chains stitched along the tree, lengths $lengths"
estimate_parasitics -placement
balance_gate_root clk_spine $::env(RSQ_DELAY_BUFFER)
estimate_parasitics -placement

# Balance: the partitions' registers are clocked at their pin's arrival plus
# the partition's own insertion, which its clock-tree views give as the
# earliest, mean and latest register (flow/common/views.tcl). The clock
# tree check bounds the skew over every register of both levels, so the
# spine's registers are centred on the partitions' registers: a delay chain
# before the spine's two taps, or before the H's root, brings the midpoint
# between the first and the last spine register to the midpoint of the
# partitions' registers. Run 032 balanced the means, with the partition's
# insertion from the flow's clock estimate (233.3 ps, against 201.9 ps on
# its final extraction), and the spine's registers ended 29.3 ps late of
# the partitions' midpoint at the slow corner (skew 101.4 ps against 100).
proc arrival_range_ps {pins} {
  sta::worst_slack_cmd max
  set low ""
  set high ""
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
      dict for {corner seconds} $corners {
        if {$corner ne "slow"} {
          continue
        }
        set arrival [expr {$seconds * 1e12}]
        if {$low eq "" || $arrival < $low} {
          set low $arrival
        }
        if {$high eq "" || $arrival > $high} {
          set high $arrival
        }
      }
    }
  }
  if {$low eq ""} {
    error "arrival_range_ps: no clock arrival on [llength $pins] pins"
  }
  return [list $low $high]
}

proc balance_pins {} {
  set slices [get_pins {u_slice*/clk}]
  set registers {}
  foreach pin [sta::all_registers -clock_pins] {
    set master [[[$pin instance] cell] name]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      lappend registers $pin
    }
  }
  if {[llength $slices] != 4 || ![llength $registers]} {
    error "cts_post: [llength $slices] partition clock pins, [llength $registers] registers"
  }
  return [list $slices $registers]
}

# Midpoints of the partitions' and the spine's registers, in ps
proc balance_midpoints {insertion_low insertion_high} {
  lassign [balance_pins] slices registers
  lassign [arrival_range_ps $slices] pin_low pin_high
  lassign [arrival_range_ps $registers] spine_low spine_high
  return [list [expr {($pin_low + $insertion_low + $pin_high + $insertion_high) / 2.0}] \
    [expr {($spine_low + $spine_high) / 2.0}]]
}

lassign $::env(RSQ_SLICE_INSERTION_PS) insertion_low insertion_mean insertion_high
if {![string is double -strict $insertion_high] || $insertion_low > $insertion_high} {
  error "cts_post: partition insertion '$::env(RSQ_SLICE_INSERTION_PS)' is not earliest, mean and latest in ps"
}
puts [format "cts_post: partition insertion %.1f to %.1f ps (mean %.1f)" $insertion_low $insertion_high $insertion_mean]
set per_buffer 25.0
for {set round 0} {$round < 6} {incr round} {
  lassign [balance_midpoints $insertion_low $insertion_high] partitions spine
  set difference [expr {$partitions - $spine}]
  puts [format "cts_post: round %d, partitions' midpoint %.1f ps, spine's %.1f ps, difference %.1f ps" \
    $round $partitions $spine $difference]
  if {abs($difference) < max(10.0, 0.6 * $per_buffer)} {
    break
  }
  set count [expr {min(12, max(1, round(abs($difference) / $per_buffer)))}]
  if {$difference > 0} {
    insert_delay_before clk_spine_free A clk_spine_free_delay $::env(RSQ_DELAY_BUFFER) $count
    insert_delay_before clk_spine_gates A clk_spine_gates_delay $::env(RSQ_DELAY_BUFFER) $count
  } else {
    insert_delay_before clk_h_root A clk_h_delay $::env(RSQ_DELAY_BUFFER) $count
  }
  estimate_parasitics -placement
  lassign [balance_midpoints $insertion_low $insertion_high] partitions spine
  set after [expr {$partitions - $spine}]
  set per_buffer [expr {max(5.0, abs($difference - $after) / $count)}]
}

detailed_placement
estimate_parasitics -placement
# Repair may add more hold buffers than the tool's default fifth of the
# instance count
source $::env(RSQ_ROOT)/flow/common/repair.tcl
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
