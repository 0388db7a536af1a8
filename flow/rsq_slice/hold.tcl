# ============================================================================
# hold.tcl: settings of the slice hold buffer round (9_hold.tcl)
# ============================================================================

# Hold margin in ps that each endpoint reaches, as the swaps' margin: the
# slice's sign-off reads its hold 1.9 ps better than the flow (run 023)
set hold_buffer_margin 3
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
# register or clock gate each. The receive units' append gates take their
# clock from buffers of their own (RSQ_EARLY_CLOCK_REGISTERS in
# flow/rsq_slice/backend.mk), so useful skew may move those buffers too
# (useful_skew_gates): behind those gates (four and their eleven clones)
# every failing path of run 035's global route started
set useful_skew_margin 10
set useful_skew_reach  40
set useful_skew_rounds 20
set useful_skew_gates  1
