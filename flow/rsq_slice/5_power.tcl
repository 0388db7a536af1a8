# ============================================================================
# 5_power.tcl: reorder slice power grid
# ============================================================================

source flow/common/session.tcl
source flow/common/power.tcl

stage_open [stage_file rsq_slice 4_pins]

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails on M1 and M2, straps on M5 and M6
# The M6 straps are the slice's supply pins, which the top reaches from M7.
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6} {*}[strap_cut_pitch M5 M6]

# Banks
# The bank's supply pins are M4 bars across its whole width, met by the M5
# straps that pass over it.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 3.0 2.0}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

set loose [unconnected_supplies]
if {[llength $loose]} {
  error "5_power.tcl: [llength $loose] supply pins on no net, first [lindex $loose 0]"
}

stage_save rsq_slice 5_power
stage_report rsq_slice 5_power
