=======================================================================
Run 025: global route with the kit's capacity derating, both levels
=======================================================================

This run routes both levels of the RTL frozen at commit 8b367a8 again
from their clock-tree databases of run 024, with the global route stage
of commits 9708418 (slice) and ace6723 (top), at 8 threads, and takes
them through the ECO, hold and final stages, the views and sign-off.

Cause of run 024's non-converging route
=======================================

Run 024 left open whether the repair's cells or the global route stage's
guides made the slice's detailed route four times worse than the same
database routed by a global route of its own (Table 2 of that record). The
stage's log answers it. Its routing resources table reads:

.. code-block:: text

   [INFO GRT-0022] Global adjustment: 0%
             Routing      Original      Derated      Resource
   Layer     Direction    Resources     Resources    Reduction (%)
   M2         Horizontal     669913        669913          0.00%
   M3         Vertical       938501        938501          0.00%
   ...
   M6         Horizontal     628903        628903          0.00%

Global route saw every track of M2 to M6 as free. The kit's global route
settings, which keep a quarter of each layer's tracks for pin access and
vias, are sourced by the flow's own floorplan stage; this project's stage
scripts build the floorplan themselves, so the settings never reached the
database, at either level. The experiments of run 024 sourced the kit's
settings, which is why they routed well. Global route then filled M2 and
M3 (36% and 48% of all tracks, M6 1.85%) and packed the release unit's
comparison window to a demand that the detailed router could not meet.

The global route stage of both levels now sets the kit's derating of 0.25
on its routing layers before its first route (``flow/common/grt_pre.tcl``;
at the top, ``flow/rsq_top/grt_pre.tcl`` with the top's repair settings).
The clock layers of the kit's settings file are not taken: they would put
every clock net, leaves included, on the upper layers.

Stages
======

Table 1 gives each level's figures from the flow's logs, against run 024
for the same clock-tree databases. Setup is at the slow corner and hold at
the fast corner with global route parasitics; the repair tables count a
margin of 10 ps.

.. table:: Table 1. Global and detailed route, run 024 against run 025

   ====================== ========================== ==========================
   Figure                 rsq_slice                  rsq_top
   ====================== ========================== ==========================
   Derated resources      0% -> 25.5 to 32.2% by     0% -> 25.9 to 30.9% by
                          layer                      layer
   Global route usage     M2 36.2%, M3 48.4%, M6     M2 10.6%, M3 35.7%, M6
                          1.85% -> M2 42.3%, M3      15.6%, M7 9.9% (of the
                          55.7%, M6 24.4% (of the    derated tracks); no
                          derated tracks); no        overflow
                          overflow
   Wire length (global)   740,960 -> 771,449 um      n/a
   Repair at the stage    1 h 39 min -> 39 min;      17 min; setup +19.1 ps,
                          setup -20.69 -> -39.25 ps  hold +10.0 ps (196 hold
                          (987 resized, 139          buffers)
                          buffers, 15 clones), hold
                          +10.03 ps (322 hold
                          buffers)
   Stage time             1 h 45 min -> 44 min       21 -> 20 min
   Detailed route,        66,742 -> 32,215           22,148 -> 14,566
   markers after pass 1
   after pass 2           27,552 -> 7,316            n/a -> 2,256
   Detailed route end     stopped at 8,264 after     0 at the 25th pass in
                          pass 8 -> 0 after the      both runs; 44 -> 38 min,
                          8th pass, 44 min, 25.9 GB  24.7 GB
   ====================== ========================== ==========================

With the derating the slice's global route moves wire from M2 and M3 to
M5 and M6 and grows by 4%, and its detailed route converges in eight
passes (333 markers after the fourth). The top, which converged before,
starts from a third fewer markers and ends at the same pass.

The estimates read the slice's setup worse: -39.25 ps after the stage's
repair against -20.69 ps, with the longer routes. The stage's repair took
39 minutes against 99: it ended on its own after fewer passes.

Routed slice timing
===================

Extraction of the routed slice (``9_extract``) reads its setup at
-94.7 ps (TNS -157.3 ns) before the ECO stage, 55 ps worse than the
global route estimate. The ECO stage swapped 1,430 cells to a faster
flavour over 40 rounds and left -85.8 ps (the hold stage's figure, with
the two lost clock gates joined: TNS -58.5 ns, hold +4.6 ps). The worst
paths all end at the enables of the context clock gates of the release
unit (``u_start_gate``, ``u_lowest_gate``, ``u_ahead_gate``), for
example:

.. code-block:: text

   Startpoint: u_release.decide_select[20]$_SDFF_PN0_
   Endpoint: u_release.g_context[23].u_start_gate.u_icg_clone2
             (rising clock gating-check end-point clocked by clk)
                  258.6  258.6   clock network delay (propagated)
                         ...     39 cells of the decision and its fan-out
                         1460.3   data arrival time
                  194.9 1444.9   clock network delay (propagated)
                  -30.0 1414.9   clock uncertainty
                  -40.5 1374.5   library setup time
                          -85.8   slack (VIOLATED)

The decision of the selected context (the 32-way select of its state, the
sequence comparisons and the restart decision) feeds the enable of each
context's wait-start gate through ``idle``; the gate's clock pin stands a
clock-gate stage ahead of the registers (194.9 against 258.6 ps), and the
gate's setup is 40.5 ps. The path has about 1,100 ps of logic and wire in
a 1,250 ps cycle, so the flow cannot close it by sizing: it is the RTL
item of the Specification's open points (the decision's depth into the
context gates), for the next RTL round.

