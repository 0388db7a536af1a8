# ============================================================================
# 8_names.tcl: top level names that extraction can read back
# ============================================================================

# The scan stitching named the buffers of the top's own chain inputs after
# their ports, brackets included (scan_in[17]_buffer). Written out, such an
# instance name reads back as a bus bit, so the final parasitics do not fit
# the layout. This step on the final database gives them plain names and
# writes the database, DEF, netlist and parasitics again.

source flow/common/session.tcl

set results $::env(RESULTS_DIR)
stage_open $results/6_final.odb {} 0
read_sdc $results/6_final.sdc

proc plain_name {name} {
  return [string map {[ _ ] {}} $name]
}

set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if {[regexp {(^|[^\\])\[} [$inst getName]]} {
    $inst rename [plain_name [$inst getName]]
    incr renamed
  }
}
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] == 0 && [regexp {(^|[^\\])\[} [$net getName]]} {
    $net rename [plain_name [$net getName]]
    incr renamed
  }
}
puts "8_names: $renamed names made plain"

write_db $results/6_final.odb
write_def $results/6_final.def
# Taps and fill are left out of the netlist, as the flow's final report does
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $results/6_final.v -remove_cells $physical
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
