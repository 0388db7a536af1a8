=======================================================
Run 024: layouts of the frozen RTL, both levels routed
=======================================================

This run builds both levels again from the RTL frozen at commit 8b367a8
(the resynchronisation rules of the Specification, section 3.7), with the
flow of commit 8ce4ea4 and the hold stage of commit 81b630c, at 8 threads.
The slice was taken to its clock-tree views, the top was built on them to
global route while the slice routed globally, and the two detailed routes
ran one after the other. The run also measured the slice's mutants by the
top bench alone on this RTL, and added three own measurements for the
hand-off: latency on the final netlists, flat timing by partition copy,
and parasitics by corner in the views.

The slice's detailed route did not converge (8,264 markers after its
eighth pass, about 350 fewer a pass) and was stopped, so neither level has
the ECO, hold and final stages, views or sign-off of this run, and the
sign-off figures of the README remain those of run 023.

Flow changes
============

Two faults of the flow came from the clock tree. Each is given below with
the tool's lines and its fix.

Top, one register 75 um from its leaf buffer. Run 023's clocks check read
91.1 ps of clock slew at TT on ``u_crossbar.slice_valid[12]``: the tree
builder had clustered it with 12 merge registers 115 to 126 um up the
spine. After the tree, a register more than 40 um from its leaf buffer now
moves to the nearest leaf of the same branch (``flow/rsq_top/cts_post.tcl``).
This run's tree put the same register 71.6 um from its leaf and four more
45 to 63 um from theirs; all five moved, to leaves 3.4 to 24.7 um away.

Slice, two clock gates without a clock. The tree builder reported
``CTS-0010 Clock net "clk_root_gates_clk" has 1474 sinks``, and then
``CTS-0099 Sinks 1598`` with ``CTS-0207 Dummy loads inserted 126``: two
sinks fewer than the 1,600 that it built for. The clones
``u_queues.g_bank[3].g_slot[0].u_own_gate.u_icg_clone1`` and its twin of
slot 14 have no net on CLK, so 14 registers had no clock, and
``make clock-segments`` stops on them (no clock arrival). The hold stage
now joins every clock pin of a register or clock gate that has no net to
the nearest leaf of the tree that drives most sinks of its kind, and routes
the joined nets again (``flow/common/eco_hold.tcl``,
``flow/common/9_hold.tcl``); the nearest leaves stand 1.0 and 1.2 um from
the two clones. The join belongs right after the tree. It moves there with
the next layout, since a change of the tree stage builds both levels again
from it.

The top's tree lost no sink: ``clk_spine_free_clk`` has 4,780 sinks and 308
dummy loads, 5,088 in all, and ``clk_spine_gates_clk`` 174 and 8, 182 in
all.

Stages
======

Table 1 gives each level's figures at each stage, from the flow's logs.
Setup is at the slow corner and hold at the fast corner, with placement or
global route parasitics; the repair tables count a margin of 10 ps.

.. table:: Table 1. Stage figures

   ==================== ============================== ==============================
   Stage                rsq_slice                      rsq_top
   ==================== ============================== ==============================
   Global placement     57.93% utilisation, 6 min      2 min (synthesis to placement
                                                       in 7 min)
   Placement            setup -36.3 ps, hold -4.9 ps   setup +9.3 ps, hold -11.8 ps
                        (FF), 58.27%                   (FF), 74.91% of the free core
   Clock tree           setup -23.04 ps, hold          setup +15.56 ps, hold +9.90
                        +9.84 ps; 1 h 02 min (repair   ps; 2 min; spine balanced to
                        3,255 endpoints); mean         the partitions (466.3 and
                        register insertion of the      404.2 ps, then 11.0 ps apart)
                        views 227.2 ps (budget 230)
   Global route         setup -20.69 ps, hold          setup +23.5 ps, hold +10.0 ps
                        +10.02 ps (165 hold buffers);  (4,318 hold buffers); no
                        no overflow; 740,960 um;       overflow; 21 min
                        1 h 45 min
   Detailed route       stopped: 66,742 markers after  0 violations at the 25th
                        the first pass, 9,234 after    iteration (22,148 after the
                        the sixth, 8,264 after the     first); 44 min, 24.5 GB
                        eighth (7 min a pass),
                        25.2 GB; 1 h 32 min
   ==================== ============================== ==============================

