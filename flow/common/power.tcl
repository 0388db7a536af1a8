# ============================================================================
# power.tcl: supply connections and via rules for every level
# ============================================================================

# Supply pins of every cell and macro on VDD and VSS; run again after cells
# are added
proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

# Via pitch between straps of two layers. pdngen's default via arrays break
# the deck's spacing between M6 and M7 and between M8 and M9, so those
# connections take a cut pitch.
proc strap_cut_pitch {lower upper} {
  set pitches {
    M6,M7 {0.34 0.08}
    M8,M9 {0.114 0.114}
  }
  if {[dict exists $pitches $lower,$upper]} {
    return [list -cut_pitch [dict get $pitches $lower,$upper]]
  }
  return {}
}

# Supply cells whose VDD or VSS pin is on no net, or on the wrong one
proc unconnected_supplies {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}
