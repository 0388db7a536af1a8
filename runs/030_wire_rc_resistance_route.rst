=======================================================================================
Run 030: the frozen RTL with the correlated wire RC and a resistance-aware global route
=======================================================================================

This run lays out the RTL frozen at commit 43922d3 on both levels, with the
flow changes that runs 027 and 028 left unrun (the common chain ends of
``flow/common/scan.tcl``, the join of lost clock pins in both tree stages,
the top's clock gate groups of 20 flops), at 8 threads. The slice starts
from the placement of the global route trial of run 029 (same RTL, same
flow files, the same content stamps), the top from synthesis on the slice's
tree-stage views. Three faults of the flow were found on the way, each read
from the tool's own figures, and each is fixed before the stage that it
concerns.

The flow's own stages ignored the correlated wire RC
====================================================

``flow/common/layer_rc.tcl`` holds the wire RC that run 019 fitted to the
sign-off extraction. The stage scripts of the project read it through
``SET_RC_TCL`` (``flow/common/session.tcl``), but the installed flow's tree
and global route stages load their databases through its ``load.tcl``,
which reads only ``LAYER_PARASITICS_FILE`` and otherwise the platform's
table. So the tree stage's repair, and the global route stage's estimate
from its routes, used the platform's figures, whose signal wires have about
14% less capacitance and M3 about a fifth less, and read setup better than
sign-off does. On the tree-stage database of run 029's trial, in a session
of the flow itself and in a session with the correlated figures:

.. code-block:: text

   4_cts.odb of run 029's trial (SS, placement estimate)   worst setup   TNS
     flow's own session (platform table)                    +10.1 ps      0
     the same with LAYER_PARASITICS_FILE = layer_rc.tcl     -42.3 ps      -9,516.5 ps
   path u_release.reload_select[7] -> g_context[9].u_start_gate.u_icg_clone1/ENA
     platform table +16.5 ps, correlated -21.4 ps (each of 30 cells about 6% slower)

This is why runs 024 to 029 saw the slice's setup fall by tens of
picoseconds from the tree stage to global route and again to sign-off:
each repair before routing aimed at slack that was not there. Both levels'
flows now give ``LAYER_PARASITICS_FILE`` as well (``mk/slice.mk``,
``mk/top.mk``, commit 57faf98), and the tree and global route stages'
stamps carry the setting.

Setup repair without end
========================

With the correlated figures, the slice's tree stage started its setup
repair at -152.1 ps on 3,699 endpoints (run 029's trial with the
platform's table: -110.8 ps on 1,388). It reached -9.7 ps by move 540 and
from move 895 on returned to that same state every 300 moves or so (895,
1,200, 1,500), trying the same moves on one endpoint after another; at
that rate its 3,699 endpoints would have taken many hours. The run was
stopped. The tree stage and the global route stage of both levels now
repair setup with ``-max_iterations 1000`` and then hold in a call of its
own (``flow/common/repair.tcl``, sourced by both tree stages and both
global route stages; commit a58491d). In this run the bound ended the
repair's first phase at move 1,000; its later phases ran on to move 1,900
and ended at -6.3 ps, better than the state to which the first phase kept
returning.

Resistance-aware global route
=============================

The global route stage read the slice's tree-stage database of this run 75
ps worse than the tree stage's own estimate: its repair started at
-82.9 ps on 1,373 endpoints. A session of ``sta`` on that database (mode
func, correlated RC) routed it three ways:

.. table:: Table 1. Global route of the slice's tree-stage database, run 030 (SS, mode func)

   =============================================== ============= ===========
   Parasitics                                      Worst setup   TNS
   =============================================== ============= ===========
   placement estimate                              -7.3 ps       -20.8 ps
   global route, the flow's settings               -26.5 ps      -249.4 ps
   the same, ``-critical_nets_percentage 10``      -26.5 ps      -249.4 ps
   the same, ``-resistance_aware``                 -6.1 ps       -8.1 ps
   =============================================== ============= ===========

The option weighs each layer's resistance for the nets that timing marks
critical. On the 408 nets of the 100 worst paths of the route without it,
the global route guides measure (um, by layer):

.. code-block:: text

                                 M2      M3      M4    M5    M6    M7
   the flow's settings          2,055   2,239   812   919   154    20
   resistance-aware             1,745   1,964   804   883   572   447
   all signal nets, flow's    261,911 280,744 113,455 104,574 49,617 36,713
   all signal nets, aware     268,615 289,576 117,113  98,526 37,479 31,034

About 600 um of those nets move from M2 and M3 to M6 and M7, whose
resistance per micron is about 40% of theirs, while the other nets give up
upper-layer length. Both levels' global route stages now route so
(``ENABLE_RESISTANCE_AWARE``, commit ef7a964), and the route stamps carry
the setting. The slice's stage then started its repair at -43.5 ps on 775
endpoints.

Slice layout
============

The slice's figures at each stage, in the flow's own terms (setup at SS,
hold at FF; the tree and global route stages repair to a setup margin of
10 ps, so their worst slack below 10 ps is what the repair left):

.. table:: Table 2. Slice stages, run 030 against run 026

   ================================ ========================== ==========================
   Stage                            Run 026 (RTL 8b367a8)      Run 030 (RTL 43922d3)
   ================================ ========================== ==========================
   tree stage, setup after repair   n/a (platform table)       -6.3 ps (from -152.1 ps)
   tree stage, after hold repair    n/a                        -7.3 ps, hold +10.0 ps, 3,346 buffers
   global route, repair start       n/a                        -43.5 ps on 775 endpoints
   global route, repair end         -70.8 ps                   -1.6 ps (TNS -5.1 ps), 195 hold buffers
   global route, sta in mode func   n/a                        -5.9 ps (TNS -47.2 ps)
   detailed route                   0 violations, 8 passes     0 violations, 11 passes, 51 min
   routed, extracted (ECO stage)    n/a                        -40.0 ps (TNS -12,633 ps, 1,111 endpoints)
   after the ECO's flavour swaps    n/a                        -32.4 ps (TNS -2,511 ps, 205 endpoints), 1,188 cells faster
   hold stage                       n/a                        1 endpoint, 1 buffer
   ================================ ========================== ==========================

From global route to the extracted routing the slice loses about 34 ps
(-5.9 to -40.0 ps in the same mode). On the worst extracted path
(``append_plane_bit[3]`` to the enable of context 18's lowest-sequence
clock gate) global route reads +2.2 ps and the extraction -40.0 ps: the
data path is 27.9 ps slower, the launching clock 5.1 ps later and the
capturing gate's clock 8.4 ps earlier. Run 019 fitted the wire RC so that
global route read within 1.1 ps of sign-off on the routed slice of run 010;
on this layout it does not, which the next run has to correlate again
before its repair aims at the right slack.

The clock arrivals of the extracted slice (SS, ps) show where the rest of
the loss comes from:

.. code-block:: text

   clock pins                   count   min    p10    mean   p90    max
   clock gates (ICG CLK)        1,429   208.5  213.8  221.4  228.9  236.9
   gated registers             10,040   235.6  243.6  253.1  263.8  274.8
   free registers               1,892   229.8  237.1  261.2  298.1  314.1

The gated and free registers' means agree within 8 ps, as the tree stage
balances them, but the free registers spread over 84 ps and a tenth of
them come 37 ps or more after the gated mean, while the clock gates' pins
come about 32 ps before their registers. Every worst path starts at a
free register (``append_plane_bit``, ``decide_select``, ``reload_select``)
and ends at a clock gate's enable, so it gets both.

The hold stage added one buffer (``decide_select[7]``'s scan input). Its
incremental detailed route stopped on DRT-1231, a pin without an access
point (``u_queues.g_bank[1].g_slot[5].seq_register[12]``'s D, on a net
that no new cell touches, 40 um from the buffer). A second route in the
same session began from a broken state (6,781 markers in its first pass)
and was stopped; the stage now lists the pin's net and stops, and a fresh
session routes that net again with the buffer's nets (commit 27b16b4,
``flow/common/9_hold.tcl``, ``mk/slice.mk``, ``mk/top.mk``). Its second
session routed clean in six passes (61, 23, 23, 2, 2 and 0 markers).

Slice sign-off
==============

``signoff run signoff/rsq_slice.toml`` on the final views (4 threads):

.. code-block:: text

   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.032309 ns (at least 0), append_plane_bit[3]$_SDFF_PN0_/QN to
              u_release.g_context[18].u_lowest_gate.u_icg_clone1/ENA; 201 of 26349 endpoints miss,
              by 2.475 ns in all [open: listed]
   worst slack by mode and corner (ns): func SS -0.0323, TT +0.2737, FF +0.3316; shift +4.72 or more
   worst hold (ns): func and shift FF +0.0031, TT +0.0169, SS +0.0317
   SIGNOFF OPEN rsq_slice (not signed off): 27 passed; open: slack

Every other check passes, among them clocks (clock slew 35.6 ps at TT,
port register skew 54.6 ps against 62.5 ps), IR drop (0.59% on VSS),
routing, deck DRC, lvs, equivalence and the function checks (coverage
100% of lines and 98.6% of branches, mutants 96.7% and 95%, 96.7% and 90%
by the top bench alone). The slice routed at 62.2% utilisation, with 55,726
synthesised cells.

The worst setup path of the slice's sign-off (func, SS; times in ns), cut to
its clock pins, its first and last cells and its slack, and the worst hold
path's summary (func, FF):

.. code-block:: text

   Startpoint: append_plane_bit[3]$_SDFF_PN0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_release.g_context[18].u_lowest_gate.u_icg_clone1
             (rising clock gating-check end-point clocked by clk)
        9   16.8400    0.0240    0.0589    0.2844 ^ clkbuf_leaf_101_clk_root_free_clk/Y (BUFx16f_ASAP7_75t_SL)
                       0.0252    0.0029    0.2873 ^ append_plane_bit[3]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
        3    2.7230    0.0430    0.0760    0.3632 v append_plane_bit[3]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
       20   34.0683    0.0247    0.0667    0.7147 v place11336/Y (BUFx12f_ASAP7_75t_SL)
        1    6.7486    0.0420    0.0412    1.2510 ^ _88369_/Y (XNOR2x2_ASAP7_75t_SL)
                       0.0488    0.0043    1.4004 v u_release.g_context[18].u_lowest_gate.u_icg_clone1/ENA (IC
                                           1.4004   data arrival time
       10   17.3857    0.0215    0.0311    1.4340 ^ clkbuf_leaf_106_clk_root_gates_clk/Y (BUFx16f_ASAP7_75t_SL
                       0.0228    0.0025    1.4365 ^ u_release.g_context[18].u_lowest_gate.u_icg_clone1/CLK (IC
                                -0.0300    1.4065   clock uncertainty
                                -0.0385    1.3681   library setup time
                                          -1.4004   data arrival time
                                          -0.0323   slack (VIOLATED)

   Startpoint: u_release.g_context[22].g_queue[1].head_register[0]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_plane[3].u_receive.beat_data[8]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
                                           0.0031   slack (MET)

Top layout
==========

The top was rebuilt from synthesis on the slice's tree-stage views of this
run, with its clock gate groups of 20 flops (168 clones), the common chain
ends and the join of lost clock pins (every clock pin was on the tree). Its
global route stage ended at +33.2 ps of setup with 492 hold buffers, and its
detailed route was clean in 37.5 minutes. On the slice's final views the
ECO stage read +30.4 ps of setup and -36.7 ps of hold at FF, and the hold
stage buffered 248 endpoints (304 buffers); its first session stopped on
DRT-1231 (``store_cell[103]``'s scan input, untouched) in the second pass,
and the second session, which routed that net again, was clean in six
passes (987, 65, 48, 2, 2 and 0 markers).

Two faults of this top's clock tree were read from its figures; neither was
mended in this run:

- The global route stage's setup repair cloned the gated spine root's
  buffer: ``clone_1_clk_spine_gates`` drives 117 clock gates' clock pins
  on one net (``clonenet_1_clk_spine_gates_clk``) outside the tree, whose
  clock slew reaches 0.47 ns at SS against the 0.32 ns limit.
- The tree stage's balance of the gated and free spine roots put 22 delay
  buffers in front of the gated root (run 027: 2); it estimated each at
  about 6 ps, and the routed tree gives each about 15 ps at FF. The
  sprayer's gated registers then come about 250 ps after the registers that
  feed them at FF (``u_sprayer.park_cell[264]`` at 564.4 ps), which made
  the 248 hold endpoints.

Top sign-off
============

``signoff run signoff/rsq_top.toml`` on the top's final views and the
slice's (8 threads). When this record was written, 22 checks had passed
(lock, size, placement, crossings, structure, design, grid, equivalence,
parasitics, corners, bench, macros, power, lvs, exceptions, constrained,
sdc, coverage, IR drop 1.40% on VSS, gatesim, rtl, routing) and deck DRC
and mutants had not ended. Three fail, all on the gated spine tree above:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 117 pins over; worst u_merge.g_entry[6].u_gate.u_icg/CLK 0.4732 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.006728 ns (at least 0), u_merge.g_entry[1].data_q[34]$_DFF_P_/QN to
              u_merge.skid_data[34]$_DFF_P_/D; 27 of 18801 endpoints miss, by 0.0799 ns in all
   OPEN  clocks       7 of 10 items passed
         fail port_skew/func/SS/clk: 0.20253 ns (at most 0.0625), u_merge.g_entry[3].data_q[36]$_DFF_P_/CLK
              at 0.3185, mean 0.521; 1 of 1861 port registers over
   worst setup (ns): func SS +0.0185, TT +0.1432, FF +0.1897

The clock slew at the registers, which failed in run 027 at 60.8 ps, now
passes with the gate groups of 20 flops.

Own checks
==========

.. code-block:: text

   make scan-flush          SCAN FLUSH PASS rsq_slice (4 x 2,983), rsq_top (16 x 2,984, 4 x 1,955 or 1,956)
   make latency-final       LATENCY PASS (port to bank write 4..6 in all four slices)
   make check-clock-tree    FAIL: insertion 901.7 ps at SS (limit 595), skew 613.1 ps SS, 372.7 ps FF (limit 100)
                            top registers 288.5 to 901.7 ps; partition copies 453.1 to 538.0 ps, 75.8 ps each
   make check-flat-timing   FAIL in func: setup -31.3 ps at SS inside each copy (-30.3 to -31.3 ps),
                            u_slice1 scan input group -1.9 ps against its budget, hold -21.9 ps SS, -6.8 ps FF
                            at the top; the shift sessions had not ended when this record was written

The two own checks first ran beside the top's sign-off and could not run
(they read the top's netlist from its sign-off folder, which the run
empties first); they were run again once the netlist was written.

Decision
========

The slice keeps the flow of this run: the correlated wire RC in every
stage, the bounded setup repair and the resistance-aware global route took
its sign-off from -111.5 ps to -32.3 ps. The next slice run correlates the
global route estimate with the extraction again and tightens the free
registers' clock. The top's next run keeps the tree and global route
stages' repair off the clock nets and bounds the gated root's balance to
what it measures after each buffer; until then run 027's top, on the RTL
before the record, is the last whose clock tree met Table 9. The pictures
``runs/rsq_slice_placed.png``, ``runs/rsq_slice_routed.png``,
``runs/rsq_slice_congestion.png``, ``runs/rsq_top_routed.png`` and
``runs/rsq_top_congestion.png`` are now this run's.

``runs/signoff.csv`` holds the figures of this run's slice sign-off; its
``rsq_top`` rows are still those of run 027, since the top's sign-off of
this run had not ended when this record was written.
