# ============================================================================
# scan.tcl: scan flop swap for ASAP7 levels
# ============================================================================

# Synthesis maps every flop to DFFHQNx*, which has no scan input. Each is
# replaced by SDFHx* of the same drive and threshold voltage. dbInst
# swapMaster refuses masters with more pins, so a new instance takes the old
# one's name and nets. SE goes to the scan enable port. Until the chains are
# stitched, SI takes the flop's own D net, so the flop's function is the same
# whatever scan_en holds.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} $old_master -> drive flavor]} {
      continue
    }
    set master [$db findMaster SDFHx${drive}_$flavor]
    if {$master eq "NULL"} {
      error "swap_scan_flops: no SDFHx${drive}_$flavor for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    [$scan findITerm SI] connect [dict get $nets D]
    if {$status ne "NONE"} {
      $scan setLocation {*}$location
      $scan setOrient $orient
      $scan setPlacementStatus $status
    }
    incr swapped
  }
  return $swapped
}

# Flops and latches that are not SDFH scan flops; clock gates aside
proc non_scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(DFF|SDFL|DHL|DLL)} [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Stitching by location
# ----------------------------------------------------------------------------

# The scan flops in a serpentine over bands of the given height, each band
# taken left to right or right to left in turn, so that neighbours in a chain
# are neighbours on the die
proc scan_flops_in_order {band_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round($band_um * $dbu)}]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {![$inst isPlaced]} {
      error "scan_flops_in_order: [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
  }
  # lsort is a stable merge sort: by position in the band, then by band
  set ordered [lsort -integer -index 1 $flops]
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap entry $ordered {lindex $entry 2}]
}

# Net on a pin, created when the pin has none
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# Output port on the net of a flop's QN. Where the port already has its
# buffer, the buffer's input moves to the net instead. The port's old net
# keeps its driver (the RTL's tie low) and loses its only load, so the tie
# cell goes.
proc connect_output_port {bterm net} {
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    set buffer [port_buffer $old]
    if {$buffer ne ""} {
      set input [$buffer findITerm A]
      set old [$input getNet]
      $input disconnect
      $input connect $net
    } else {
      $bterm disconnect
      $bterm connect $net
    }
    drop_tie_net $old
  } else {
    $bterm connect $net
  }
}

# The buffer that drives a port's net alone, or nothing
proc port_buffer {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return ""
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || ![[lindex $iterms 0] isOutputSignal]} {
    return ""
  }
  return $inst
}

# A net left with a tie cell as its only pin goes with the cell
proc drop_tie_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}

# The net that a chain's first flop takes from an input port: the port's
# own buffer output where there is one, else a new buffer beside the pin
# (none without a master)
proc input_port_net {bterm master_name} {
  set net [port_net $bterm]
  if {$master_name eq ""} {
    return $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
      return [pin_net [$inst findITerm Y] [$bterm getName]_buffered]
    }
  }
  if {[llength [$net getITerms]]} {
    return $net
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master [$bterm getName]_buffer]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block [$bterm getName]_buffered]
  [$buffer findITerm Y] connect $output
  return $output
}

# Chains of nearly equal length through the ordered flops. chain_ports is a
# list of {scan_in_port scan_out_port}. The SDFH flop has only QN, so each
# stage inverts. With port_buffer, an input port without a buffer gets one.
# Returns the chain lengths.
proc stitch_scan_chains {flops chain_ports {port_buffer ""}} {
  set block [ord::get_db_block]
  set count [llength $chain_ports]
  set total [llength $flops]
  if {$total < $count} {
    error "stitch_scan_chains: $total flops for $count chains"
  }
  set lengths {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count}]
    lassign [lindex $chain_ports $chain] in_name out_name
    set in_port [$block findBTerm $in_name]
    set out_port [$block findBTerm $out_name]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      error "stitch_scan_chains: no port $in_name or $out_name"
    }
    set previous [input_port_net $in_port $port_buffer]
    for {set index $start} {$index < $end} {incr index} {
      set inst [lindex $flops $index]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [pin_net [$inst findITerm QN] [$inst getName]_scan_qn]
    }
    connect_output_port $out_port $previous
    lappend lengths [expr {$end - $start}]
    set start $end
  }
  return $lengths
}

# A hardened block's chain output joins a top output port
proc connect_block_chain {inst_name pin_name port_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set port [$block findBTerm $port_name]
  if {$inst eq "NULL" || $port eq "NULL"} {
    error "connect_block_chain: no $inst_name or $port_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "connect_block_chain: $inst_name has no pin $pin_name"
  }
  set net [pin_net $iterm ${inst_name}_${pin_name}]
  connect_output_port $port $net
}

