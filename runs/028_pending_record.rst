===============================================================
Run 028: the release loop's write-back through a pending record
===============================================================

Runs 023, 025 and 026 tried to close the slice's setup on the layout: the
ECO stage's sizing and flavour swaps, the global route capacity and the
clock layers. None did. Every failing path of run 026's sign-off (-111.5 ps
at SS, 4,066 endpoints) starts at a register that the release loop reads in
its decision cycle and ends at the write-back of the context and queue
state in the 32 contexts (Haguenau-RSQ Specification, section 10). This run
changes the RTL so that the decision cycle ends at a pending record of the
decided context, which is written into the context in the next cycle, and
judges the change at placement.

Change
======

The decision of cycle d+1 forms, for the decided context only, the value
of each field that it writes, merged as before with an append, a timer scan,
a context reset or a slice reset of the same cycle, and holds it in the
pending record. In d+2, a pick cycle that never holds a decision, the record
is written into the context unless a writer of d+2 writes the same field,
and every reader of the context in d+2 takes the record's fields: the
eligibility of the pick and of the slot requests, an append, the timer
terms and the scan, a read of LOSS, the head reads and the reload of the
head sequence number (Specification, section 3.5). The decided context's
eligibility in d+2 comes from a copy of the pick terms on the record, so
the pick's path gains one select behind the terms and none before them.
The append's writes into the 32 contexts no longer take the decision's
results; the merges of an append with the decision of its cycle go into the
record alone.

The files that changed are ``rtl/rsq_slice_release.sv`` and the new
``rtl/rsq_slice_term.sv`` (the pick terms of one context, used 33 times).
In a generic synthesis of the release unit alone, the unit has 5,791
flip-flops against 5,668 and 38,074 cells against 35,125.

The change was reviewed from the Specification alone before its results
were read: the findings are in the Haguenau-RSQ Design Review, Table 8, and
the text that they changed is in sections 3.5 and 3.10 of the
Specification.

Same behaviour at the ports
===========================

``make lockstep`` compares the pipelined RTL with the RTL of commit
492d8f1, cycle for cycle at every output of ``rsq_slice`` (``rx_credit``,
``out_valid``, ``out_first``, ``out_data``, ``slot_request``, ``cfg_rvalid``,
``cfg_rdata``, ``scan_out``), running both side by side in every run of
the top testbench (four slices each), every directed case and every run of
the slice testbench, once from random and once from zero initial state.
``make lockstep-bad`` inverts one event output of the release unit and sees
the comparison fail, as it must (6,037 mismatches, ``LOCKSTEP FAIL``). It
is a two-state simulation (Verilator) of the RTL, with scan tied off in
both benches, so it says nothing of unknown values, which ``make
fourstate`` covers after reset, nor of shift.

.. code-block:: text

   per wrapper (summed over runs, random and zero initial state)
     slice:rsq_slice_tb.dut           6 runs,     14162 cycles compared, 0 mismatches
     top:rsq_tb.dut.u_slice0..3      76 runs, 4 x 531444 cycles compared, 0 mismatches
   total: 82 runs, 2139938 cycles compared, 0 mismatches
   LOCKSTEP PASS

``make cases`` gives 25 of 26, and ``duplicate_strands_slot`` fails as it
did before the change, with logs identical to those of commit 492d8f1 but
for their run times. The top and slice benches pass in sign-off's bench
check (15 of 15 items each, 500 cells per kcycle in and out), ``make
fourstate`` and ``make latency`` pass, and the function checks of both
levels were run on the change.

Function checks
===============

``make function`` on the change (4 threads a level): design, bench,
coverage and mutants pass on both levels. The mutant samples are new, since
the RTL changed:

.. code-block:: text

   rsq_top    mutants all 90% (27 of 30), control 80% (16 of 20)
   rsq_slice  mutants all 86.7% (26 of 30), control 95% (19 of 20), with the slice's directed bench
              all: 83.3% by the design's own bench alone, which is what binds at a release
              survivor 5:  rtl/rsq_clock_gate.sv:12, one clock gate's clock inverted
              survivor 14: rtl/rsq_slice_release.sv:412, bit 3 of S inverted in the decision's read (the record's S)
              survivor 16: rtl/rsq_slice_release.sv:851, an append's wait restart in the record stuck at 1
              survivor 17: rtl/rsq_slice_release.sv:408, the decision's read of the window flag stuck at 0

The top bench alone caught 93.3% of the slice's mutants on the RTL before
the record; on this sample it caught 83.3%, under the 85% that binds at a
release. Three survivors are in the record's merges: each changes for one
cycle what the timer terms or the pick see of a context decided in the
cycle before, which no check of the benches observed. Two checks were added
to the top bench from the Specification (Table 14 and 14a):

- ``jump_append`` goes on after its far jump with TIMEOUT at 100 ticks: 28
  cells behind a second far jump are dropped one per check decision, cell
  2060 is appended in the decision cycle of the 13th check of plane 0, and
  cell 2056 must leave TIMEOUT + 4 to TIMEOUT + 40 cycles after the jump's
  head, since neither a check nor that append restarts the loss wait.
  Survivors 16 and 17 restart it and move the skip 56 cycles or more later
  (172 against 104 to 140 cycles on copies of the RTL with each mutant);
