# ============================================================================
# cts_pre.tcl: top level clock trunk and H before the tree
# ============================================================================

source $::env(RSQ_ROOT)/flow/common/clock.tcl
source $::env(RSQ_ROOT)/flow/common/trunk.tcl

# The platform's clock wire estimate is 51 ohm/um; the trunk runs on M5
set_wire_rc -clock -layer M5

# SRAM clock pins join the register tree after it is built
set detached [detach_macro_clocks $::env(RSQ_TREE_MACROS) $::env(RSQ_TREE_MACRO_PIN)]
puts "cts_pre: $detached macro clock pins leave the tree's build"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set trunk_master $::env(RSQ_TRUNK_BUFFER)

proc center_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Partition clock pins, and the H's centre midway between them
set root [[$block findBTerm clk] getNet]
set pins {}
for {set slice 0} {$slice < 4} {incr slice} {
  set iterm [[$block findInst u_slice$slice] findITerm clk]
  if {[$iterm getNet] ne $root} {
    error "cts_pre: u_slice$slice/clk is not on the clock port's net"
  }
  dict set pins $slice [center_um [$iterm getBBox]]
}
set xs [lmap {slice point} $pins {lindex $point 0}]
set ys [lmap {slice point} $pins {lindex $point 1}]
set x_west  [tcl::mathfunc::min {*}$xs]
set x_east  [tcl::mathfunc::max {*}$xs]
set y_south [tcl::mathfunc::min {*}$ys]
set y_north [tcl::mathfunc::max {*}$ys]
set x_center [expr {($x_west + $x_east) / 2.0}]
set y_center [expr {($y_south + $y_north) / 2.0}]

# Trunk: from the southwest corner pin east along the south channel, then
# up the spine to the H's centre, a buffer every 60 um at most
lassign [center_um [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] x_pin y_pin
set y_channel [expr {$::env(RSQ_TRUNK_CHANNEL_Y)}]
set points [list [list [expr {$x_pin + 2.0}] $y_channel]]
set step 60.0
set x [expr {$x_pin + 2.0}]
while {$x + $step < $x_center} {
  set x [expr {$x + $step}]
  lappend points [list $x $y_channel]
}
lappend points [list $x_center $y_channel]
set y $y_channel
while {$y + $step < $y_center} {
  set y [expr {$y + $step}]
  lappend points [list $x_center $y]
}
lappend points [list $x_center $y_center]
set center [trunk_chain clk_trunk $trunk_master $points $root]

# The spine's tap and the H's root at the centre
set tap [trunk_buffer clk_tap $trunk_master $x_center $y_center $center]
set h_root [trunk_buffer clk_h_root $trunk_master $x_center $y_center $center]

# H: a bar up and down the spine's middle, a leaf 4 um in front of each
# partition's pin
set h_south [trunk_buffer clk_h_south $trunk_master $x_center $y_south $h_root]
set h_north [trunk_buffer clk_h_north $trunk_master $x_center $y_north $h_root]
set leaves {}
dict for {slice point} $pins {
  lassign $point x y
  set bar [expr {$y < $y_center ? $h_south : $h_north}]
  set x_leaf [expr {$x < $x_center ? $x + 4.0 : $x - 4.0}]
  dict set leaves $slice [trunk_buffer clk_leaf$slice $trunk_master $x_leaf $y $bar]
}

# Partition pins onto their leaves, every other sink onto the tap
dict for {slice leaf} $leaves {
  set iterm [[$block findInst u_slice$slice] findITerm clk]
  $iterm disconnect
  $iterm connect $leaf
}
set moved [move_loads $root $tap [list clk_trunk_0]]
puts "cts_pre: [llength $points] trunk buffers, $moved sinks on the spine's tap"

# Strong clock gates, each with a small group of registers and no tree of
# its own
set upsized [upsize_clock_gates $::env(RSQ_GATE_MASTER)]
set clones [split_clock_gates $::env(RSQ_GATE_SINKS) $::env(RSQ_GATE_SPAN_UM)]
puts "cts_pre: $upsized clock gates as $::env(RSQ_GATE_MASTER), $clones clones"

# The tree builder works below the tap only. Without that list it would
# buffer the trunk again.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [$tap getName]]
