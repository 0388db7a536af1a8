======================================================================
Run 035: four repairs, their cases, and the first layout of the result
======================================================================

This run carries four repairs into the design and starts its new layout.
Three change the RTL (commit 3a044a4), one the top's hand-off views; each
RTL repair has a directed case of the top-level testbench that fails on
the RTL before it and passes after it (commit 4ef7019). The layout ran on
a new machine with an empty build folder, at the pinned 8 threads, from a
clone of the commit under test.

The faults and their repairs
============================

1. A configuration write to TX_CREDITp in the cycle of a cell start on
   plane p formed the written value plus the credit pulse less the start,
   in 8 bits: a write of 0 wrapped the count to 255, the reply carried 255
   and the plane went on starting its queued cells without credit.
   ``rsq_tx_store`` now gives a written count the written value plus that
   cycle's credit: the start spent a credit of the count before the write
   (Haguenau-RSQ Interface, section 5.3 and Table 11). TX_CREDIT is the
   only register where a write can meet a decrement; the counters only
   count up.
2. The scanner's expiry compared the wait's elapsed time with WAIT_LIMIT
   whatever kept the watched bank full, so egress back-pressure alone,
   with a bank full of heads that could leave, expired a loss wait and the
   late cell was then dropped; the resynchronisation wait used the same
   term. ``rsq_slice_release`` now keeps the tick time at which the slice
   last held a head that a pick acts on, and a wait passes WAIT_LIMIT only
   when it and the slice's time since then both do (Specification, section
   3.8). TIMEOUT and the free-bank rule are unchanged.
3. A duplicate linked while its cell was queued became a head behind E
   once the cell left, without a check mark, so an idle flow kept its slot
   and receive credit. A pop that leaves a head of run C behind the new E
   in a queue other than queue E mod 4 now marks that queue in d+2, from
   the new head's sequence number read from its slot (``reload_heads`` of
   ``rsq_slice_queues``), so the head is dropped as late at a pick in its
   plane's phase (Specification, section 3.6).
4. The top's Liberty views and insertion file were written from the
   mode ``func`` constraints, which put a ``BUFx4`` driver on every input,
   the clock included, and hold ``scan_en`` at 0. They now read the flow's
   constraints (``flow/rsq_top/flow.sdc``, ``scan_en`` free), and
   ``flow/rsq_top/interface.sdc`` leaves the drivers out under
   ``RSQ_TIMING_VIEW``, as the slice's constraints do (``mk/top.mk``,
   ``top_timing_view``). The hand-off SDC of each mode still carries the
   drivers. This needs no layout change; the views are rebuilt with the
   top's next final layout, which this run has not reached.

No script or patch of an earlier ECO or metal change is tied to the old
layouts: every ECO and hold step of the flow works on whatever database it
is given, so the new layout runs the same stages.

Cases and function
==================

The directed cases, each in the top-level testbench and attached to a run
of the sign-off bench (Specification, section 9.2, Table 14):

.. code-block:: text

   case                    run      before the repairs                          after
   tx_credit_write_start   credits  reply 255, 3 or 4 starts without credit,    pass
                                    TX_CREDITp reads 249 or 250, every plane
   egress_stall_wait       idle     A skips E (LOST_TIMEOUT, LOSS[A] + 1), then pass
                                    E dropped as late (LATE + 1)
   egress_slow_wait        idle     as above, egress ready one cycle in 16      pass
   egress_stall_short      idle     pass (control, 1,500 cycles)                pass
   wait_limit_full_banks   timers   pass (WAIT_LIMIT across waiting cells)      pass
   duplicate_strands_slot  loss     FREE_SLOTS2 31, LATE 0, a credit missing    pass