- ``fire_before_drain`` goes on with context 24 (the context of survivor
  14): old cells 9 and 10 drained with all four planes seen, after which
  the fire is due and must be picked at the next pick, so beat 0 of cell
  100 leaves exactly 4 cycles after beat 0 of cell 10 (8 with the mutant).

They add 664 cycles to the twelve runs (202,029). With them:

.. code-block:: text

   rsq_slice  mutants all 96.667% (29 of 30), control 95%; by the top bench alone 93.3% and 90.0%
              survivor 5 only (the inverted clock of one clock gate)
   rsq_top    mutants all 93.333% (28 of 30), control 80% (16 of 20)
   top bench  15 of 15 items, the runs took 47 s in all at a load of about 8
   make cases 25 of 26, duplicate_strands_slot fails as before

Placement
=========

The slice was synthesised and placed by the flow's own stages at 4 threads
in a separate build folder. The flow's figures after each stage:

.. table:: Table 1. Slice placement, RTL before and after the pending record

   ========================= ================= =================
   Figure                    8b367a8 (run 024) pending record
   ========================= ================= =================
   synthesised cells         52,364            55,800
   flip-flops                11,778            11,901
   utilisation, synthesised  56.70%            58.27%
   utilisation, global place 57.93%            59.47%
   utilisation, placed       58.27%            59.80%
   setup WNS at SS, placed   -148.4 ps         +8.0 ps
   hold WNS at FF, placed    n/a               -4.8 ps
   ========================= ================= =================

The placement's worst paths now end at the record itself and at the slot
links of the queues, from ``decide_select``:

.. code-block:: text

    slack  depth  startpoint                                  endpoint
      8.0     29  u_release.decide_select[4]$_SDFF_PN0_/QN    u_release.pending_window$_SDFF_PN0_/D
      8.4     23  u_release.decide_select[1]$_SDFF_PN0_/QN    u_release.pending_queue_epoch[0][0]$_DFF_P_/D
      8.7     28  u_release.decide_select[31]$_SDFF_PN0_/QN   u_release.pending_ahead[0]$_SDFF_PN0_/D
     11.2     29  u_release.decide_select[8]$_SDFF_PN0_/QN    u_queues.g_bank[3].g_slot[10].u_next_gate.u_icg/ENA
     12.5     31  g_plane[3].u_receive.append_context[0]$_DFF_P_/QN
                                                              u_release.g_context[19].start_register[5]$_DFF_P_/D

The utilisation rises by 1.54 points at global placement, to 59.47%, above
the band of 50 to 58% that the floorplan check holds and further from the
54% target. The floorplan check now reports a miss that ``signoff/pending``
lists as a listed miss, as the sign-off tool reports an open item, and
fails on any other: ``make slice-check-bad`` shows it failing on a band that
the placement misses with no item listed.

.. code-block:: text

   MISS utilization            59.5% (band 50 to 58%), listed in signoff/pending as utilisation
   SLICE FLOORPLAN PASS with 1 listed miss

Tree stage and global route
===========================

The trial went on through the flow's tree stage and global route stage at
8 threads, from the same placement. The tree stage's repair ended at
-1.2 ps (TNS -4.7 ps, 26 endpoints) and its hold repair added 3,809
buffers; global route had no overflow, and its repair ended at -21.9 ps
(370 endpoints) in the flow's own figures, against -70.8 ps for the RTL
before the record in run 026. A fresh session of ``sta`` on the global
route database (layer RC of the flow, slow corner) reads -39.6 ps on 626
endpoints (TNS -8.0 ns), with these start and end points:

.. code-block:: text

   start points                      end points (count, worst slack)
   frame[]                  259      u_queues...u_next_gate/ENA          111  -39.6 ps
   u_release.decide_select  180      u_release.request_pending/D           9  -36.3 ps
   append_plane_bit          88      u_release...u_start_gate/ENA         61  -34.5 ps
   u_release.scan_index      77      u_release.pending_queue_head/D       11  -33.3 ps
   others                    22      u_release...u_ahead_gate/ENA         98  -33.1 ps
                                     u_release...start_register/D        110  -23.1 ps

The record took the decision's write-back off the loop; what remains
starts at the frame counter, from which each receive unit forms the
append's valid in the append cycle itself, at the scanner's index, which
is decoded in its cycle, and at the decision through the link of an
appended cell into a queue that the same decision empties. Each can be
moved a cycle earlier or off the path without a change at the ports, and
the RTL of the next run does so. The trial was not routed further.

Decision
========

The pending record takes the release loop from -148.4 ps to +8.0 ps at
placement, and the RTL with it becomes the frozen RTL. Its cost is 1.54
points of utilisation. Two ways to take some of it back were seen and not
built: the decided context's LOSS[c] written in the decision cycle as
before (its enable was not among run 025's failing endpoints), and the
record's eligibility formed from the 15 selected fields of each context
rather than from 25 more bits read in the decision cycle, which would put
a select in front of every context's pick terms. Neither is needed for
timing, and the second costs the pick's path a gate.

The slice has not been routed with the change: the trial stopped at global
route, 40 ps short in a session of ``sta``, and the next layout run starts
from synthesis on the RTL that takes the append's valid, the scanner's
select and the link's chain bit off the remaining paths.
