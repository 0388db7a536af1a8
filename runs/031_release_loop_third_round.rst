==================================================================
Run 031: a third port-equivalent round of the release loop (trial)
==================================================================

Run 029 named two more starts of the release loop's paths that could move
without a change at the slice's ports, and run 028's global route had a
third (the slot request count). This trial builds all three on the frozen
RTL and takes the slice through placement, the tree stage and global route
at 4 threads in a separate build folder, with the flow of run 030 (the
correlated wire RC in the flow's own stages, the bounded setup repair and
the resistance-aware global route).

Changes
=======

- The slot request count: the rising eligibilities are registered, and the
  count is kept as a partial sum plus the population count of the
  registered rises, so that eligibility no longer reaches the 8-bit adder
  (exact modulo 256; 64 flip-flops).
- The configuration unit's context reset is a register, loaded in the odd
  frame cycle before it takes effect, so the frame parity leaves its paths
  (1 flip-flop).
- The pending record's queue heads take each bank's own lookup instead of a
  4:1 select by the decision's pop plane.

``make lockstep`` on the changed RTL: 82 runs, 2,139,938 cycles compared,
0 mismatches, LOCKSTEP PASS. ``make cases`` 25 of 26 (``duplicate_strands_slot``
fails as before), both benches 15 of 15 items, ``make fourstate`` and
``make latency`` pass. In the flow's synthesis the slice has 55,861 cells
and 11,997 flip-flops (frozen RTL: 55,730 and 11,932).

Result
======

.. table:: Table 1. Slice with the third round against run 030 (SS, setup)

   ==================================== ============== ==============
   Figure                               Run 030        Trial 031
   ==================================== ============== ==============
   utilisation, global placement        59.00% (029)   59.63%
   setup at placement                   +6.7 ps (029)  -4.0 ps
   tree stage, repair start             -152.1 ps      -154.4 ps
   tree stage, repair end               -6.3 ps        -64.5 ps
   global route stage, repair end       -1.6 ps        -42.6 ps
   global route, sta in mode func       -5.9 ps        -50.6 ps
   TNS, global route, mode func         -47.2 ps       -27,598.9 ps
   ==================================== ============== ==============

The trial's worst paths after global route start at ``append_plane_bit``
and end at the enables of the contexts' start and ahead clock gates, the
append's comparison, which run 030 reads at -5.9 ps after global route. The third change adds a reader of
``append_plane_bit`` (the append's empty test takes the OR of each plane's
empty flag under its bit), but the tree stage's repair already stuck at
about -55 to -70 ps from its 240th move, and whether the change or the
placement is the cause was not isolated.

Decision
========

The round is worse at every stage after placement and is not taken: the
RTL stays frozen at commit 43922d3, and run 030's layout is the design's.
