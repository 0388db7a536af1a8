=====================================================================
Run 027: partition abstract from the outline, top hold stage at 2 ps
=====================================================================

This run takes the top again from synthesis, at 8 threads, on the RTL
frozen at commit 8b367a8 and the slice's layout of run 026, with two flow
changes:

- the slice's abstract obstructs each occupied layer over its whole
  outline (commit 492d8f1, ``flow/common/views.tcl``), for the tree-stage
  views on which the top is built and for the final views alike;
- the top's hold stage buffers each endpoint to a margin of 2 ps (commit
  52fb6d4, ``flow/rsq_top/hold.tcl``; run 026 buffered to 0 ps).

The slice's views were written again from run 026's databases, and its
sign-off was run again on them.

Abstract from the outline
=========================

Run 026's top failed its macros check: the slice's final abstract
obstructed M1 to M6 and the implant layers from y = 0.373 um, the
tree-stage abstract on which the top was laid out from 0.517 um, because
the abstract writer obstructs the extent of each layer's shapes and the
routed slice has a wire on M4 at y = 0.396 um, below its core. Each layer's
obstruction is now the outline, 0 to 136 by 0 to 194 um, so that every
abstract of the slice agrees whatever the routing:

.. code-block:: text

   OBS                                   run 026 final     run 027 (tree stage and final)
     LAYER M4 ; RECT                     0.54 0.373 136 193.343   0.0 0.0 136.0 194.0

A LEF with an obstruction of any other shape makes the views stage stop
with an error (seen on a hand-made abstract with a polygon).

Top layout
==========

The top's stages took 20 minutes from synthesis through global route, 40
minutes of detailed route (0 violations), 1 minute of ECO and 24 minutes
of hold stage. The global route stage inserted 403 hold buffers and the
hold stage 35 more, on the 35 endpoints under 2 ps after the flavour
swaps; its own figure after the buffers was +0.2 ps.

Top sign-off
============

``signoff run signoff/rsq_top.toml`` gives SIGNOFF FAIL with 25 checks
passed. Table 1 sets its figures against run 026.

.. table:: Table 1. Top sign-off, runs 026 and 027

   ============================== ======================== ========================
   Figure                         Run 026                  Run 027
   ============================== ======================== ========================
   setup, func SS                 +53.7 ps                 +52.9 ps
   hold, func FF                  -0.05 ps                 +0.89 ps
   macros                         fail (slice abstract)    pass
   clock slew at TT               57.8 ps                  60.8 ps, 3 of 7,838 pins
   static IR drop (VSS)           1.40%                    1.40%
   deck DRC                       0                        0
   power (TT, workload)           217.5 mW                 217.5 mW
   ============================== ======================== ========================

The slack and macros checks fail only on their pending rows, under which
nothing fails any more (the sign-off tool asks for a row to be removed once
its item passes): both rows leave ``signoff/pending``. The clocks check
fails on the clock slew of three flops of a merge entry, 60.8 ps at TT
against 60 ps:

.. code-block:: text

   slew/func/TT 60.792 ps (at most 60), u_merge.g_entry[0].data_q[40]$_DFF_P_/CLK; 3 of 7838 pins over

The flop hangs on ``u_merge.g_entry[0].u_gate.u_icg``, an ICGx5 that
drives 24 flops of the entry's data register, the largest group that the
tree stage forms (up to 30 um across). Run 026 read 57.8 ps on a flop of
another entry's group. The top's groups now take at most 20 flops (commit
286e4f2), which is not yet laid out; the
item is a pending row, ``rsq_top:clocks``. The levels check stays open on
the slice's sign-off (OPEN, setup, as in run 026).

Own checks
==========

``make scan-flush`` and ``make latency-final`` pass on run 027's netlists.
``make check-clock-tree`` passes: insertion 494.0 ps and skew 76.6 ps at
SS, 344.7 and 54.5 ps at FF (run 026: 494.4 and 74.0, 345.6 and 55.0),
each partition copy 33.4 to 33.6 ps. ``make check-flat-timing`` fails only
on the slice's release loop inside each copy, as in run 026, and the top's
hold miss of run 026 is gone:

.. code-block:: text

   func SS    worst setup -110.6 -110.0 -110.0 -109.8 ps (u_slice0..3), 4,040 to 4,054 endpoints each
              from append_plane_bit[1] to u_release.g_context[23].u_start_gate.u_icg_clone2/ENA
   func FF    pass: worst hold 8.0 to 8.3 ps in the copies
   shift      pass at both corners

Every port group meets its budget in every copy at both corners; the
worst entering setup slack is +35.7 ps through ``u_slice1``'s scan inputs.

Decision
========

The abstract from the outline and the hold margin of 2 ps close the top's
macros and hold items; both leave ``signoff/pending``. The clock slew of
the merge groups is the top's one failing check of its own, and the slice's
release loop is the miss of both levels, which the RTL of run 028 addresses.
