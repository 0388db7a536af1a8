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
