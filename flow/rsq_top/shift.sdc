# ============================================================================
# shift.sdc: rsq_top constraints for scan shift mode
# ============================================================================

# Clock
create_clock -name clk -period 10000 [get_ports clk]

# Scan shift holds scan_en high, which selects SI at every scan flop
set_case_analysis 1 [get_ports scan_en]

source flow/rsq_top/interface.sdc

# Scan ports
# The chains carry no logic between the tester and the first or last scan flop, so each side gets half
# of the shift period
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max 5000 $scan_inputs
set_input_delay  {*}$outside -min 0    $scan_inputs
set_output_delay {*}$outside -max 5000 $scan_outputs
set_output_delay {*}$outside -min 0    $scan_outputs
