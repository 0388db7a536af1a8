========================================
Run 014: ECO round on both routed levels
========================================

``make slice-eco`` and ``make top-eco`` (``flow/common/9_eco.tcl`` with
``flow/rsq_slice/eco.tcl`` and ``flow/rsq_top/eco.tcl``) on the routed
databases of runs 010 and 011 (``5_route.odb``). The round aims at the
misses of run 013 that a routed layout can answer: clock slew behind the
cloned gates on both levels, setup and hold on the slice, electrical slew
and the transmit store's drop at the top. Figures are the flow's, at the
slow and fast corners together, with parasitics extracted in the session
by the final report's rules; the top is timed on the slice's clock-tree
views, like the rest of the top's flow. Neither round reached a routed
database: the detailed route did not converge (below), so the final
layouts, views and sign-off runs stay those of runs 010 to 013.

Correlation
===========

With parasitics extracted in the session, the slice read setup -25.1 ps
and TNS -4,125 ps, the same as sign-off (run 013), and hold -7.6 ps against
sign-off's -5.3 ps (SS) and -3.5 ps (FF). Estimates from global routing,
tried in a session of their own, read setup -1.0 ps and hold +9.6 ps, so
the flow's route stage had judged the slice about 24 ps too well, which is
how run 010 closed at +0.05 ps and sign-off found -25.1 ps. The round
therefore repairs on the extraction, and estimates only the nets that it
changes.

Clock gate groups
=================

.. table:: Table 1. Gate groups

   ========== ======== ============= ========= ========= ========= ======================
   Level      Gates    Families      Groups    New gates Widest    Widest after (um,
              before   regrouped     after               before    half perimeter)
   ========== ======== ============= ========= ========= ========= ======================
   rsq_slice  835      255 of 758    698       402       95.6 um   31.3
   rsq_top    120      92 of 116     226       130       93.5 um   33.0
   ========== ======== ============= ========= ========= ========= ======================

A compact group behind a strong gate is clocked much earlier than the long
one it came from: the slice's setup fell from -25.1 to -63.1 ps and its TNS
from -4,125 to -18,073 ps at once, on paths into the regrouped registers
(clocked at 240 ps against 306 ps at their launch). Each regrouped gate
then got delay buffers (``BUFx2_ASAP7_75t_R``, 20 to 23 ps each) in front
of its clock pin until its registers' mean arrival was back within 8 ps of
what it was: 940 buffers on the slice in two rounds (setup -42.9 ps, TNS
-5,700 ps, hold -22.0 ps after them), 304 on the top. A first try that
estimated every changed clock net at the platform's 51 ohm/um, and one that
regrouped every family, were stopped.

Repair
======

.. table:: Table 2. Repair on the extraction (margins 10 ps)

   ========== ============================= ========================= ===========================
   Level      Slew and capacitance          Setup                     Hold
   ========== ============================= ========================= ===========================
   rsq_slice  71 buffers on 41 nets,        1,119 endpoints to        1,926 buffers, -0.8 ps
              15 cells resized              +10.5 ps (49 buffers,     left on one scan link
                                            223 cells resized)        (``hold_row[48]/SI``)
   rsq_top    90 buffers on 114 nets,       -67.7 ps left on the two  238 buffers, -0.1 ps
              82 cells resized              ``scan_out`` ports whose
                                            chains end in a slice
   ========== ============================= ========================= ===========================

Hold repair stalls on its last endpoint and goes on adding buffers
elsewhere: without a limit the slice took 2,000 buffers with its total
negative slack unchanged, so the round gives it 800 iterations.

Supply straps at the top
========================

The top's hook adds four M9 straps in each gap between M9 straps and two M8
straps in each gap between M8 straps (68 and 82 straps, 10,486 vias, every
M9 strap a supply pin). M8's spacing table asks 1 um between wires wider
than 1 um, which leaves room for two 1.6 um straps in an 8.4 um gap and no
more. The flow's drop analysis (``analyze_power_grid`` with the kit's
default activity, M8 and M9 at M7's sheet resistance, fed at the M9 pins)
read 4.36% before and 1.73% after on VDD; sign-off read 5.43% before with
its own activity and macro power, so about 2.1% is to be expected after,
still over the 2% limit. Two or six M9 straps in a gap in place of four
read 1.66% and 1.70%.

Detailed route
==============

The round ends with an incremental global route of the changed nets and a
detailed route of what lost its wires. On both levels it did not converge:

- slice (first try, without the delay buffers): 1,738 nets without wires;
  the detailed router held 25 GB and reported 893,736 violations at 30% of
  its first iteration, when a sign-off run and two drop analyses beside it
  took the machine's memory and the router was killed;
- top: 1,211 nets without wires; the first iteration ended after 25
  minutes at 27 GB with 2,044,754 violations and "pin not visited" errors
  on new nets and on nets that the round had not touched (``_00001_`` and
  others). The original route's first iteration had 13,586. The run was
  stopped.

A control run on the slice's routed database with no edit (incremental
global route opened and closed, then the detailed route) found 17
violations at 30% of the first iteration, as a clean layout should, so the
router itself takes a routed database. The violations most likely come
from the size of the edit, which was not proved: about 3,500 new cells on
the slice (402 gates, 940 delay buffers, 1,926 hold buffers, repair
buffers) and about 800 on the top, placed where fillers stood under the
wires of nets that the round did not touch, whose pins then meet those
wires. Rounds of 40 buffers routed clean this way ('signoff help
closing'); these had thousands.

The gate groups therefore belong in the clock tree stage
(``split_clock_gates`` with the bisection of ``eco_bisect`` in place of row
bands), before routing, and a round on the routed database should be kept
to tens of cells. No round may run beside another detailed route or a flat
timing session: each needs about 27 GB of the machine's 48.

Decided
=======

- Repair on a routed level is judged on extracted parasitics; estimates
  from global routing read the slice 24 ps too well.
- Regrouping a gate needs delay in front of it; without it, compact groups
  move setup and hold by up to 100 ps.
- Denser M8 and M9 straps cut the top's drop by about 2.5 times but not to
  2%; a pitch per rail of 8 um on M9 gains no more than 13 um.
- The round's detailed route does not converge with thousands of new
  cells, so ``make layout`` does not take it. The gate groups move to the
  clock tree stage (run 015); the round is for small repairs.
