# ============================================================================
# hold.tcl: settings of the top level hold buffer round (9_hold.tcl)
# ============================================================================

# Hold margin in ps that each endpoint reaches. The ECO and hold stages
# time the top with the slice's final views, whose scan inputs ask up to
# 28 ps more than the clock-tree views on which the top was built (run
# 023), so their figure already holds that difference, and buffers go only
# where hold fails. Run 025's incremental detailed route of five buffers
# for a margin of 5 ps (worst hold +2.1 ps) stopped on DRT-1231, a merge
# register's D pin without an access point that none of the buffers' nets
# touches. With no margin, run 026 buffered the 11 endpoints under 0 ps,
# routed them clean, and left one merge register 0.05 ps short at sign-off
# (the stage's own figure after its buffers: -0.7 ps), since buffers change
# their neighbours' loads; 2 ps covers that.
set hold_buffer_margin 2
# Buffer, the setup slack in ps that an endpoint keeps, and buffers at most
# in front of one pin
set hold_buffer_cell  BUFx2_ASAP7_75t_R
set hold_buffer_guard 40
set hold_buffer_most  4
# Iterations of the incremental detailed route at most: a route that is not
# clean by then will not be (run 023's full route of the top stayed at 12 to
# 24 markers from its 20th iteration to its 64th)
set hold_route_iterations 30
# Useful skew (eco_useful_skew): the margin in ps by which a moved launching
# register's worst path passes, counted on the leaf's mean arrival before
# the move (the moved pin's own wire adds a little); the reach in um from
# the register to the new leaf's driver; and the rounds at most, one
# register each
set useful_skew_margin 10
set useful_skew_reach  40
set useful_skew_rounds 4
# Registers move to other leaves of their own tree only: the top's clock
# gates and registers have no clock buffers of their own
set useful_skew_branches 0
# No register comes earlier than the level's earliest
set useful_skew_spread ""
# Clock delay buffers (eco_clock_delay): none at the top
set clock_delay_cells  {BUFx2_ASAP7_75t_R}
set clock_delay_margin 5
set clock_delay_rounds 0
set clock_delay_most   1
# Nets routed again in the round, besides those whose pins change: in run
# 036 sign-off's routing check marked a corner spacing on M3 between the
# scan enable tree's net and a clock gate clone's gated clock at 177.291
# 243.876 um, which the router's own check did not report
set hold_reroute_nets {scan_en_tree_net_0_190}

# Input ports at the slow corner. The top's port budgets count from the
# register nearest the mean clock arrival of all registers (interface.sdc).
# Alone, that mean is the spine's; in the flat run of both levels
# (make check-flat-timing) it is the whole block's, and the partitions'
# registers bring it earlier at the slow corner and later at the fast one.
# Run 033's flat run read the reference 22.0 ps earlier at the slow corner
# than the top alone did (440.4 ps early arrival against 462.4), and hold
# from rx3_data[13] to u_crossbar.r0_data[397] at -3.2 ps there, while the
# fast corner passed. Every endpoint that a data input port reaches is
# therefore held to hold_port_margin at the slow corner on the paths from
# the input ports, counted from the top's own reference: the 22.0 ps, the
# stage's 2 ps, and 6 ps for the reference's move between layouts. Holding
# the fast corner to the same figure would buffer 505 endpoints (a probe on
# run 033's hold-stage database); at the slow corner one falls under it.
#
# The stage reads its constraints before its extraction (eco_open), so the
# reference register was chosen on a clock without parasitics: that path
# read 35.2 ps of hold at the slow corner against sign-off's 18.8. The
# input ports' minimum delay takes its reference again, with the
# extraction loaded, as sign-off takes it.
set hold_port_margin 30
set hold_port_inputs {rx*_valid rx*_first rx*_data[*] tx*_credit ingress_valid ingress_first ingress_data[*] egress_ready}

# Hold slack at the slow corner of the paths from the data input ports to a
# pin, or an empty string when none reaches it
proc hold_port_slack {pin_name} {
  set paths [find_timing_paths -from [get_ports $::hold_port_inputs] -to [get_pins $pin_name] \
    -path_delay min -corner slow -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# The stage's endpoints (flow/common/9_hold.tcl), and those that the input
# ports reach under hold_port_margin at the slow corner
proc hold_port_reference {} {
  if {[info exists ::hold_port_referenced]} {
    return
  }
  set ::hold_port_referenced 1
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports $::hold_port_inputs]
}

rename eco_short_hold_pins eco_short_hold_pins_level
proc eco_short_hold_pins {margin_ps} {
  hold_port_reference
  set pins [eco_short_hold_pins_level $margin_ps]
  set ports 0
  foreach end [find_timing_paths -from [get_ports $::hold_port_inputs] -path_delay min -corner slow \
      -slack_max $::hold_port_margin -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    set name [get_full_name [get_property $end endpoint]]
    if {[lsearch -exact $pins $name] < 0} {
      lappend pins $name
      incr ports
    }
  }
  puts "eco: $ports more endpoints under $::hold_port_margin ps of hold from the input ports at the slow corner"
  return $pins
}

# The stage's buffers in front of a pin, then more while the input ports'
# paths to it stay under hold_port_margin at the slow corner, within the
# stage's setup guard and count
rename eco_buffer_load_pin eco_buffer_load_pin_level
proc eco_buffer_load_pin {pin_name cell margin_ps guard_ps most} {
  set added [eco_buffer_load_pin_level $pin_name $cell $margin_ps $guard_ps $most]
  set load $pin_name
  if {[llength $added]} {
    set load [lindex $added end]/A
  }
  while {[llength $added] < $most} {
    set hold [hold_port_slack $pin_name]
    if {$hold eq "" || $hold >= $::hold_port_margin} {
      break
    }
    set setup [get_property [get_pins $pin_name] slack_max]
    if {$setup < $guard_ps} {
      puts "eco: $pin_name keeps [format %.1f $hold] ps of hold from the input ports, its setup slack is [format %.1f $setup] ps"
      break
    }
    set name eco_hold_[incr ::eco_hold_count]
    insert_buffer -buffer_cell $cell -load_pins [list $load] \
      -location [eco_pin_centre_um $load] -buffer_name $name -net_name ${name}_net
    set buffer [eco_driver_instance $load]
    lappend added [$buffer getName]
    set load [$buffer getName]/A
  }
  set hold [hold_port_slack $pin_name]
  if {$hold ne ""} {
    puts "eco: $pin_name hold [format %.1f $hold] ps from the input ports at the slow corner with [llength $added] buffers"
  }
  return $added
}
