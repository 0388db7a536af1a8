===========================================================================
Run 036: the repaired RTL routed, and useful skew on the launchers' buffers
===========================================================================

This run takes the slice of run 035 on from the global route database of
its second attempt (RTL 3a044a4, the tree stage's early clocks of commit
3d484b0), at the pinned 8 threads, on the same machine, from a clone of the
commit under test; the top is built again from synthesis on the slice's
tree-stage views of that attempt. The flow's hold stage gains useful skew
for the registers and clock gates that the tree stage clocks from buffers
of their own (commits ebcb78e, 35bc36d, 0175ada and f226361, which change
only ``flow/common/eco_skew.tcl``, ``flow/common/9_hold.tcl`` and the two
levels' ``hold.tcl``, so no stage before the hold stage changed). No RTL
changed.

Slice: detailed route and extraction
====================================

The detailed route of the second attempt's global route database ran to
the end: 0 violations after its passes, in 100.2 minutes (26.7 GB at most). The extraction session then read the routed, extracted
slice (mode func, SS, the ECO round's own figures) at -57.4 ps of setup,
TNS -10,381 ps over 606 endpoints, with hold at +2.9 ps. The failing
endpoints and their worst slack, by family:

.. code-block:: text

   endpoints                                          worst      count
   lowest-sequence gates' enables (u_lowest_gate)     -57.4 ps   167
   wait start gates' enables (u_start_gate)           -31.9 ps    55
   wait start registers                               -26.2 ps   209
   M - E gates' enables (u_ahead_gate)                -15.2 ps   100
   decision pending registers, queue heads and others -18.4 to -0.8 ps

   start points: 559 at the receive units' append_context registers,
   36 at queue_valid, 9 at decide_select, 2 at synced

Every append_context register sits behind its receive unit's append gate
(four gates and eleven clones), whose clock pin the tree stage put on a
buffer of its own on the nearest branch of the gates' tree: for plane 1's
gate a level-4 branch, which reaches the buffer at 189.1 ps, while the
level-0 and level-1 branches of the same tree within 30 um come at 93 to
137 ps. The lowest-sequence gates that those paths reach are clocked at
about 208 ps.

Useful skew on the buffers of their own
=======================================

The hold stage's useful skew (``eco_useful_skew``) had moved only
registers on leaves of the free tree to other leaves of it. It now also
takes, where a level sets ``useful_skew_branches`` (the slice):

- any net of either ungated tree (the free registers' root and the clock
  gates' root) at any level, measured to the nearest cell on the net, the
  latest that closes the miss and the margin, or else the earliest within
  reach that brings the pin 10 ps earlier at least;
- a register, or a clock gate, whose clock pin sits alone on a buffer of
  its own, by moving that buffer's input;
- a register behind a clock gate on a net of those trees, by moving the
  gate's clock pin; a gate comes earlier with all its registers, within the
  room of its enable and of their inputs;
- every failing path's start in turn, passing over one that cannot move,
  up to 40 moves; hold buffers up to 8 a pin.

No register comes earlier than the level's earliest (142.2 ps,
``decide_select[3]``). The round was tried on the routed, extracted slice
before the ECO stage's flavour swaps (``sta`` sessions, no database
written):

.. code-block:: text

   rule                                               moves  worst      TNS, endpoints
   none (routed, extracted)                             0    -57.4 ps   -10,381 ps, 606
   buffers of their own, the gates' tree                20   -13.0 ps   -52.2 ps, 13
     and gates on leaves, their clock pins              33   -2.9 ps    -2.9 ps, 1
   as above, registers kept within 100 ps of the latest 31   -30.5 ps   -1,962 ps, 150
   as above, within 83 ps                               17   -42.4 ps   -3,604 ps, 198

The moved registers' scan inputs then read down to -58.7 ps of hold at
SS (``append_seq`` into the next register of its chain), which the buffer
round mends.

The skew target across both levels (100 ps) leaves the slice about 83 ps
of register spread (run 033: top registers 461.4 to 520.2 ps, the
slice's copies 443.7 to 532.0 ps, with the slice's own spread 75.7 ps).
The routed slice of this run spreads from 142.2 to 272.5 ps before the
round: the tree stage's early clocks put ``decide_select`` at 142 to
201 ps. Within 83 ps the plane bits stop at the floor (189.5 ps) and still
miss the lowest-sequence gates by 42.4 ps, so the round keeps the level's
earliest register as its floor, and the skew target is a listed miss of
this layout (below).

ECO and hold stages
===================

The ECO stage's flavour swaps (302 swaps, no cell added or moved) took the
slice from -57.4 to -54.8 ps (TNS -5,979 ps over 196 endpoints). The hold
stage's useful skew then moved 11 clock pins, in this order:

.. code-block:: text

   moved pin                              worst path  from (ps)                 to (ps)
   plane 1 append gate, buffer input      -54.8       gates' level 4, 189.1     gates' level 1, 122.7
   append_plane_bit[1], buffer input      -50.5       gates' level 4, 190.7     gates' level 1, 121.8
   append_plane_bit[3], buffer input      -44.7       gates' level 4, 183.9     gates' level 1, 122.7
   append_plane_bit[0], buffer input      -42.9       gates' level 4, 184.9     gates' level 1, 121.6
   plane 3 append gate, buffer input      -38.4       gates' level 4, 181.9     gates' level 1, 120.9
   append_plane_bit[2], buffer input      -35.9       gates' level 4, 185.7     gates' level 1, 121.0
   plane 0 gate clone 1, buffer input     -33.7       gates' level 3, 151.8     gates' level 1, 120.5 (part)
   plane 0 append gate, buffer input      -30.5       gates' level 3, 151.2     gates' level 1, 120.1 (part)
   plane 3 gate clone 1, buffer input     -26.5       gates' level 4, 180.6     gates' level 1, 120.3
   reload_select[15], clock pin           -2.6        free leaf, 251.4          free leaf, 237.2
   plane 3 append_valid, buffer input     -1.8        gates' level 4, 190.1     gates' level 3, 151.5

(arrivals at the moved pin before the move, and the new net's mean;
"part": no net within reach closed the whole miss and the margin)
and read +0.5 ps of setup with no failing endpoint (the moved pins' own
wires estimated). Nine endpoints were then under the 3 ps hold margin, all
behind the moved registers; 23 hold buffers mended them (hold +4.5 ps), and
the incremental detailed route of the buffers' nets and the 10 changed
clock nets ended with 0 violations in its tenth pass (576 markers in the
first), in 34 minutes.

Top
===

The top was synthesised again on the slice's tree-stage views of run 035's
second attempt, placed, built its tree and routed globally (+38.9 ps of
setup, no overflow). Its detailed route ended with 0 violations in 48.8
minutes, after the slice's. On the slice's final views of this run its ECO
stage read +18.8 ps of setup and +2.0 ps of hold with no swap needed, and
its hold stage found no endpoint under its 2 ps margin and no failing
setup path, so its database passed unchanged. ``make views`` then wrote
both levels' views, the top's Liberty views and insertion file without
port drivers and with ``scan_en`` free.

Not yet run
===========

Sign-off
========

``make signoff`` on the views of this run (the slice at 4 threads, the top
at 8), with the locked limits compared (lock passes):

.. code-block:: text

   SIGNOFF FAIL rsq_slice: 28 passed; failed: slack
     setup/func/SS -16.3 ps, epoch_register to request_pending, 87 of 26,401 endpoints
     hold/func/FF -19.9 ps, beat_valid to lowest_register SI, 91 endpoints (TT -6.2 ps, 1)
   SIGNOFF FAIL rsq_top: 28 passed; failed: routing, levels
     routing: one Corner_Spacing marker on M3 (scan_en_tree_net_0_190 and
       u_sprayer.u_head_gate.u_icg_clone3_gclk at 177.291 243.876 um)
     levels: the slice's report says FAIL

Own checks: latency, latency on the final netlists, four-state and scan
flush pass; ``check-layout-figures`` misses the partition utilisation
(62.89% against 50 to 58%), and ``check-clock-tree`` misses the skew across
both levels (152.6 ps at SS, 119.0 ps at FF, limit 100 ps).

The slice's misses come from the hold stage's moves. The moved buffers'
inputs joined the gates' tree's level-1 nets, which the stage then routed
again with their new loads: ``clknet_1_1_0_clk_root_gates_clk`` grew from
62 to 162 um of wire and ``clknet_1_0_0`` from 58 to 186 um, so every clock
gate below them comes later (a level-3 buffer of that tree takes 50 ps at
FF, against 25 ps in the free tree), the gated registers' hold and their
launched paths' setup fail, and the stage's own estimate, which left the
moved pins' wires out, read +0.5 ps. The skew miss is the spread of the
slice's registers (142.2 to 272.5 ps before the round).

Not yet run
===========

- a slice layout that keeps its clock tree's upper levels unloaded: the
  early clocks chosen at the tree stage, where the builder balances them,
  rather than moved onto high branches after routing;
- release 1.0.

Seen and left
=============

- The append's compare into the lowest-sequence gates needs its launchers
  within about 190 ps of the clock source, against gates at 208 ps and
  registers up to 272.5 ps: with the skew target's spread it does not
  close on this placement. The clone rule of those gates (167 clones here
  against 75 for the RTL before the repairs) and the R registers'
  placement remain where the path is won back.
- The tree stage's early clocks take the nearest free branch; the hold
  stage's round now finds the earlier branches that the tree stage missed.
