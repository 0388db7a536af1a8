=======================================================================
Run 026: clock nets on the clock layers, top chain ends, loop analysis
=======================================================================

This run lays out the RTL frozen at commit 8b367a8 again, at 8 threads:
the slice from its clock-tree database of run 024, the top from its
placed database through a new tree stage. Three flow changes of commit
63f8a8f go into it, and the sign-off runs use the testbench of commit
c892963:

- the global route stage of both levels gives the clock nets their own
  layer range (``flow/common/grt_pre.tcl``);
- the top's tree stage ends its own chains at their retiming flops again
  (``flow/rsq_top/cts_post.tcl``);
- the ECO session's slack summary is taken from the paths that it finds
  (``flow/common/eco.tcl``).

Clock nets below their layers
=============================

The skew of 104.8 ps across both levels in run 025 came from the top's
own registers, 456.7 to 561.5 ps from the corner pin. Grouped by the clock
net on their pins, the latest ones hang on free-tree leaves at the north
end of the spine (``clkbuf_leaf_195`` to ``_198``, 559.9 to 560.8 ps at
y = 407 to 415 um), the earliest ones on the sprayer's clock gates (457.0
to 471.1 ps). The leaf ``clkbuf_leaf_198`` took 90.9 ps on a net of 12
loads: its input net, ``clknet_5_31_0_clk_spine_free_clk``, drives 21 leaf
buffers, and run 025's final DEF holds it on the lower layers:

.. code-block:: text

   net                                  segments by layer (run 025, final DEF)
   clk_trunk_1_clk (trunk, rule)        M1 2, M2 8, M3 5, M4 1
   clk_h_root_clk (H, rule)             M1 3, M2 43, M3 35, M4 10, M5 1
   clknet_0_clk_spine_free_clk          M1 3, M2 21, M3 10, M4 5, M5 1
   clknet_5_31_0_clk_spine_free_clk     M1 22, M2 105, M3 48, M4 4
   clknet_3_1_0_clk_root_free_clk       M1 12, M2 55, M3 25, M4 2   (slice)

The top's tree stage estimates and balances these nets on its clock
layers (M6 and M7, at 11.9 and 12.5 ohm/um) and the router laid them on
M2 and M3 (29.7 and 31.3 ohm/um): the tree stage read the top's registers
at 427.9 to 474.0 ps, 46 ps apart, and the final layout 105 ps apart, the
far leaves latest. (The slice's tree stage estimates every clock wire at
the correlated 45 ohm/um of the layer RC file, which was fitted on a
routed slice whose clock nets lay on the lower layers as well.) The clock layer range (``set_routing_layers -clock``
from ``MIN_CLK_ROUTING_LAYER``) belongs to the kit's global route settings
file, which only the flow's own floorplan stage sources, so it never
reached the database, as the capacity derating of run 025 had not.

The global route stage now sets it. The router gives the range only to
clock nets that drive no register clock pin: the trunk, the H and the
tree's upper levels. Leaf nets keep the signal layers. Run 025's record
says otherwise (that the range would take every clock net, leaves
included, to the upper layers); the guides of this run show the leaves on
M1 to M3:

.. code-block:: text

   guides in 5_1_grt.odb (top)            by layer
   clk_trunk_1_clk                        M1 2, M2 2, M3 2, M4 2, M5 2, M6 6, M7 2
   clknet_5_31_0_clk_spine_free_clk       M1..M5 22 each, M6 46, M7 18
   clknet_leaf_198_clk_spine_free_clk     M1 13, M2 21, M3 10

(The guides on M1 to M5 of an upper net are the via stacks at its pins.)

Top chain ends
==============

``make scan-flush`` on run 025's final netlists passes the slice (four
chains of 2,944 and 2,945 flops) and fails the top:

.. code-block:: text

   FAIL rsq_top: 4 scan flops on no chain, first scan_out_16_retime

