# ============================================================================
# flow.sdc: rsq_top constraints for the flow, both modes at once
# ============================================================================

# The flow leaves scan_en free and times function and shift paths together
# at the function period, so that repair sees the scan paths' hold too.
# Sign-off times each mode with its own file.

# Clock
create_clock -name clk -period 1250 [get_ports clk]

set ::rsq_flat_reference 1
source flow/rsq_top/interface.sdc

# Scan ports, with the function mode's budget
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max [expr {650 + $flat_shift}] $scan_inputs
set_input_delay  {*}$outside -min 0   $scan_inputs
set_output_delay {*}$outside -max 650 $scan_outputs
set_output_delay {*}$outside -min [expr {-$flat_shift}] $scan_outputs

# scan_en changes only between shift and capture; the whole period is
# tighter than the shift mode's
set_input_delay {*}$outside -max $flat_shift [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
