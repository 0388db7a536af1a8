=======================================================================================
Run 033: the top's tree balanced by midpoints, on the partition's clock-layer insertion
=======================================================================================

This run takes run 032's top on from its tree stage, at 8 threads, with one
change of the balance between the spine and the partitions (commit
7d25dd8). The slice's layout is run 032's: its clock-tree views and its
final views were written again, only for their new insertion file, and
their Liberty and abstracts came out byte for byte as before (the top's
synthesis stamp, which holds their checksums, read them unchanged). No RTL
changed.

Cause
=====

Run 032 missed the clock tree check's skew limit by 1.4 ps at SS (top
registers 486.8 to 546.6 ps, partition copies 445.2 to 529.6 ps) and
flat hold by 11.1 ps on three of the top's rx port paths, whose registers
are among the top's latest. The top's tree stage
(``flow/rsq_top/cts_post.tcl``) brought the mean arrival of the spine's
registers to the partitions' mean arrival, the partition pins' arrival plus
the slice's insertion from its clock-tree views. Probes on both levels'
tree-stage databases (placement estimates, each level's clock estimate) and
final databases (the flow's extraction), registers only, slow corner:

.. table:: Table 1. Register clock arrival, tree stage against final layout, run 032, slow corner (ps)

   ================================== ======================= ======================= =======================
   Figure                             Tree stage              Final layout            Tree stage minus final
   ================================== ======================= ======================= =======================
   slice insertion, flow's estimate   201.3 / 233.3 / 269.8   180.4 / 201.9 / 256.1   mean +31.4, mid +17.4
   (min / mean / max, from the pin)   (mid 235.6)             (mid 218.2)
   slice insertion, M5 and M6 RC      197.9 / 216.8 / 234.7   as above                mean +14.9, mid -1.9
                                      (mid 216.3)
   partition clock pins               270.0 to 287.3          260.5 to 267.2          mean +13.5
                                      (mean 277.8)            (mean 264.3)
   top registers (M6 and M7 RC)       492.4 / 518.6 / 545.4   486.8 / 520.0 / 546.6   mean -1.4, mid +2.2
   ================================== ======================= ======================= =======================

Two faults add up. The flow's clock estimate (``flow/common/layer_rc.tcl``)
reads the slice's insertion 31.4 ps high on the mean: it was fitted on the
routed slice of run 010, whose clock nets were routed on M1 to M4 like all
others, and the slice's tree has run its upper levels on M5 and M6 since
run 026, and the partition's registers have a
late tail (mean 201.9 ps, midpoint 218.2 ps), so the means that the balance
evened are not what the skew limit bounds: it bounds the span over every
register of both levels, which is least when the two ranges share their
midpoint.

Fix
===

- ``flow/common/views.tcl`` writes the earliest, mean and latest register
  insertion (registers only, as the clock tree check counts them) into
  ``rsq_slice_insertion_ps.txt``; the clock-tree views (``mk/slice.mk``)
  measure it with the RC of the slice's clock layers, M5 and M6, whose
  midpoint reads the final extraction's within 1.9 ps (Table 1). The
  Liberty keeps the flow's estimate, so the tree-stage views that the top is
  synthesised and placed on did not change.
- ``flow/rsq_top/cts_post.tcl`` brings the midpoint between the spine's
  first and last register to the midpoint of the partitions' registers (the
  partition pins' earliest and latest arrival plus the insertion range).
- ``mk/top.mk`` requires the insertion file and stamps it into the tree
  stage; the 250 ps default of ``flow/rsq_top/backend.mk``, which a missing
  file used to fall back to, is gone.

The tree stage read:

.. code-block:: text

   cts_post: partition insertion 197.9 to 234.7 ps (mean 216.8)
   cts_post: round 0, partitions' midpoint 495.8 ps, spine's 445.3 ps, difference 50.6 ps
   cts_post: round 1, partitions' midpoint 494.9 ps, spine's 493.8 ps, difference 1.1 ps

two delay buffers before each spine tap, against three in run 032; the
spine's registers came 24.6 ps earlier at SS (467.8 to 520.8 ps) and 14.3
ps earlier at FF, with the partition pins unchanged.

Top layout
==========

From the tree stage the top ran through global route, detailed route, ECO
and hold stages as in run 032, the post-route stages on the slice's final
views of run 032. Table 2 sets its stages against run 032.

.. table:: Table 2. The top's stages, run 033 against run 032

   ======================================= ========================= =========================
   Figure                                  Run 032                   Run 033
   ======================================= ========================= =========================
   delay buffers before each spine tap     3                         2
   hold buffers of the tree stage          4,714                     4,541
   worst setup, hold after the tree stage  +4.6, +9.2 ps             +5.9, +9.7 ps
   global route, setup; hold buffers       +22.2 ps; 195             +10.2 ps; 196
   detailed route                          0 markers, 27 passes,     0 markers, 26 passes,
                                           48 min                    46 min
   ECO: extracted, after the swaps         -12.8 to +7.7 ps setup,   -43.2 to +10.1 ps setup
                                           4 swaps                   (2 endpoints), 4 swaps
   hold stage (first part)                 22 endpoints, three       6 endpoints, one session
                                           sessions (DRT-1231 twice) (41, 32, 32, 0 markers)
   ======================================= ========================= =========================

The ECO's worst failing path ran from ``scan_en`` into ``u_slice1`` (-43.2
ps at SS, TNS -51.5 ps over two endpoints) through ``scan_en``'s buffer
tree, whose input delay counts from the register nearest the mean arrival;
the setup rounds swapped cells on it to faster flavours (four flavour swaps
in the stage's own count) and left +10.1 ps.

Own checks of the first part
============================

The first part's sign-off of the top read SIGNOFF PASS, 29 checks (setup
+33.8 ps at SS, hold +1.6 ps at FF). Its own checks:

.. code-block:: text

   make scan-flush        PASS  slice 4 x 2,983; top 16 x 2,984 and 4 x 1,955 or 1,956
   make latency-final     PASS  4 to 6 cycles port to bank write, 5 pick to egress, in all four slices
   make check-clock-tree  PASS  SS: skew 88.3 ps (run 032: 101.4), insertion 532.0 ps; FF: skew 89.8 ps (84.7), insertion 392.8 ps
     level       reg min   reg max   skew   (SS, midway between early and late arrival, ps)
     top           461.4     520.2   58.8
     u_slice0      456.2     532.0   75.8
     u_slice1      449.1     524.9   75.8
     u_slice2      443.7     519.5   75.8
     u_slice3      447.0     522.8   75.8
   make check-flat-timing FAIL  hold -3.2 ps at SS (func and shift), one endpoint; FF passes (+1.6 ps)
     setup wns +3.3 ps SS (u_slice0/u_release.reload_select[27] -> g_context[18].u_ahead_gate ENA;
     +3.3, +4.1, +4.6, +4.2 ps in the four copies, spread 1.2 ps); every port group within its budget
     rx3_data[13] -> u_crossbar.r0_data[397]/D -3.2 ps: input delay referenced at 440.4 ps, the
     register's clock at 527.2 ps (late); run 032: -11.1 ps (444.1, 558.3)

The spine's registers now lie inside the partition copies' span at SS, and
the skew across both levels is the copies' own 75.8 ps plus the 12.5 ps
between the copies' pins. At FF the spine's earliest register (303.0 ps)
comes 1.7 ps before the copies' earliest, as Table 1's shift predicts.

The crossbar register's clock came 31.2 ps earlier, but the input delay's
reference moved by 3.8 ps only, and the relaid path from the port is about
20 ps shorter (92.6 ps; run 032's, from its slack, about 112 ps). The reference is the register
nearest the mean clock arrival of all registers (interface.sdc): alone,
the top's own; in the flat run, the whole block's, which the partitions'
registers bring 22.0 ps earlier at SS (440.4 against 462.4 ps early
arrival) and later at FF. The top's own sign-off read +18.8 ps on that
path. The hold stage's session, moreover, read its constraints before its
extraction, and so chose its reference register on a clock without
parasitics: it read 35.2 ps there.

Second part: the input ports held at the slow corner
====================================================

The top's hold stage (``flow/rsq_top/hold.tcl``, commit 5e4d0ba) now takes
the input ports' reference again once the extraction is loaded, as
sign-off does, and holds every endpoint that a data input port reaches to
30 ps on those paths at the slow corner (22.0 ps, the stage's 2 ps and 6 ps
for the reference's move between layouts). A probe on the first part's
hold-stage database found one endpoint under 30 ps at SS; the same figure
at FF would have buffered 505 endpoints, since the flat run's reference
comes later there. The stage ran again from the ECO database:

.. code-block:: text

   eco: 1 more endpoints under 30 ps of hold from the input ports at the slow corner
   eco: 7 endpoints under 2 ps of hold after the flavour swaps
   eco: u_crossbar.r0_data[397]$_DFF_P_/D hold 31.4 ps from the input ports at the slow corner with 1 buffers
   eco: 7 hold buffers added, no other cell added, moved or resized
   detailed route 97, 32, 32, 0 markers, one session

The final stage, views and sign-off of the top followed on the new hold
database; the slice's layout, views and sign-off are run 032's.

Sign-off and own checks
=======================

.. code-block:: text

   setup  func SS +33.8 ps (rst_n -> rx2_credit[2]), TT +129.5, FF +182.5; shift SS +4,435.7 ps
   hold   func FF +1.6 ps (u_merge.egress_data[150] -> skid_data[157]), SS +27.4, TT +14.1
   SIGNOFF PASS rsq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   clocks slew 39.9 ps at TT, port register skew 32.5 ps; ir VSS 1.40% (9.8 mV)
   coverage 100% lines, 99.2% branches; mutants 93.3% all, 75% control; power 217.3 mW (TT)
   bench 54.7 s (rtl_simulation_s, with the sign-off's own checks beside it)

   make scan-flush            PASS  slice 4 x 2,983; top 16 x 2,984 and 4 x 1,955 or 1,956
   make latency-final         PASS  4 to 6 cycles port to bank write, 5 pick to egress, in all four slices
   make check-clock-tree      PASS  SS skew 88.3 ps, insertion 532.0 ps; FF skew 89.8 ps, insertion 392.8 ps
   make check-flat-timing     PASS  SS setup +3.3 ps (copies +3.3 to +4.6, spread 1.2 ps), hold +8.0 ps
                                    (rx2_data[12] -> u_crossbar.r0_data[268]); every port group within its
                                    budget in every copy
   make check-layout-figures  FAIL  partition utilisation 62.21% outside 50 to 58% (the listed miss)

Decision
========

The layouts of this run's second part are kept. With the slice's of run
032, both levels read SIGNOFF PASS and every own check passes but the
utilisation target's, which stays listed. The rows ``clock_tree`` and
``flat_timing`` leave ``signoff/pending``. The next run is the release
run: ``make release`` from an empty build folder, with the two levels'
flows side by side (commit 39defcc).

Seen and left
=============

- The flow's clock estimate (``flow/common/layer_rc.tcl``) still reads the
  slice's tree high; the clock-tree views no longer depend on it for the
  insertion, but the slice's own tree stage does. A refit changes both
  levels' placement stamps, so it waits for a change of those stages.
- The tree-stage Liberty of the slice keeps the flow's estimate, so the
  top's placement and tree stage time the partitions' clock arcs about 30
  ps late at SS; the ECO and hold stages time them on the final views.
- The top's hold stage takes 30 ps at the slow corner for the input ports'
  paths from run 033's figures (22.0 ps between the two references); a
  layout whose reference moves by more than 6 ps would need the figure
  again. The flat run is the check of it.
- The ECO stage's session chooses its reference register before its
  extraction as the hold stage's did; its port paths were not re-read with
  the extraction's reference (the flat run passes).
- The comment of ``flow/common/repair.tcl`` on the setup repair's bound,
  listed in run 032's record, is unchanged (the file is stamped by both
  levels' tree and global route stages).