The placement stage ends every top chain on a retiming flop beside its
port, which drives the port through the port's buffer. The tree stage
stitches the top's own chains again along the tree, and the common
procedure that finds a chain's end stops at the port's buffer, so chains
16 to 19 were stitched past their retiming flops, which were left driving
nothing, and their last flops drove the ports again. The top's tree stage
now looks past the buffer (``chain_end_sinks`` in
``flow/rsq_top/cts_post.tcl``); in this run's global route database each
of the 20 retiming flops takes its chain on D and SI and drives its port's
buffer. The fix belongs in ``flow/common/scan.tcl``, whose change would
have taken the slice's tree stage again in this run; it moves there with
the next slice tree stage.

Stages
======

Table 1 gives each level's figures from the flow's logs against run 025.

.. table:: Table 1. Global and detailed route, run 025 against run 026

   ====================== ========================== ==========================
   Figure                 rsq_slice                  rsq_top
   ====================== ========================== ==========================
   Tree stage             run 024's database         new (chain ends)
   Global route usage     M5 35.3%, M6 23.2% (of     M6 15.9%, M7 9.9%; no
                          the derated tracks); no    overflow
                          overflow
   Repair at the stage    setup -39.25 -> -70.83 ps, setup +19.1 -> +64.5 ps,
                          hold buffers 322 -> 165    hold buffers 196 -> 404
   Stage time             44 -> 75 min               20 -> 4 min
   Detailed route         32,480, 7,275, 5,731, 326, 13,859 after pass 1, 0
                          23, 3, 3, 0 (8 passes),    after pass 26; 40 min,
                          48 min, 25.0 GB            24.2 GB
   ====================== ========================== ==========================

