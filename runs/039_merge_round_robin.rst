=====================================================================
Run 039: the egress merge's round robin, as a directed case
=====================================================================

This run adds the directed case ``merge_round_robin`` to the top-level
testbench (commit c8a98e5) and runs the bench, the directed cases and the
function checks of both levels on it. No RTL changed. The machine was new
for this run: no build folder of an earlier run was left, and no layout
was built.

The fault
=========

No run of the bench fixed the order of cells of different slices at the
egress port. The reference model checks the order within each context, and
the Haguenau-RSQ Interface, section 9, leaves the order across slices free.
So a merge that moves its round robin in the cycles that decide no slot
(``rtl/rsq_merge.sv``, the update of the last served requester taken on
the inverted decision, ``tests/cases/rsq_merge_decide_inverted.patch``)
passed all twelve runs, with the bench built from the RTL and the bench of
commit 173cecc, with a print of each egress cell added:

.. code-block:: text

   run        egress cells  first cell whose order differs  result
   workload   1,256         2nd                             BENCH PASS
   single     1,513         7th                             BENCH PASS
   uneven     1,134         5th                             BENCH PASS
   (the nine other runs differ within their first nine cells and pass)
   workload figures: ingress 500, egress 500 cells per kcycle on both

The fault changes which slice a grant goes to after an undecided slot or
after a requester's count falls to zero, and not how many slots are used.

The case
========

Specification, section 9.2 and Table 14, gives the sequence and its
argument: the 32 contexts of slices 0, 1 and 2 synchronised at E = 4 (even
contexts) and E = 5 (odd ones), one cell E each, given with egress held low,
slice 0's first and then slices 1 and 2's, and egress then high in half of
the cycles at random. While every slice has sent at most 14 cells, each
keeps a context eligible and counted in each pick phase, so the grants
follow the round robin alone.

.. code-block:: text

   +test=cases +case=merge_round_robin, seed 1 (slices of the cells at egress after the hold)
   RTL of 173cecc:   000001201201201201201201201201201201201201201201
                     5 cells of slice 0 while held, then 30 cells judged, CASE PASS
   with the fault:   000001202112002011211121112221221012001210012120
                     CASE FAIL: cell 8 after the hold came from slice 2, expected slice 1
   seeds 2 to 11, RTL:   CASE PASS each, 5 cells held and 30 judged
   seeds 2 to 4, fault:  CASE FAIL each (cell 7; cell 6; six cells of slice 0 first)
   +test=uneven with the fault: BENCH FAIL

``make cases``: 0 of 32 failed. ``make cases-bad`` (the case on the RTL
with the patch applied): CASE FAIL, as it must. The uneven run grows from
4,243 to 7,761 cycles; the case alone takes 1.8 s (3,540 cycles with its
reset).

Function checks
===============

``make ci`` on a fresh clone of commit c8a98e5 with an empty HOME, the
function checks of both levels beside the flow's early checks (the
slice's bench check runs the top bench as well, with the slice tested
through the level above):

.. code-block:: text

   rsq_slice  bench 15 of 15 (runs 74.4 s in all); coverage 99.7% lines, 98.3% branches;
              mutants 96.7% (29 of 30), control 95% (19 of 20)
   rsq_top    bench 15 of 15 (runs 69.5 s in all); coverage 99.8% lines, 99.0% branches;
              mutants 93.3% (28 of 30), control 75% (15 of 20)
   make ci:   passed in about 33 minutes

What was not run
================

No layout, no whole sign-off and no own check of the layouts ran: the
sign-offs of run 038 ran the bench of commit 27f4aaa, which did not hold
this case, so the sign-off's gatesim check (every run on the synthesised
and final netlists) has not run the case. Both levels' figures are those of
run 035's function runs, and the sign-off's draw of mutants does not hold
the merge's fault. The bench time
stays a miss (40 s).

A simulator fault met on the way
================================

Verilator 5.046 gave the elements of an automatic task's unpacked array of
96 queues one growing content: after one push to each element in
a loop, element n held n + 1 cells. A probe of a few lines, outside the
repository, shows it for arrays of 33, 65 and 96 queues and not for 8, 32
or 64. The case therefore keeps its cells in one queue. The bench's other
such arrays in tasks hold 4, 8 and 32 queues, sizes at which the probe
shows no fault; the reference model's arrays are class members, which the
probe did not try.
