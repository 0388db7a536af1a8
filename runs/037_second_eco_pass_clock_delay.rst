===================================================================
Run 037: a second ECO pass, with clock delay at the capturing gates
===================================================================

This run takes the routed databases of run 036 (RTL 3a044a4) on, at the
pinned 8 threads, on the same machine, from clones of the commits under
test. No RTL changed, and no stage up to the slice's first hold stage ran
again: the flow's ECO and hold scripts gained a second pass and settings
that the first pass does not take (clock delay rounds 0, no listed net to
route again), so the first pass's stamps were rewritten on run 036's
databases instead of running the pass again. A fresh ``make layout`` runs
the first pass with these scripts.

Why a second pass
=================

Run 036's slice failed sign-off on setup (-16.3 ps at SS, 87 endpoints) and
hold (-19.9 ps at FF, 91 endpoints) after its hold stage had hung the
append launchers' clock buffers on the gates' tree's level-1 nets, whose
new wires the stage's estimate left out. Extracted again after that stage
(``sta`` session on its final database and parasitics, mode func; setup
at SS, hold over the slow and fast corners):

.. code-block:: text

   endpoints                                          worst      count
   request_pending registers (from epoch_register)    -16.3 ps     4
   lowest-sequence gates' enables (append_context)     -9.7 ps    77
   decide_select, queue_check                         -7.1 ps      6
   hold: scan inputs, SRAM write data pins            -16.7 ps    86

The flavour swaps of an ECO round on those parasitics took setup to
-9.7 ps over 77 endpoints, every one a lowest-sequence gate's enable fed
by an append_context register, and the registers behind those gates keep
over 190 ps of setup on the paths that they launch. Two capture-side
rules were tried on it (no database written):

.. code-block:: text

   rule                                                   changes   worst   TNS, endpoints
   none, after the swaps                                       0    -9.7    -291.0 ps, 77
   gate's clock pin to a later leaf of its tree (40 um)       42    -2.9    -7.9 ps, 7
     (22 of the moves onto one leaf)
   a delay buffer in front of the gate's clock pin           97    -6.3    -34.0 ps, 8
     (BUFx2 R only; 8 gates would pass the latest register)
   as above, slowest of BUFx2 R, L, SL that fits            105    +0.3    0, 0

