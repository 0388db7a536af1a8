# ============================================================================
# 5_power.tcl: top level power grid
# ============================================================================

source flow/common/session.tcl
source flow/common/power.tcl

stage_open [stage_file rsq_top 4_pins]

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M9 carries the bump array (40 um per rail) and M8 spreads it. M7 straps reach the partitions' M6
# supply pins and, through stacked vias, the M1 and M2 rails of the spine. Their 5.4 um pitch puts a
# strap of each net over every 8.36 um wide SRAM.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 2.412 -pitch 5.4  -offset 1.35
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 8.4   -pitch 20.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 18.4  -pitch 40.0 -offset 10.0

# Every connection that ends on M7 stacks a V6 cut, which takes the M6 to M7 pitch. V7 has the same
# 45 nm spacing rule as V6.
set v6_pitch [strap_cut_pitch M6 M7]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} {*}$v6_pitch
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} {*}[strap_cut_pitch M8 M9]

# Partitions: their M6 straps are their supply pins
define_pdn_grid -name partitions -macro -cells rsq_slice -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} {*}$v6_pitch

# SRAMs: M4 supply pins straight up to the M7 straps
define_pdn_grid -name srams -macro -cells {fakeram7_256x32 fakeregfile_64x64} -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M7} {*}$v6_pitch

pdngen

# Every supply pin reaches the grid
set unconnected [unconnected_supplies]
if {[llength $unconnected]} {
  error "5_power: [llength $unconnected] supply pins on no net, first [lindex $unconnected 0]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

stage_save rsq_top 5_power
stage_report rsq_top 5_power