The slice's global route stage ends 31.6 ps worse than run 025's
(-70.83 against -39.25 ps after its repair, 78.4 against 61.4 ps by the
flow's own figure), with half the hold buffers and no overflow. Whether the
difference comes from the clock layers or from the repair, whose 1,800
iterations take a different course on a different start, one run does not
tell: the tree's arrivals at the loop's registers are alike in both runs
(``decide_select`` 255.7 ps, the wait-start gate 196.3 ps, against 258.6
and 194.9 ps in run 025's final layout).

Routed slice timing
===================

Extraction of the routed slice reads setup -119.8 ps (TNS -262.8 ns on
4,262 endpoints) before the ECO stage, against -94.7 ps in run 025. The
ECO stage swapped 1,620 cells to a faster flavour and left -111.6 ps (TNS
-144.3 ns, hold +7.1 ps); the summary after the swaps, now summed over
the paths found, reads what sign-off reads (-111.5 ps). The hold stage joined the same two clock gate clones as in run
025 (1.2 and 1.0 um from their leaves) and added no buffer.

The release loop
================

A session of ``sta`` on run 025's sign-off layout and parasitics lists the
2,395 failing endpoints of that run with their start points. Every failing
path starts at one of three registers that the loop reads in its decision
cycle, and ends at the write-back of the context and queue state, so the
miss is the loop's and not the context gates'. Table 2 gives them.

.. table:: Table 2. Failing setup endpoints of run 025's slice by start point

   =============================================== ========= ===========
   Start point                                     Endpoints Worst (ps)
   =============================================== ========= ===========
   ``u_release.decide_select[]``, in-flight mark   850       -85.8
   ``append_plane_bit[]``, phase and append plane  1,426     -59.4
   ``g_plane[].u_receive.append_context[]``        101       -58.1
   ``g_plane[].u_receive.even_beat[]``             1         -22.6
   ``out_data[]`` launch registers                 14        -17.6
   ``g_context[].expected_register[]``, the pick   3         -3.7
   =============================================== ========= ===========

Of the endpoints, 970 are clock gate enables (wait start 74, M - E 96, E
106, head sequence number 65, R 177, the queues' head and tail gates 115
and the slots' owner and next gates 337) and 1,425 are register inputs and
ports, among them M - E (512), the queues' heads (308), the head sequence
numbers (326), the parked and expired flags and the wait start. Register
inputs on the same paths read -53 to -70 ps, so moving the late terms
from the gates' enables to the registers' inputs would not close the loop;
the loop's other cycle, from the context state through eligibility and the
pick into ``decide_select``, misses by 3.7 ps as well (start point
``g_context[19].expected_register[1]``), so no clock arrival moved between
the two cycles can close it either. The Specification, section 10, now
states this and the change that the loop needs: the write-back a cycle
after the read, for the decision and for the append, with the pending
write-back forwarded, for the next RTL round. Run 025's record and the
sign-off rows named the context gates alone; that was the worst endpoints'
kind, not the miss's.

On run 026 the same three start points lead: the slice's sign-off reads
-111.5 ps from ``append_plane_bit[1]`` to the wait-start gate of context
23, on 4,066 endpoints.

Slice sign-off
==============

``signoff run signoff/rsq_slice.toml -j 4 --record`` on the final layout
(runs/signoff.csv): SIGNOFF OPEN, 27 checks passed, slack open. Table 3
gives its figures against run 025's.

.. table:: Table 3. Slice sign-off figures (report.json of each run)

   ============================== ==================== ====================
   Figure                         Run 025              Run 026
   ============================== ==================== ====================
   Verdict                        SIGNOFF OPEN (slack) SIGNOFF OPEN (slack)
   Setup, func SS                 -85.8 ps (2,380 of   -111.5 ps (4,066 of
                                  26,086 endpoints)    26,086; -144.1 ns in
                                                       all)
   Hold, worst corner             +7.5 ps (FF)         +8.3 ps (FF)
   Setup, func TT and FF          +233.5, +330.1 ps    +212.7, +331.1 ps
   Clock arrival, SS              241.1 ps             231.1 ps
   Clock skew, port skew          45.3 ps, 20.0 ps     33.6 ps, 17.8 ps
   Clock slew at register pins    35.5 ps              35.8 ps
   Static IR drop                 0.63% (4.4 mV)       0.63% (4.4 mV)
   Power, TT workload             36.8 mW              36.6 mW
   Placed cells, utilisation      62,423, 61.44%       62,190, 61.35%
   Wire length                    650,127 um, 824,669  648,977 um, 830,448
                                  vias                 vias
   Router violations, deck DRC    0, 0                 0, 0
   Mutants (all, control)         100%, 95%            100%, 95%
   Coverage (lines, branches)     99.81%, 99.57%       99.81%, 99.57%
   RTL simulation, twelve runs    50.3 s               50.0 s (beside the
                                                       top's stages and a
                                                       CI check)
   ============================== ==================== ====================

The slice's clock arrives 10 ps earlier and its skew is 11.7 ps smaller
with its upper tree on M5 and M6.

Top: ECO and hold stages
========================

The routed top, timed with the slice's new final views, read setup
+32.3 ps and hold -2.5 ps on its extraction; the ECO stage found no cell
to swap on either side (72 hold paths under 3 ps, none with a data cell
that a slower flavour would serve). The hold stage buffered the 11
endpoints under 0 ps, all merge registers, with one ``BUFx2`` each
(+9.3 to +15.1 ps), and its incremental detailed route ended clean at its
fourth pass (39, 34, 34 and 0 markers). Its own figure after the buffers was -0.7 ps: a buffer changes
its neighbours' loads. Sign-off then read one endpoint 0.05 ps short
(below), and the stage now buffers to a margin of 2 ps
(``flow/rsq_top/hold.tcl``), which this run did not use.

Top sign-off
============

``signoff run signoff/rsq_top.toml -j 6 --record``, after the slice's run
had ended: SIGNOFF FAIL, 26 checks passed, slack and macros failed, levels open
on the slice's run. Table 4 gives its figures against run 025's.

.. table:: Table 4. Top sign-off figures (report.json of each run)

   ============================== ==================== ====================
   Figure                         Run 025              Run 026
   ============================== ==================== ====================
   Setup, func SS                 +30.9 ps             +53.7 ps
   Setup, func TT and FF          +135.6, +197.9 ps    +150.0, +201.6 ps
   Hold, worst corner             +2.3 ps              -0.05 ps (FF, one
                                                       endpoint)
   Clock arrival, SS              502.1 ps             461.1 ps
   Clock skew, port skew          104.8 ps, 60.5 ps    64.9 ps, 32.0 ps
   Clock slew at register pins    48.2 ps              57.8 ps
   Static IR drop, worst rail     1.40% (9.8 mV)       1.40% (9.8 mV)
   Deck DRC, router violations    0, 0                 0, 0 (311 of 1,554
                                                       windows)
   Power, TT workload             72.2 mW, partitions  217.5 mW, each
                                  left out             partition at the
                                                       slice run's 36.6 mW
   Mutants (all, control)         90%, 90%             90%, 90%
   Coverage (lines, branches)     99.90%, 99.76%       99.90%, 99.76%
   Placed cells, utilisation      44,237, 75.52%       40,214, 75.32%
   RTL simulation, twelve runs    55.2 s               48.6 s (beside the
                                                       own checks)
   ============================== ==================== ====================

The clock slew at the registers rose from 48.2 to 57.8 ps at the typical
corner, under the limit of 60 ps; its cause is not analysed in this run.

The hold miss is one path at the fast corner, in both modes:

.. code-block:: text

   fail hold/func/FF: -4.9e-05 ns (at least 0), u_merge.in_data[67]$_DFF_P_/QN
        to u_merge.g_entry[0].data_q[67]$_DFF_P_/D; 1 of 18796 endpoints miss

The macros check compares the slice's LEF in its final views with the one
that the top's layout was made with, the tree-stage abstract:

.. code-block:: text

   fail lef/rsq_slice: 12 differences from the LEF that the layout was made
        with: the obstructions on LVTN, the obstructions on LVTP, ...

All twelve are the lower edge of the abstract's obstruction on a layer
(``-bloat_occupied_layers``: LVTN to SLVTP and M1 to M6), y = 0.373 um in
the final views against 0.517 um in the tree-stage views: something of the
routed slice lies below its core, which starts at 0.54 um. Run 025's
abstracts agreed. The top's own routing keeps out of the partitions'
outlines, and the deck DRC of the merged GDS ran on the real geometry
(0 markers in the 311 windows that it judged); the check is left open until the slice's routing stays inside
its core or the abstract is taken from the outline.

Own checks
==========

Table 5 gives the project's own checks on run 026's layouts.

.. table:: Table 5. Own checks, run 026

   ========================== ================ ==========================================
   Check                      Result           Figures
   ========================== ================ ==========================================
   ``make check-clock-tree``  CLOCK PASS       insertion 494.4 ps SS and 345.6 ps FF
                                               (limit 595), skew 74.0 ps SS and 55.0 ps
                                               FF (limit 100); top registers 429.5 to
                                               494.4 ps SS; each slice copy 33.5 to
                                               33.6 ps (run 025: 561.5 ps, 104.8 ps)
   ``make scan-flush``        SCAN FLUSH PASS  slice 4 chains of 2,944 or 2,945; top 20
                                               chains, 16 of 2,945 or 2,946 and 4 of
                                               1,955 or 1,956, each with its retiming
                                               flop (run 025's netlists: the top failed
                                               on 4 retiming flops on no chain)
   ``make latency-final``     LATENCY PASS     4 to 6 cycles port to bank write, 5 pick
                                               to egress, in all four slices
   ``make check-flat-timing`` FAIL at func SS, -110.4 ps inside the copies (the slice's
                              func FF and      loop, -110.0 to -110.4 ps by copy, 0.4 ps
                              shift FF         apart); hold -0.05 ps at FF on the top's
                                               merge register of sign-off's miss; every
                                               port group within budget in every copy
                                               at both corners (worst setup +38.8 ps,
                                               u_slice1 scan inputs); shift SS passes
   ``make fourstate``         FOURSTATE PASS   on the frozen RTL, no unknown control
                                               output from 3 cycles after reset
   ``make clock-segments``    not run          the slice's tree-stage database still has
                                               the two clock gate clones without a clock
   ========================== ================ ==========================================

The partition clock pins are reached at 253.3, 252.3, 246.5 and 249.8 ps
at the slow corner (a session of ``sta`` on the top's views), against
299.1, 300.7, 287.7 and 293.5 ps in run 025 and the tree stage's budget of
240 ps.

Not run in this run: ``make release``, ``make clock-segments``, the top's
hold stage with its new margin, and a fresh reviewer's reading of the
Specification's release loop analysis.