The buffer leaves every clock net as it was but for the leaf's one load,
so nothing below another branch moves. The flow takes it
(``eco_clock_delay``, ``flow/common/eco_skew.tcl``): a second pass
(``ECO_PASS=2``: extraction, flavour swaps, hold round) on the first
pass's routed result, whose hold round moves no clock pin and gives the
gates and registers that capture the worst setup paths delay buffers in
front of their clock pins, while the registers behind them keep 5 ps on
their own paths and come no later than the level's latest register
(289.5 ps here, so the slice's register spread does not grow). The final
report takes the second pass's database. The top's hold round also routes
``scan_en_tree_net_0_190`` again, which sign-off's routing check of run 036
marked (M3 corner spacing with a gated clock at 177.291 243.876 um).

Attempt a: failing paths only (commit 35f08eb)
==============================================

Slice. Swaps: 139 cells (42 faster, 102 slower for hold); 105 clock delay
buffers, one at each of 105 lowest-sequence gates (102 BUFx2 R, 1 L,
2 SL), +0.3 ps under the stage's estimate; 105 endpoints then under the
3 ps hold margin took 118 hold buffers (92 pins one, 13 pins two), hold
+3.0 ps estimated. The incremental detailed route ended with 0 violations
(2,829 markers in its first pass), in 37 minutes.

Top, on the slice's views of attempt a: its ECO round read -1.5 ps on one
endpoint, which one swap closed (+17.7 ps); no hold endpoint under its
margin; the listed net's route ended with 0 violations.

``make signoff`` (slice at 4 threads, top at 8), the lock compared:

.. code-block:: text

   SIGNOFF OPEN rsq_slice: 27 passed; open: slack
     setup/func/SS -0.047 ps, append_context[3] to g_context[9].u_lowest_gate.u_icg_clone1 ENA,
       1 of 26,401 endpoints (the pending row of run 036 keeps it open)
     hold/func/FF +0.013 ps, hold/func/SS +14.3 ps, setup/func/TT +279.7 ps
     clocks: slew 52.9 ps TT (limit 60), port skew 25.9 ps SS (limit 62.5)
   SIGNOFF OPEN rsq_top: 28 passed; open: levels (the slice's report says OPEN)
     setup/func/SS +31.4 ps (scan_in[6] into u_slice1), hold/func/FF +2.3 ps
     routing: 0 violations (run 036's M3 marker gone), IR 1.40%, power 219.1 mW

The gate that misses passed by 0.3 ps under the estimate and so took no
buffer: the round took failing paths alone, while its own margin is 5 ps.

Attempt b: every path under the margin (commit 4717403)
=======================================================

The round now takes every gate or register that captures a path under
its 5 ps margin, up to 200 pins. From the same second-pass ECO database:
the stage's swaps are those of attempt a, and 145 lowest-sequence gates
took one delay buffer each (every one within the latest register), for
+5.1 ps under the stage's estimate; 100 pins then under the hold margin
took 115 hold buffers. Its incremental detailed route did not end: the
first try was killed for memory (25.8 GB) beside the sign-off runs, and the
second was stopped to leave the memory to the own checks, whose sessions
need 20 GB each. Its layout, its views and its sign-off are the next
run's.

Pictures of attempt a's final layouts: ``runs/rsq_slice_routed.png``,
``runs/rsq_slice_congestion.png``, ``runs/rsq_top_routed.png`` and
``runs/rsq_top_congestion.png``.

Own checks
==========

After the top's sign-off, on attempt a's final netlists and sign-off
extractions:

.. code-block:: text

   latency, latency-final, fourstate, scan-flush   PASS
     (slice chains 2,988 or 2,989 flops; top 4 x 1,955 or 1,956 own)
   check-layout-figures   MISS partition utilisation 62.96% (band 50 to 58%);
                          channels 9.90 / 8.06 / 5.00 um, SLVT 16.77% slice, 5.75% top
   check-clock-tree       MISS skew 156.0 ps SS, 115.9 ps FF (limit 100);
                          insertion 531.3 ps SS (limit 595); slice copies
                          375.3 to 531.3 ps, 146.3 ps each (run 036: 140.9)
   check-flat-timing      func SS: setup -66.8 ps, scan_in[6] through
                            u_slice1/scan_in[2] (5 hold buffers inside the slice)
                            to a narrow_register scan input; the copies'
                            own worst -0.05 ps (the slice's miss); hold +14.3 ps
                          func FF: hold -11.1 ps at the top's scan_out
                            retiming flops to scan_out ports; -1.5 to -0.5 ps
                            inside the copies (3 or 4 endpoints each)
                          shift SS: PASS; shift FF: as func FF (hold -11.1 ps)

The flat setup miss through u_slice1's scan input stood in run 036 too
(-63.4 ps); the top's sign-off times the same path through the slice's
Liberty view at +31.4 ps, so the view's scan input arc reads about 98 ps
shorter than the flat path, which was not looked into. The slice's own
register spread grew by 5.4 ps with the delay buffers: the round's ceiling
used its estimates.

Not yet run
===========

- attempt b's layout (commit 4717403) and the sign-off of both levels on
  it, the top's on the slice's new views;
- release 1.0.

Seen and left
=============

- The slice's registers spread from 148.5 to 289.5 ps at SS after the
  first pass: the skew across both levels stays a listed miss.
- Under the hold stage's estimates the delay buffers' nets are
  unannotated; attempt a read +0.3 ps where sign-off read -0.047 ps.
- The first pass still moves the append launchers' buffers onto the
  gates' tree's level-1 nets (useful_skew_branches 1), and the second pass
  lives with the delay that this adds below them. A layout from the tree
  stage on would choose those branches there.