The top's detailed route took 44 minutes against 2 h 12 min in run 023,
with the same count of violations after the first iteration (22,148 against
22,950); the Rect Only markers on M5 of the trunk's rule (192 in run 023)
are gone with the spacing-only rule, and the last markers cleared by the
25th iteration against the 40th and later.

The slice's detailed route converges more slowly than run 023's. Its first
pass left 66,742 markers, most of them end-of-line keep-out, spacing and
shorts on M2 and M3, where global route reads 36% and 48% of the tracks
used; the frozen RTL places at 58.27% utilisation against 57.5% final for
the earlier RTL. The router's report after its fifth pass places 7,600 of
its 9,234 markers in one window of 22 by 32 um (x 88 to 110 um, y 70 to
102 um), between the banks and the pin band. Its cells fill 57% of it, no
more than the slice's mean, but they are the release unit's comparison
logic, flattened: of its 3,361 cells, 235 XNOR2, 232 NAND2, 228 AND3 and
126 OR4, with 147 release registers. Many short nets with many pins in one
window give global route no overflow and the detailed router more
crossings on M2 and M3 than it clears in a pass. The route was stopped
after its eighth pass, since at about 350 markers a pass it would not have
ended within the run.

To find the stage that makes the window, the router's first two passes
were run on the slice's databases of the earlier stages, each with the
flow's global route settings, in sessions of their own (8 threads).
Table 2 gives the markers.

.. table:: Table 2. Router markers by the stage routed, slice

   ============================== ============ ============ ==============
   Database routed                After pass 1 After pass 2 In the window
                                                            after pass 2
   ============================== ============ ============ ==============
   global placement, legalised    33,273       13,400       1,089
   placed, with its repair        25,802       4,660        892
   clock tree, clock nets on M5   31,033       6,938        959
   and M6 (as the flow)
   clock tree, clock nets on M2   31,444       stopped
   to M6
   global route (this run's       66,742       27,552       not reported;
   route)                                                   7,600 of
                                                            9,234 after
                                                            pass 5
   ============================== ============ ============ ==============

The placed design leaves 4,660 markers after two passes, a fifth of them
in the window (3% of the core), so the window is already the densest
before the tree, and a later stage multiplies it. The tree stage adds
4,083 hold buffers (6 of them in the window) and the gate tree of the
clock gate clones, whose nets the flow routes on M5 and M6
(``MIN_CLK_ROUTING_LAYER``), so that every gated register and clone in the
window takes a via stack down through M2 and M3. Clock nets let down to M2
gave the same first pass (31,444 against 31,033), so the clock layers are
not the cause, and the tree-stage database routes as the placed one does
(6,938 markers after two passes, 959 in the window). The flow's own route
of the global route database, after the repair at that stage (950 cells
resized, 111 buffers, 16 clones, 165 hold buffers), has four times as many
after two passes (27,552). The experiments route with a global route of
their own, not the flow's stage, so whether the repair's cells or the
stage's guides make the difference is not yet isolated; it is the next
run's first question, together with the window's density at placement.

A shorter repair was tried beside the route: the tree stage with its
timing repair over the worst 10% of the violating endpoints
(``TNS_END_PERCENT = 10``, 4 threads). It took about an hour, as the
flow's stage at 8 threads, and ended at the same worst slack (-21.08 ps in
its last phase), so the share of endpoints does not set the stage's time.

Slice mutants by the top bench alone
====================================

A release counts the design's own bench, so the slice's mutants were
measured with the top bench alone on this RTL: a sign-off run of the
slice's configuration less its directed bench, ``--only mutants``, 4
threads, 580 s. It caught 93.3% of all mutants and 90% of the control
mutants, against bars of 85% and 70% (run 023 measured 90% and 85% on the
RTL before its restructuring).

Latency on the final netlists
=============================

