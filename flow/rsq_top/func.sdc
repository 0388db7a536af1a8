# ============================================================================
# func.sdc: rsq_top constraints for functional mode
# ============================================================================

# Clock
create_clock -name clk -period 1250 [get_ports clk]

# Functional operation holds scan_en low, which selects D at every scan flop
set_case_analysis 0 [get_ports scan_en]

source flow/rsq_top/interface.sdc

# Scan ports
# They carry no data while scan_en is low, but stay constrained, with the budget of the south edge
# streams beside them. Mode shift gives their real budget.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max 650 $scan_inputs
set_input_delay  {*}$outside -min 0   $scan_inputs
set_output_delay {*}$outside -max 650 $scan_outputs
set_output_delay {*}$outside -min 0   $scan_outputs
