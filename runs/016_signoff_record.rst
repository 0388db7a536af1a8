=====================================================
Run 016: recorded sign-off and own checks, final data
=====================================================

``make signoff THREADS=8`` on the final layouts of runs 010 and 011 (the
layouts of run 013, built by the flow of commit d9242e5): whole
``signoff run --record`` of the slice, then of the top, then
``make own-checks`` (latency, four-state reset, scan flush, layout figures,
clock tree and flat timing across both levels). The sign-off figures are
now rows of ``runs/signoff.csv``; both runs give the verdicts of run 013,
item for item.

Sign-off
========

.. table:: Table 1. Verdicts

   ========== ============ ====== ================================================
   Level      Verdict      Passed Open (signoff/pending) or failed
   ========== ============ ====== ================================================
   rsq_slice  SIGNOFF FAIL 23     open rtl, slack, clocks, electrical; failed
                                  record (the first recording compares nothing,
                                  and its pending row then had nothing under it)
   rsq_top    SIGNOFF FAIL 24     open ir, slack, clocks, electrical, levels;
                                  failed record (as the slice)
   ========== ============ ====== ================================================

.. table:: Table 2. Recorded figures (runs/signoff.csv)

   ===================== ============= =============
   Figure                rsq_slice     rsq_top
   ===================== ============= =============
   setup slack (SS)      -25.1 ps      -38.2 ps
   hold slack            -5.3 ps (SS)  -5.4 ps (FF)
   power                 33.1 mW       203.0 mW
   cell area             8,690 um2     6,198 um2
   wire length           475,887 um    762,139 um
   IR drop               0.51%         5.43%
   clock slew (TT)       182.6 ps      180.5 ps
   ===================== ============= =============

The slice's rtl check was read this time: the synthesised netlist names the
release stage's unpacked array ``queue_pending`` (32 by 4 in the RTL) as 16
by 8, so 418 registers of the RTL and 416 of the netlist find no partner,
and the difference spreads through their fan-out to 4,912 registers'
next states. equiv (final against synthesised) and gatesim pass.

Own checks
==========

Latency (4 to 6 and 5 cycles, equal in all slices), four-state reset
(control outputs known 3 cycles after ``rst_n`` falls), scan flush (every
chain of both final netlists) and layout figures (utilisation 57.86%,
channels 9.90 and 8.06 um, SLVT 10.1% slice, 3.0% top, 8.9% chip) pass.

.. table:: Table 3. Clock tree across both levels (``make check-clock-tree``)

   ============= ================= =================
   Mode, corner  Insertion (max)   Skew
   ============= ================= =================
   func, slow    791.0 ps          168.1 ps
   func, fast    542.5 ps          152.7 ps
   shift, slow   791.0 ps          168.1 ps
   shift, fast   542.5 ps          152.7 ps
   limit         595 ps            100 ps
   ============= ================= =================

At the slow corner the spine's registers run from 622.9 to 791.0 ps and the
slices' from 685.1 to 789.5 ps (94.9 ps within a slice); the corner pin's
trunk is most of the insertion (run 011). The constraints set no clock
path transition limit, so the check does not measure clock slew (sign-off
does, Table 2).

.. table:: Table 4. Flat timing across both levels (``make check-flat-timing``)

   ============= ========== ========== =====================================================
   Mode, corner  Setup WNS  Hold WNS   Worst path
   ============= ========== ========== =====================================================
   func, slow    -40.1 ps   +11.0 ps   ``egress_ready`` to the merge's gate enables
                                       (TNS -15,951.5 ps)
   func, fast    +117.4 ps  -5.4 ps    hold: the merge's scan links (TNS -84.9 ps)
   shift, slow   +4,389 ps  +11.0 ps   pass
   shift, fast   +4,517 ps  -5.4 ps    hold: the merge's scan links
   ============= ========== ========== =====================================================

The four slice copies were linked under the top's final netlist with the
sign-off runs' parasitics, each slice's read with ``-path``. Across the
slice boundary the worst setup is -10.9 ps (slice 0's chain 3 to
``scan_out[3]``, func, slow) and -6.4 ps (``scan_in[0]`` into slice 0), the
worst hold +8.4 ps (``scan_in[8]`` into slice 2, fast). Inside the slices
flat hold is +11.6 ps at the slow corner, where the slice's own run read
-5.3 ps on its ``scan_in[0]`` link, whose driver the top sets.

Decided: the misses of run 013 stand, each with its figure in
signoff/pending; ``make signoff`` runs every check and own script on both
levels and fails, as it should, on those misses.