``make cases`` on commit 4ef7019: 31 CASE PASS, "cases: 0 of 31 failed".
Two existing checks followed the WAIT_LIMIT rule: the timers run's full
bank now ends both waits on TIMEOUT 290 to 380 cycles after the first
fired cell leaves (306 and 302 cycles), and ``stale_head_fire`` makes its
fire due on TIMEOUT (600 ticks, WAIT_LIMIT 4000). The reference model marks
a popped queue whose new head is behind E.

``make function-top`` (``signoff run --only
lock,design,bench,coverage,mutants``, 4 threads, beside the layout): lock,
design, bench (15 of 15), coverage (lines 99.82%, branches 98.96%) and
mutants (93.3%, control 75.0%) pass; the bench's runs took 74.6 s at a
load of about 20. Lines 562 and 563 of ``rsq_slice_release.sv``, the
decision's late drop of a head behind E in queue E mod 4 (Table 7), are no
longer reached by the top bench: the marks of popped queues drop those
heads first.

``make function-slice`` on the same commit failed coverage and mutants:
the slice bench's ``timers_slice`` still held the WAIT_LIMIT rule before
the repair ("cycle 895: unexpected release of cell 124 of context 31").
Commit 9a095c7 brings it in line: beside the full bank, context 30's fire
and context 0's loss end on TIMEOUT 300 to 360 cycles after bank 0's
first free slot (317 and 321 cycles), since every fire leaves a head that a
pick acts on, and the WAIT_LIMIT gaps of ``loss_gap`` read every bank's
free slots during the wait, to show a slice without such heads (89 and 85
cycles, in windows of 50 to 120 and 60 to 130). ``resync_slice``,
``timers_slice`` and ``config_slice`` pass on the repaired RTL;
``timers_slice`` fails on the RTL before it, on those two windows only.
``make function-slice`` at that commit then passed all five checks:
coverage 99.68% of lines and 98.31% of branches (the same two lines of
Table 7's late row not reached), mutants 96.7%, control 95.0%; the bench's
runs took 72.6 s beside the layout.

Lockstep
========

``make lockstep`` compares the slice RTL with the RTL before the pending
record (492d8f1). That reference now takes a patch that adds the two slice
rules in its own structure, timed to the slice RTL
(``tests/cases/rsq_lockstep_reference_rules.patch``, commit 8cb5bf9):

.. code-block:: text

   make lockstep                     82 runs, 2,139,736 cycles, 0 mismatches, LOCKSTEP PASS
                                     (34 pop marks, 59 WAIT_LIMIT expiries held off,
                                     8 expiries on the held time)
   without the patch                 82 runs, 2,139,938 cycles, 17,524 mismatches
   with the benches of 4ef7019       92 runs, 2,733,776 cycles, 0 mismatches
   make lockstep-bad                 6,025 mismatches, LOCKSTEP FAIL, as it must

The reference's benches are those of 492d8f1, whose own verdicts fail
under the new rules (``stale_head_fire``, ``duplicate_strands_slot``,
``timers_slice``); the comparison does not read verdicts, but the slice
bench stops at its first error, so ``timers_slice`` compares 874 cycles.
In d+2 the held-head flag of the decided context counts the context as it
stood before its decision; a variant of the patch without that detail also
gave 0 mismatches, so no bench tells the two apart.

The slice's layout, first attempt
=================================

The slice synthesised to 55,766 cells and its four SRAMs (55,726 for the
RTL before the repairs) and placed as Table 1 gives.

.. table:: Table 1. Slice placement and tree stage, RTL before and after the repairs

   ============================== ======================= =======================
   Figure                         RTL 43922d3 (run 029,   RTL 3a044a4 (run 035)
                                  030; again in run 035)
   ============================== ======================= =======================
   utilisation, global placement  59.00%                  59.46%
   utilisation, placed            59.31%                  59.79%
   setup WNS at SS, placed        +6.7 ps                 +4.8 ps
   tree stage, repair start       -152.1 ps, 3,699        -213.1 ps, 3,926
                                  endpoints               endpoints
   tree stage, repair end         -6.3 ps (run 030)       -75.4 ps, 2,233 endpoints
   global route, repair start     -43.5 ps, 775           -90.6 ps, 3,567
                                  endpoints (run 030)     endpoints
   ============================== ======================= =======================

The RTL before the repairs, placed again on this machine from commit
44f2c40, gave 59.00%, 59.31%, +6.7 ps with the same worst path as run 029,
and its tree stage's repair started at -152.094 ps on 3,699 endpoints, as
in run 030, so the tools repeat and the difference is the new RTL's.

The global route stage's setup repair stood at -66.6 ps after 464 moves
and was stopped; the top, built on the slice's tree-stage views, routed
meanwhile (0 violations, 55.5 minutes, 24.2 GB). A session of ``sta`` on
the slice's tree-stage database (placement parasitics, slow corner) found
the failing endpoints' start points in the append and decision cycles
(1,026 at ``append_plane_bit``, 656 at the receive units'
``append_context``, 33 at ``decide_select``) and their ends at the
contexts' write-back, 167 of them at the enables of the lowest-sequence
gates' clones. The worst path, ``append_plane_bit[1]`` to
``g_context[15].u_lowest_gate.u_icg_clone3/ENA``, launched at 286.0 ps
and was captured at 205.6 ps, -78.3 ps: the launching registers' clocks
came at 263 to 297 ps and the gates' at 205.6 ps, a gate stage ahead of
the registers that the tree balances them with (Specification, section
5.3). The RTL before the repairs has the same skew (below), so the skew
alone does not make the miss.

Clocking those launchers from a buffer of their own on the nearest branch
of the free tree, one tree level up, on the same database (no repair):

.. code-block:: text

   moved                                                worst slack   TNS
   none                                                 -78.3 ps      -35,688 ps
   plane bits, append valid, decide_select (40)         -73.5 ps      -27,697 ps
   and the receive units' append gates (55 cells)       -66.9 ps      -16,885 ps

The receive units' ``append_context`` registers sit under their unit's
append gate, so moving the registers themselves would ungate them; the
gate moves instead, and its registers gain less its own delay. The tree
stage now does this (``flow/common/clock.tcl``, ``early_clock_registers``,
from ``cts_post.tcl``, with the slice's list in
``flow/rsq_slice/backend.mk``; commit 3d484b0), and never uses a branch or
leaf under a clock gate. The slice's layout restarted from placement, whose
stamp holds the backend settings (the same placed database).

The slice's layout, second attempt
==================================

With the early clocks (55 cells: the four plane bits, the four receive
units' append valid, the 32 ``decide_select`` registers and the append
gates with their clones), the tree stage's setup repair started at
-191.5 ps on 2,987 endpoints (TNS -76,957 ps; first attempt -213.1 ps on
3,926, -130,328 ps) and ended after its 1,000 moves and later phases at
-62.2 ps on 759 endpoints (TNS -12,005 ps; first attempt -75.4 ps on 2,233,
-30,112 ps). The worst path is still an append to the lowest-sequence gate
of a context (``g_context[15].u_lowest_gate.u_icg_clone3/ENA``). The
families of the first attempt's failing endpoints, worst slack and count,
on its tree-stage database: the lowest-sequence gates' enables -78.3 ps
(167), the M - E gates' -66.3 ps (116), the free slot count -57.8 ps (24),
the wait start registers -55.7 ps (435), their gates -53.5 ps (65), the
receive credit pending -53.2 ps (24), the queues' head registers -46.9 ps
(336) and their gates -48.1 ps (65): the append and decision paths miss at
register inputs as well as at gate enables, so neither the early clocks
nor a move of the late terms from the enables to the registers' inputs
closes them alone.

The RTL before the repairs, taken through the same tree stage on this
machine from its placement above, ended at -6.256 ps on 87 endpoints with
3,346 hold buffers, the figures of run 030. Its launchers' clocks come as
late as in the new layout, and its gates' as early (Table 2), so the clock
tree is not what differs. Its worst path into a lowest-sequence gate
(``append_plane_bit[3]`` to ``g_context[1].u_lowest_gate.u_icg_clone2``)
arrives at 1,393.1 ps through 12 ``MAJx2`` stages of the compare with R;
the new layout's arrives at 1,462.8 ps through 14, one of them a ``MAJx3``
driving 15.8 fF (47.6 ps) and the next slowed by its slew (62.5 ps). The
tree stage split the lowest-sequence gates into 167 clones against 75
(``split_clock_gates``: at most 24 registers within a half perimeter of
30 um each), so each context's R registers lie wider apart in the new
placement and the compare's result drives twice as many gate enables.

.. table:: Table 2. Clock arrival at the tree stage, slow corner, mean over each group (ps)

   ======================= ================= ================= =================
   Group                   RTL 43922d3       RTL 3a044a4,      RTL 3a044a4,
                                             first attempt     early clocks
   ======================= ================= ================= =================
   ``append_plane_bit``    279.4             277.2             251.8
   ``append_context``      284.8             280.7             259.5
   ``decide_select``       285.9             269.3             215.9
   gates captured from     201.4 to 203.1    205.6 to 208.7    205.5
   them
   worst slack from them   -4.8 ps           -78.3 ps          -64.8 ps
   ======================= ================= ================= =================

The early clocks moved ``decide_select`` by 53 ps, but the plane bits and
the append gates by 21 to 25 ps only: the nearest branch of the free tree
is often the one just above the leaf.

The global route stage of the second attempt started its setup repair at
-56.4 ps on 1,244 endpoints (first attempt -90.6 ps on 3,567; run 030
-43.5 ps on 775) and ended at -21.2 ps on 363 endpoints (TNS -1,458 ps),
with 119 hold buffers to +10.0 ps and no overflow, in 39 minutes; run 030
ended that stage at -1.6 ps. Detailed routing of the slice was started
from it and was stopped in its third pass (9,237 markers at 40%), to
leave the machine to the landing checks; it is not part of the record.

The top's views session
=======================

The top's views session of repair 4 was run once, outside the stamped
stages, on the top's routed database of the first attempt (placement
parasitics, slow corner, the flow's constraints, drivers left out): it
wrote the LEF, the Liberty view and the insertion file, and the Liberty
view's ``scan_en`` pin carries setup and hold arcs to ``clk`` (494.8 and
510.5 ps setup, 404.8 and 418.2 ps hold, rise and fall), which the views
from mode ``func`` lacked. Those figures are of a database that is not
final and are not hand-off values.

