==============================================================
Run 029: the append's valid, the scanner's select and the link
==============================================================

Run 028's global route database, read in a session of ``sta`` at the slow
corner, misses setup by 39.6 ps on 626 endpoints. Their start points are
the frame counter (259), ``decide_select`` (180), ``append_plane_bit``
(88) and the scanner's index ``scan_index`` (77). This run takes three of
those starts off their paths without a change at the slice's ports, and
judges the result at placement.

Changes
=======

- Each receive unit formed its append's valid in the append cycle from its
  pending flag and the frame counter, whose fanout of about 190 loads then
  started the append's path into the 32 contexts. The valid is now a
  register, set a cycle ahead from the pending flag's next state and the
  frame (``rtl/rsq_slice_receive.sv``), and the slice takes the OR of the
  four valids, since only one plane appends in each frame cycle
  (``rtl/rsq_slice.sv``).
- The timer scan decoded its 5-bit index into the select of one context in
  each cycle; the select is now a registered one-hot ring that starts at
  context 0 and visits the contexts in the same order.
- The chain bit of a link (whether the appended cell is written behind the
  queue's tail) waited for a pop of the same queue in the same decision
  cycle that empties it. It now follows the queue's non-empty flag alone:
  in that case the popped head's next pointer is also written, but the
  head is freed in d+2 and no lookup reads a slot that no queue holds, and
  a slot's next flag is cleared when it is linked again. The case occurs
  91 times over the twelve bench runs and the directed cases.

In a generic synthesis the release unit has 27 more flip-flops (the ring in
place of the counter) and each receive unit one more.

Same behaviour at the ports
===========================

.. code-block:: text

   make lockstep   total: 82 runs, 2139938 cycles compared, 0 mismatches
                   random-init and zero-init 1,069,969 cycles each, LOCKSTEP PASS
   make cases      25 CASE PASS, CASE FAIL duplicate_strands_slot (as before), cases: 1 of 26 failed
   bench           rsq_top 15 of 15 items, rsq_slice 15 of 15 items
   make fourstate  FOURSTATE PASS
   make latency    LATENCY PASS

Placement
=========

The slice was synthesised and placed by the flow's stages at 4 threads in
a separate build folder, as in run 028:

.. table:: Table 1. Slice placement, runs 028 and 029

   ========================= ================= =================
   Figure                    Run 028           Run 029
   ========================= ================= =================
   synthesised cells         55,800            55,726
   utilisation, synthesised  58.27%            58.14%
   utilisation, global place 59.47%            59.00%
   utilisation, placed       59.80%            59.31%
   setup WNS at SS, placed   +8.0 ps           +6.7 ps
   hold WNS at FF, placed    -4.8 ps           -4.8 ps
   ========================= ================= =================

The placement's worst paths now run from ``decide_select`` into the
pending record (its queue heads, check marks and epochs) and from
``append_plane_bit`` into the free slot count:

.. code-block:: text

    slack  depth  startpoint                                  endpoint
      6.7     32  u_release.decide_select[6]$_SDFF_PN0_/QN    u_release.pending_queue_check[3]$_DFF_P_/D
      7.2     31  u_release.decide_select[6]$_SDFF_PN0_/QN    u_release.pending_queue_head[2][0]$_DFF_P_/D
      9.2     30  u_release.decide_select[21]$_SDFF_PN0_/QN   u_release.pending_start[16]$_DFF_P_/D
     10.6     32  append_plane_bit[1]$_SDFF_PN1_/QN           u_queues.free_count[15]$_SDFF_PN0_/D

The global route stage of this RTL was started after the placement and
had not ended when this record was written; it is not part of it.

Next
====

Two more starts remain, each with a change that keeps the ports: the
context reset of the configuration unit is formed from the frame counter in
its cycle (``context_reset = reset_pending && !frame_odd``) and could be
registered a cycle ahead in the same way; and the record's queue heads wait
for a 4:1 select by the decision's pop plane after each bank's lookup,
which each plane's field of the record could take from its own bank.