Hold stage
==========

The hold stage joined the two clock gate clones that the tree builder
left without a clock (``u_queues.g_bank[3].g_slot[0]`` and ``[14]``,
``u_own_gate.u_icg_clone1``) to leaves 1.2 and 1.0 um away, and added no
hold buffer. Before the join the ECO stage's figure read -908.5 ps on the
paths of the 14 unclocked registers.

The slice's hold stage was first killed by the kernel for memory: it ran
beside the top's detailed route, and its incremental detailed route of
the joined nets grows to 25.6 GB. It ran again alone. Hold stages are
detailed routes in memory and now run one at a time with the others.

Slice sign-off
==============

``signoff run signoff/rsq_slice.toml -j 4 --record`` on the final layout
(flow of commit 9708418; runs/signoff.csv): SIGNOFF FAIL, with 27
checks passed and one failed, slack. Table 2 gives its figures against
run 023's, which were taken on the earlier RTL.

.. table:: Table 2. Slice sign-off figures (report.json of this run)

   ============================== ==================== ====================
   Figure                         Run 023 (RTL         Run 025 (RTL
                                  eba4963)             8b367a8)
   ============================== ==================== ====================
   Verdict                        SIGNOFF PASS         SIGNOFF FAIL (slack)
   Setup, func SS                 +4.19 ps             -85.8 ps (2,380 of
                                                       26,086 endpoints)
   Hold, worst corner             +5.90 ps             +7.5 ps (FF)
   Setup, func TT and FF          n/a                  +233.5 ps, +330.1 ps
   Setup, shift SS                n/a                  +4,688 ps
   Clock arrival, SS              n/a                  241.1 ps
   Clock skew, port skew          n/a                  45.3 ps, 20.0 ps
   Clock slew at register pins    41.6 ps              35.5 ps
   Static IR drop                 0.61%                0.63% (4.4 mV)
   Power, TT workload             35.0 mW              36.8 mW
   Placed cells, utilisation      n/a                  62,423, 61.44%
   Wire length                    n/a                  650,127 um, 824,669
                                                       vias
   Router violations, deck DRC    0, 0                 0, 0 (56 of 280
                                                       windows)
   Mutants by the top bench       90%, 85%             93.3%, 90%
   alone (all, control)
   RTL simulation, twelve runs    n/a                  50.3 s
   ============================== ==================== ====================

The rtl check, which run 016 failed on 416 unpaired registers, passes (7
of 7), as do lvs, equivalence, gatesim, electrical, clocks, routing and
drc. The one miss is the setup of the decision paths into the context
gates above, which sign-off reads at -85.8 ps, the figure of the flow's
hold stage to the tenth of a picosecond.

Top: ECO and hold stages
========================

The routed top read setup -18.6 ps (TNS -311.7 ps) and hold +2.1 ps on its
extraction, timed with the slice's final views. The ECO stage swapped 62
cells (86 swaps on setup paths over four rounds) and the final report reads
the top's setup at +30.9 ps (sign-off's figure below). The ECO session's
own summary line after its swaps read -1,639.8 ps, while its path report
of the same session read +5.3 ps on the worst path and the next stage's
fresh session agrees with the path report; the slice's ECO session showed
the same (-908.5 ps against -85.8 ps). The summary line of a session that
has swapped cells is therefore not a figure; the stage's decisions use the
path reports. This is listed as a weakness of the ECO script's report.

The top's hold stage first added five buffers for a margin of 5 ps (worst
hold +2.1 ps, five sprayer endpoints), and its incremental detailed route
stopped at 90% of its first pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_merge.g_entry\[1\].data_q\[91\]$_DFF_P_/D does not have access point

