# ============================================================================
# 9_extract.tcl: parasitics of a routed level for its ECO round
# ============================================================================
#
# A session of its own: extract_parasitics rewrites the routed wires of the
# database that it reads (run 022: 72,380 spacing and enclosure markers in
# the slice right after extraction, none before), so this session writes
# only the SPEF and never a database. The ECO round (9_eco.tcl) reads the
# routed database afresh with this SPEF. In a second pass (ECO_PASS 2) the
# routed database is the first pass's hold round's.

source flow/common/session.tcl
source flow/common/eco.tcl

set level $::env(DESIGN_NAME)
stage_open [eco_routed_database $level] {} 0
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [eco_spef_file $level]
