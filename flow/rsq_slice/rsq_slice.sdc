# ============================================================================
# rsq_slice.sdc: reorder slice constraints for modes func and shift
# ============================================================================

# Mode
# RSQ_MODE or SIGNOFF_MODE names the mode (func or shift). The flow leaves
# both unset and then times function and shift paths together at the
# function period, with scan_en free, so that placement and repair see both.
set mode flow
foreach name {RSQ_MODE SIGNOFF_MODE} {
  if {[info exists ::$name]} {
    set mode [set ::$name]
    break
  }
  if {[info exists ::env($name)]} {
    set mode $::env($name)
    break
  }
}
if {$mode ni {func shift flow}} {
  error "rsq_slice.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set period [dict get {func 1250 flow 1250 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable by mode
if {$mode eq "func"} {
  # Function: scan shift off
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift: every scan flop takes its scan input and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

# On-chip variation of 5%
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The bank macro has a typical view only, so its delays take 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# RSQ_TIMING_VIEW leaves the drivers out: the Liberty view of the slice
# would otherwise count the clock port's driver into every arc.
if {![info exists ::env(RSQ_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# The flow limits fanout, so that repair builds trees for the scan enable
# and reset nets, which reach every flop, and not chains of buffers
if {$mode eq "flow"} {
  set_max_fanout 24 [current_design]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every slice port is registered within about 10 um of its pin, and at the
# top side too, so each port path is one station between the levels. A
# station has about 1,000 ps for logic and wire (Haguenau-RSQ Specification,
# section 8.1) after uncertainty (30), clock-to-output and setup (45 + 25),
# clock variation (50) and the skew allowance (100, shared evenly). The
# slice side of a port is a buffer and 10 um (30 ps). The top side is its
# longest wire (section 8.2, Table 11). The spare time is split evenly, and
# each delay is rounded to 50 ps.
#
#   interface              top wire         spare   top share   delay
#   plane receive, credit  475 um, 240 ps   730     605         750
#   release, slot          325 um, 165 ps   805     568         700
#   configuration, reset   325 um at most   805     568         700
#
# spare        = 1,000 - top wire - 30
# top share    = top wire + spare / 2
# input delay  = clock-to-output 45 + skew 50 + variation 50 + top share
# output delay = top share + setup 25 + skew 50 + variation 50
#
# The shortest paths count from the mean clock arrival itself (0 ps), which
# leaves the launching register's fast clock-to-output to the top as margin.
# In shift the chains between the levels carry no logic, so a chain port
# gets half of the 10,000 ps period on each side.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Plane receive
set receive_inputs [get_ports {rx_valid* rx_first* rx?_data*}]
set_input_delay {*}$outside -max 750 $receive_inputs
set_input_delay {*}$outside -min 0   $receive_inputs

# Receive credit
set credit_outputs [get_ports {rx_credit*}]
set_output_delay {*}$outside -max 750 $credit_outputs
set_output_delay {*}$outside -min 0   $credit_outputs

# Release
set release_outputs [get_ports {out_valid out_first out_data*}]
set_output_delay {*}$outside -max 700 $release_outputs
set_output_delay {*}$outside -min 0   $release_outputs

# Egress slot
set_input_delay  {*}$outside -max 700 [get_ports slot_grant]
set_input_delay  {*}$outside -min 0   [get_ports slot_grant]
set_output_delay {*}$outside -max 700 [get_ports {slot_request*}]
set_output_delay {*}$outside -min 0   [get_ports {slot_request*}]

# Configuration and reset
set control_inputs [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata* rst_n}]
set_input_delay  {*}$outside -max 700 $control_inputs
set_input_delay  {*}$outside -min 0   $control_inputs
set_output_delay {*}$outside -max 700 [get_ports {cfg_rvalid cfg_rdata*}]
set_output_delay {*}$outside -min 0   [get_ports {cfg_rvalid cfg_rdata*}]

# Scan
set scan_budget [dict get {func 700 flow 700 shift 5000} $mode]
set_input_delay  {*}$outside -max $scan_budget [get_ports {scan_in*}]
set_input_delay  {*}$outside -min 0            [get_ports {scan_in*}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0            [get_ports {scan_out*}]

# scan_en is held in function and changes only between shift and capture.
# The flow gives it the whole function period, which is still tighter than
# the shift mode's half period.
set enable_budget [dict get {func 0 flow 0 shift 5000} $mode]
set_input_delay  {*}$outside -max $enable_budget [get_ports scan_en]
set_input_delay  {*}$outside -min 0              [get_ports scan_en]
