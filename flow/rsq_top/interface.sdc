# ============================================================================
# interface.sdc: rsq_top clock margins and port budgets
# ============================================================================

source /opt/signoff/sdc.tcl

# Clock margins
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views exist only at the typical corner, so their cells get 10% in place of 5%
set typical_only [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# Port electrical. RSQ_TIMING_VIEW leaves the drivers out: the Liberty
# view of the level would otherwise count a port's driver into its arcs and
# the clock port's driver into the insertion.
set_load 5 [all_outputs]
if {![info exists ::env(RSQ_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Port groups
set plane_inputs   [get_ports {rx*_valid rx*_first rx*_data[*] tx*_credit}]
set plane_outputs  [get_ports {rx*_credit[*] tx*_valid tx*_first tx*_data[*]}]
set stream_inputs  [get_ports {ingress_valid ingress_first ingress_data[*] egress_ready}]
set stream_outputs [get_ports {ingress_ready egress_valid egress_first egress_data[*]}]

# Budgets from the mean clock arrival at the port registers
set outside [at_mean_arrival clk]

# Plane ports, toward the fabric
set_input_delay  {*}$outside -max 500 $plane_inputs
set_input_delay  {*}$outside -min 0   $plane_inputs
set_output_delay {*}$outside -max 500 $plane_outputs
set_output_delay {*}$outside -min 0   $plane_outputs

# Ingress and egress, toward the packet processor
set_input_delay  {*}$outside -max 650 $stream_inputs
set_input_delay  {*}$outside -min 0   $stream_inputs
set_output_delay {*}$outside -max 650 $stream_outputs
set_output_delay {*}$outside -min 0   $stream_outputs

# Reset
# rst_n is launched by a register of the chip's reset controller whose clock
# is tapped at this block's register insertion, beside the south pins. It
# arrives between that register's clock to output delay (about 20 ps at the
# fast corner, bounded here by 0) and 200 ps after the registers' mean clock
# arrival, so every register that samples it, and the raw gating of
# ingress_ready, tx*_valid and rx*_credit, sees it at the first edge after
# its launch. A register clocked at the clock generator, one insertion delay
# (about 470 ps) ahead, would reach the pin 830 to 1010 ps after the
# previous edge, which those gated outputs' budgets cannot take.
set_input_delay {*}$outside -max 200 [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]