# A retiming flop beside a scan output port, on the chain's last net. The
# chain's far end then reaches the flop within the clock period, and the
# port sees only the flop's clock to output delay. D and SI both take the
# chain, so the flop shifts in either mode, one more inverting stage.
proc retime_scan_output {port_name master_name clock_net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "retime_scan_output: no port $port_name"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "retime_scan_output: no master $master_name"
  }
  set net [$bterm getNet]
  set buffer [port_buffer $net]
  if {$buffer ne ""} {
    set net [[$buffer findITerm A] getNet]
  }
  set name [string map {[ _ ] ""} $port_name]_retime
  set flop [odb::dbInst_create $block $master $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $flop setLocation [$box xMin] [$box yMin]
  $flop setPlacementStatus PLACED
  [$flop findITerm D] connect $net
  [$flop findITerm SI] connect $net
  [$flop findITerm SE] connect [[$block findBTerm scan_en] getNet]
  [$flop findITerm CLK] connect $clock_net
  connect_output_port $bterm [pin_net [$flop findITerm QN] ${name}_qn]
  return $flop
}

# ----------------------------------------------------------------------------
# Stitching along the clock tree
# ----------------------------------------------------------------------------

# The scan flops grouped by the net on their clock pin, groups in a
# serpentine over their drivers' places, each group's flops in a serpentine
# of their own. Neighbours in a chain then share a leaf of the tree, and a
# scan link between them sees no skew. Retiming flops stay at the chains'
# ends.
proc scan_flops_along_tree {band_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round($band_um * $dbu)}]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match *_retime [$inst getName]]} {
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    set driver ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "scan_flops_along_tree: [$inst getName] has no clock driver"
    }
    lassign [$driver getLocation] driver_x driver_y
    set driver_row [expr {$driver_y / $band}]
    set driver_key [expr {$driver_row % 2 ? -$driver_x : $driver_x}]
    lassign [$inst getLocation] x y
    set key [expr {($y / $band) % 2 ? -$x : $x}]
    lappend flops [list $driver_row $driver_key [$leaf getName] [expr {$y / $band}] $key $inst]
  }
  # lsort is a stable merge sort, so the last key sorted is the first
  set ordered [lsort -integer -index 4 $flops]
  set ordered [lsort -integer -index 3 $ordered]
  set ordered [lsort -index 2 $ordered]
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap entry $ordered {lindex $entry 5}]
}

# The pins that a chain's last flop drives toward its output port: the
# port's retiming flop, or the port's buffer, or the port itself. A
# retiming flop drives its port through the port's buffer at the top, so
# the buffer's driver is looked at before the buffer (run 025's tree stage
# stitched the top's chains past their retiming flops).
proc chain_end_sinks {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  set buffer [port_buffer $net]
  if {$buffer ne ""} {
    set buffer_net [[$buffer findITerm A] getNet]
    foreach iterm [$buffer_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match *_retime [$inst getName]]} {
        return [list [$inst findITerm D] [$inst findITerm SI]]
      }
    }
    return [list [$buffer findITerm A]]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match *_retime [$inst getName]]} {
      return [list [$inst findITerm D] [$inst findITerm SI]]
    }
  }
  return [list $bterm]
}

# Chains stitched again through the given flops, in that order, between
# the ports they already have
proc restitch_scan_chains {flops chain_ports} {
  set count [llength $chain_ports]
  set total [llength $flops]
  set start 0
  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count}]
    lassign [lindex $chain_ports $chain] in_name out_name
    set sinks [chain_end_sinks $out_name]
    set previous [port_load_net $in_name]
    for {set index $start} {$index < $end} {incr index} {
      set inst [lindex $flops $index]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [pin_net [$inst findITerm QN] [$inst getName]_scan_qn]
    }
    foreach sink $sinks {
      $sink disconnect
      $sink connect $previous
    }
    lappend lengths [expr {$end - $start}]
    set start $end
  }

  # Buffers that fed a scan link alone now drive nothing. They go through
  # the resizer, whose own lists would keep them otherwise.
  set dangling {}
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {![string match BUF* [[$inst getMaster] getName]] || $name in $dangling} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getBTerms]]} {
        continue
      }
      set loads 0
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $dangling} {
          incr loads
        }
      }
      if {!$loads} {
        lappend dangling $name
        set found 1
      }
    }
  }
  if {[llength $dangling]} {
    estimate_parasitics -placement
    remove_buffers {*}$dangling
  }
  puts "restitch_scan_chains: [llength $dangling] buffers left without a load removed"
  return $lengths
}
