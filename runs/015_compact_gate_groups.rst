======================================================
Run 015: compact clock gate groups at the slice's tree
======================================================

``make slice-cts`` and ``make slice-grt`` with the clock gate split of ``flow/common/clock.tcl``
rewritten: each gate's registers are split in halves across the longer side
until a group has at most 24 registers within 30 um (half perimeter,
``RSQ_GATE_SPAN_UM``), one gate for each group at its centre, in place of
runs of 24 along bands of rows (runs 010 to 013). The clock tree
and global route stages only; the layout was not detail-routed, so the final layouts, views and sign-off
runs stay those of runs 010 to 013. Figures are the flow's at the slow
corner with placement parasitics and the clock wires estimated on M5 (the
tree stage, from one session on each stage's database) or global routing
parasitics (the route stage, from its log). Global routing estimates read
the slice about 24 ps of setup better than extraction (run 014).

.. table:: Table 1. Slice clock tree stage, bands of rows against compact groups

   ============================== ================== ==================
   Figure                         Bands (run 010)    Compact (run 015)
   ============================== ================== ==================
   Clock gates after the split    835                1,237
   Widest group (half perimeter)  95.6 um            30.0 um
   Worst clock pin slew           186.6 ps           53.7 ps
   Clock pins over 60 ps          2,541 of 11,216    0 of 11,216
   Hold buffers after the tree    7,298              5,307
   Setup after the tree's repair  -0.66 ps           -1.15 ps
   Hold after the tree's repair   +8.42 ps           +9.10 ps
   Setup misses at global route   1,030 endpoints    405 endpoints
   Setup after the route's repair +0.05 ps           +0.18 ps
   Hold buffers at global route   1,631              856
   Global route overflow          0                  0
   ============================== ================== ==================

Sign-off's clock slew limit is 60 ps at the typical corner (run 013: 182.6
ps on 1,818 pins); the slow corner reads higher than the typical, so the
compact groups should meet it once routed. Hold repair after the tree again
stalled on its last endpoints (at -13.3 ps against its margin for 2,000
iterations) before it ended.

Decided: the compact split, better on every figure but setup after the
tree (0.5 ps), replaces the bands for both levels (the top's
tree step calls the same procedure). The next layout of both levels starts
at the clock tree stage.