``make latency-final`` runs the latency bench on the views' netlists: the
top's netlist with the slice's in four places, the kit's cells read from
its Liberty (all three flavours, typical corner) and the project's clock
gate and SRAM models, zero delay. The bank writes are probed at the SRAM
pins and the pick through the release unit's decision register, which the
pick sets one cycle later; the rest of the bench is the RTL's. It was
developed on run 023's netlists (RTL of commit eba4963), where it gave the
figures of Table 3, line for line those of ``make latency`` on that RTL.
On those netlists the target reports LATENCY FAIL: the bench now expects
row 0 of each cell as the frozen RTL writes it (header bits 31:30 at 0),
and that earlier RTL kept them. This run's netlists are measured once the
top's views exist. ``make latency-final-bad`` adds one register stage in
front of slice 3's receive pins in a copy of the top's netlist and fails
(port to bank write 7 cycles).

.. table:: Table 3. Latency per slice on run 023's netlists, in cycles

   ====== =========================== ======================
   Slice  Plane port to bank write    Pick to egress port
   ====== =========================== ======================
   0      4 to 6                      5
   1      4 to 6                      5
   2      4 to 6                      5
   3      4 to 6                      5
   ====== =========================== ======================

Flat timing by partition copy
=============================

``make check-flat-timing`` now reports, in each session, the worst slack
of each partition copy (paths ending in, starting in, entering and leaving
it) and the worst slack through each of its port groups against the
slice's budgets, with the copies side by side. It was developed on run
023's layouts; Table 4 gives the worst setup slack by copy at the slow
corner in mode ``func``.

.. table:: Table 4. Flat timing by copy, run 023's layouts, func, SS (ps)

   ========== ====== ======== ========== ========== ========= =========
   Copy       Place  Ending   Entering   Leaving    Worst     Hold, FF
                     in       (inputs)   (outputs)  group     worst
   ========== ====== ======== ========== ========== ========= =========
   u_slice0   R0     5.0      44.5       410.4      scan      3.9
   u_slice1   MY     -11.3    -11.3      389.4      scan      4.7
   u_slice2   R0     5.1      162.9      300.9      scan      3.9
   u_slice3   MY     5.3      175.7      318.9      scan      4.2
   ========== ====== ======== ========== ========== ========= =========

The one miss, -11.3 ps from the top's scan path into
``u_slice1/scan_in[2]`` in mode ``func``, is the path that run 023's
first top pass read at -14.1 ps with two trunk nets open; the top's own
sign-off on the slice's Liberty read it within its +8.8 ps. The other
three sessions (func FF, shift SS and FF) pass. The four sessions took 37
minutes at 2 threads, 6.5 to 7.4 GB each. ``make check-flat-timing-bad``
holds u_slice1's receive paths to 100 ps and fails on that copy and group.

Views
=====

The views now hold parasitics under one name per corner
(``rsq_slice_slow.spef``, ``_typical`` and ``_fast``, and the top's
alike). The kit has one set of extraction rules, so the three files hold
the same extraction, as the sign-off's own parasitics of the three corners
do (equal MD5 sums in run 023).

Sign-off
========

Not run on this run's layouts. The top's final stages need the slice's
final views, and the slice needs a layout whose detailed route converges.

Bench time
==========

The top bench's twelve runs took 53.1 s in the sign-off's count
(``rtl_simulation_s``) against the 40 s of the requirements. A profile of
the resync run puts the bench and its reference model under 3% of the
time; every cycle of the design costs about 235 us, and the cycles doubled
with the 25 directed cases and the far-jump sweep (122,000 to 218,000).
Waits that end once the model has nothing left to come (everything sent
has landed, every expected release has left, every credit is back, and the
ports have been idle for 64 cycles plus a timer period for each silent
expiry) took the cycles 7.5% lower (201,365) and the count to 42.4 s, with
coverage (99.90%, 99.76%), mutants (90%, 90%) and 25 of 26 cases as
before. The change is not yet committed: gatesim has not run with it. The
rest of the cycles are set by the RTL (configuration accesses of about 14
cycles each, 81,000 cycles in all; 48 resets of about 516 cycles), so the
40 s stay missed without fewer checks.
