# ============================================================================
# interface.sdc: rsq_top clock margins and port budgets
# ============================================================================

source /opt/signoff/sdc.tcl

# The mean clock arrival (ps, slow corner) over this level's registers and
# the partitions' registers, less this level's own: each partition's
# registers count at its clock pin's arrival plus its mean insertion, from
# a file of the partition's earliest, mean and latest insertion (ps) and
# register count
proc flat_reference_shift_ps {clock file} {
  set channel [open $file r]
  lassign [read $channel] low mean high count
  close $channel
  if {![string is double -strict $mean] || ![string is integer -strict $count] || $count <= 0} {
    error "flat_reference_shift_ps: $file does not give earliest, mean and latest insertion and a register count"
  }
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means slow]} {
    error "flat_reference_shift_ps: no register clock arrival at the slow corner"
  }
  set own [expr {[dict get $means slow] * 1e12}]
  set own_count [dict size $pins]
  set total [expr {$own * $own_count}]
  set all $own_count
  set partitions 0
  foreach pin [get_pins -quiet u_slice*/clk] {
    set arrival ""
    dict for {clock_name corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      if {[dict exists $corners slow]} {
        set arrival [expr {[dict get $corners slow] * 1e12}]
      }
    }
    if {$arrival eq ""} {
      error "flat_reference_shift_ps: no clock arrival at [get_full_name $pin]"
    }
    set total [expr {$total + ($arrival + $mean) * $count}]
    incr all $count
    incr partitions
  }
  if {$partitions != 4} {
    error "flat_reference_shift_ps: $partitions partition clock pins"
  }
  return [expr {max(0.0, $total / $all - $own)}]
}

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

# The flow (flow.sdc sets rsq_flat_reference) closes the ports against the
# mean clock arrival over both levels' registers, as the flat timing check
# reads them, where this level's sign-off sees its own registers only (the
# partitions hold six in seven of the registers). flat_shift (ps) is how
# much later the first lies than the second at the slow corner, from the
# partitions' clock pins and the register count and mean insertion of
# their clock-tree or final views, and never below zero. It is added to
# every input's latest arrival and taken from every output's earliest
# required time; the other two limits keep this level's reference, the
# stricter for them. The fast corner's difference is the slow one's scaled
# by the faster delays, so the slow corner's figure covers it.
set flat_shift 0.0
if {[info exists ::rsq_flat_reference] && $::rsq_flat_reference \
    && [info exists ::clock_tree_built] && $::clock_tree_built} {
  set flat_shift [flat_reference_shift_ps clk $::env(RSQ_SLICE_INSERTION_FILE)]
  puts [format "interface.sdc: flat reference %.1f ps after this level's" $flat_shift]
}

# Plane ports, toward the fabric
set_input_delay  {*}$outside -max [expr {500 + $flat_shift}] $plane_inputs
set_input_delay  {*}$outside -min 0   $plane_inputs
set_output_delay {*}$outside -max 500 $plane_outputs
set_output_delay {*}$outside -min [expr {-$flat_shift}] $plane_outputs

# Ingress and egress, toward the packet processor
set_input_delay  {*}$outside -max [expr {650 + $flat_shift}] $stream_inputs
set_input_delay  {*}$outside -min 0   $stream_inputs
set_output_delay {*}$outside -max 650 $stream_outputs
set_output_delay {*}$outside -min [expr {-$flat_shift}] $stream_outputs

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
set_input_delay {*}$outside -max [expr {200 + $flat_shift}] [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]