The register is an ``SDFHx1_ASAP7_75t_L``, not swapped and not moved, at
(191.2, 94.0) um, and none of the new buffers' nets reaches it; the cause
inside the router is not found. Since the ECO and hold stages time the top
with the slice's final views, the 28 ps by which those views ask more than
the tree-stage views, which the margin was set for, is already in their
figure, and the margin is now 0 ps (``flow/rsq_top/hold.tcl``, commit
5bef1d3): buffers go only where hold fails, and this run's top needed
none.

Own checks
==========

Table 3 gives the project's own checks on run 025's layouts.

.. table:: Table 3. Own checks, run 025

   ========================== ================ ==========================================
   Check                      Result           Figures
   ========================== ================ ==========================================
   ``make latency-final``     LATENCY PASS     4 to 6 cycles port to bank write, 5 pick
                                               to egress, in all four slices
   ``make check-clock-tree``  FAIL on skew     insertion 561.5 ps SS (limit 595), skew
                                               104.8 ps SS and 102.2 ps FF (limit 100),
                                               all among the top's own registers
                                               (456.7 to 561.5 ps); each copy of the
                                               slice 41.5 to 41.7 ps
   ``make check-flat-timing`` FAIL at func SS  -85.4 ps inside the copies (the slice's
                                               decision paths, -84.6 to -85.4 ps by
                                               copy); every port group within budget
                                               (worst +2.0 ps, u_slice1 scan inputs);
                                               func FF, shift SS and FF pass
   ``make clock-segments``    FAIL (cannot     the slice's tree-stage database has two
                              run)             clock gate clones without a clock, which
                                               only the hold stage joins
   ========================== ================ ==========================================

Run 023's flat miss into ``u_slice1/scan_in[2]`` (-11.3 ps) is gone: the
scan group of that copy now reads +2.0 ps through ``scan_in[7]``. The clock
pins of the four partitions are reached at 299.1, 300.7, 287.7 and 293.5
ps at the slow corner (a session of ``sta`` on the top's views), 48 to 61 ps
later than the tree stage's budget of 240 ps; the slice's tree takes 212.4
ps (its views), so the latest register stays under the limit of 595 ps.

Sign-off, second runs
=====================

With the top's clocks and DRC passing, their rows left ``signoff/pending``
(sign-off fails a pending row under which nothing fails), and the slice's
setup miss took a row of its own (``rsq_slice:slack``). Both levels were
then run again whole, side by side (slice ``-j 4``, top ``-j 6``, started a
minute apart, ``--record``):

- ``rsq_slice``: SIGNOFF OPEN, 27 checks passed, slack open; the figures
  of Table 2.
- ``rsq_top``: SIGNOFF FAIL, 28 checks passed, levels failed with ``no run
  of its own has judged this GDS``. The check took 0 s, and the slice's
  run, which empties its folder as it starts, had begun a minute before,
  so the check most likely read no slice report. ``signoff run
  signoff/rsq_top.toml --only levels`` afterwards read OPEN (``report.json
  says OPEN``), so the top is open on the slice's miss alone.

Table 4 gives the top's figures.

.. table:: Table 4. Top sign-off figures (report.json of the second run)

   ============================== ==================== ====================
   Figure                         Run 023 (RTL         Run 025 (RTL
                                  eba4963)             8b367a8)
   ============================== ==================== ====================
   Setup, func SS                 +8.8 ps              +30.9 ps
   Hold, worst corner             +3.1 ps              +2.3 ps
   Clock slew at register pins    91.1 ps on one pin   48.2 ps
   Clock skew (top registers)     n/a                  104.8 ps
   Static IR drop, worst rail     1.40%                1.40% (9.8 mV)
   Deck DRC, router violations    fail (trunk width,   0, 0 (311 of 1,554
                                  GDS merge)           windows)
   Power, TT workload             212.3 mW with four   72.2 mW, partitions
                                  slices               left out
   Mutants (all, control)         90%, 90%             90%, 90%
   Coverage (lines, branches)     99.9%, 99.76%        99.90%, 99.76%
   Placed cells, utilisation      n/a                  44,237, 75.52%
   RTL simulation, twelve runs    n/a                  55.2 s (beside other
                                                       runs)
   ============================== ==================== ====================

The power of run 025 leaves out the partitions: sign-off notes that it
counts only what the slice's Liberty states, and run 023's 212.3 mW was
taken while the slice's run passed. The bench's time reads 50.3 s in the
slice's run and 55.2 s in the top's, with both runs and the CI check on
the machine.

Not run in this run: ``make release``, ``make scan-flush`` and ``make
fourstate`` on this RTL (last run 016), the bench with shorter waits
(kept outside the repository), and a fresh reviewer's reading of the
Specification's new open point.