Not yet run
===========

- the slice's detailed route with the early clocks to its end, and
  everything after it: ECO, hold and final stages and views;
- the top's layout on the slice's new tree-stage views (its routed
  database of the first attempt was built on the first attempt's views),
  its final stages and its views, with the Liberty views and insertion
  file of repair 4;
- sign-off of both levels and the project's own checks on the new
  layouts, so release 1.0.

Decision
========

The repairs and their cases are kept, and so are the slice tree stage's
early clocks, which took the slice's global route stage from -66.6 to
-21.2 ps. The layout goes on from the second attempt's global route
database: detailed route, then the ECO and hold stages, whose useful skew
and flavour swaps closed the last 35 ps of run 030 on the RTL before the
repairs.

Seen and left
=============

- The RTL's repairs add 40 cells, yet the placement spreads the contexts'
  R registers so that the tree stage clones their gates twice as often
  (167 against 75), and the tree stage's repair ends 69 ps worse; the
  placement of the contexts' gated registers, and the clone rule, are where
  the next round looks.
- ``early_clock_registers`` takes the nearest free branch, not the
  earliest one within reach.
- The bench time grows with the new cases (the idle run from 5,889 to about
  28,600 cycles, the credits run from 10,707 to about 17,200), against a
  limit that it already missed.
