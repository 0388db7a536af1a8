=======================================================
Run 007: coverage, and the slice cases in the top bench
=======================================================

The coverage check of the sign-off command was run on both levels of commit
ab72659, with two threads, to decide whether it can join CI, and the slice's
mutants were measured with the top bench alone, which is the bench that
counts at a release. Both levels were already above the bar of 90% of lines
and branches. The top bench then got the slice bench's directed cases from
the top ports, and the few branches that no run reached, so that the slice
passes its mutant bar without its own bench. The RTL is unchanged.

Coverage
========

The check counts the lines and branches of the RTL over all runs of the
bench, with the slice bench added at the slice level. Table 1 gives the
figures before and after.

.. table:: Table 1. Coverage

   ========== ================== ============== ============== ============== ==============
   Level      Bench              Lines before   Lines after    Branches       Branches after
                                                               before
   ========== ================== ============== ============== ============== ==============
   rsq_top    top bench          99.57%         99.78%         97.63%         99.47%
                                 (921 of 925)   (923 of 925)   (370 of 379)   (377 of 379)
   rsq_slice  top and slice      99.55%         99.55%         98.49%         98.99%
              benches            (447 of 449)   (447 of 449)   (196 of 199)   (197 of 199)
   rsq_slice  top bench alone    99.1%          99.6%          96.5%          99.0%
   ========== ================== ============== ============== ============== ==============

The top bench missed a write to a transmit credit count
(``rsq_config.sv:134`` and ``144``), a tick prescaler above zero
(``rsq_slice_config.sv:148``), a LOSS access in an odd frame cycle
(``rsq_slice_config.sv:293``), and a far-ahead unmarked head while its
context resynchronises (``rsq_slice_release.sv:345``). Each now has a
self-checking case. The config run writes TX_CREDIT0 and TX_CREDIT1, holds
plane 1 at zero with cells queued and checks that none starts, and writes
LOSS registers with a one-cycle pause that moves the access to the other
frame parity. The timers run uses prescalers of 1, 2 and 3. The resync run
sends a cell 2,000 ahead of E.

Two branches stay uncovered at both levels. They are reachable, but only
through a race of one cycle:

- ``rsq_slice_release.sv:337``, a decision on a marked head while the
  context resynchronises. A marked head in RESYNC is not eligible, so the
  decision needs a candidate appended in the very pick cycle of a context
  whose head is an ordinary marked cell.
- ``rsq_slice_release.sv:348``, a decision with an empty queue and no
  expired timer. It needs a candidate appended on another plane in the pick
  cycle of a context whose loss timer has expired.

In both, the outcome depends on whether the append comes before, in or after
the pick cycle, which the reference model of the top bench does not follow.
A directed case of the slice bench, which times appends to the cycle, can
reach them. They were not excluded.

Mutants
=======

Without its own bench the slice caught 25 of its 30 mutants (83.3%, bar
85%) and 19 of 20 in control logic. The survivors showed where the top bench
was weak:

- the model took a timer expiry whenever a cell of its context reached
  egress, so an early fire or an early loss passed as a timeout
  (``d_seen`` bit 3 of context 24, ``a_seen`` bit 1 of context 17);
- no run timed a loss, so a bank that never counts TIMEOUT passed on
  WAIT_LIMIT (``bank_over[3]``);
- the stale-cell run lost cell E on plane source mod 4, so that plane of
  each context never held an old cell in front of a mark (``queue_pending``
  of context 16, plane 0), and no old cell arrived during a
  resynchronisation (``a_pending`` of context 8, plane 2).

The new run ``timers`` resynchronises every context index on four marked
cells with the lowest last on each plane in turn, and fails when the
releases take more than 1,000 cycles against timers of 8,000 ticks. It
times the loss on every plane by TIMEOUT and by WAIT_LIMIT, and a fire on
TIMEOUT, each between the limit and the limit plus 96 cycles (one scanner
round and the release loop). It fills bank 0 of slice 0, checks that the
waits end on WAIT_LIMIT (500 ticks) and not on TIMEOUT (300 ticks), and
sends one cell without a credit, counted in DROP_NO_SLOT. The resync run
holds back cell E + 1 of every context index on every plane until the
context resynchronises, and then checks that no wait runs after the fire.
The model takes no expiry on its own in both cases. Over 27 seeds the timed
windows were met with at least 29 cycles to spare.

Table 2 gives the mutant results of the slice, from the configuration with
the slice bench and from a copy without it (``build/h_cov``).

.. table:: Table 2. Slice mutants

   ============================ ===================== =====================
   Bench                        All (bar 85%)         Control (bar 70%)
   ============================ ===================== =====================
   top bench alone, before      25 of 30, 83.3%       19 of 20, 95%
   top bench alone, after       29 of 30, 96.7%       20 of 20, 100%
   with the slice bench, after  30 of 30, 100%        20 of 20, 100%
   ============================ ===================== =====================

The survivor is ``rsq_slice_release.sv:848`` in context 26, plane 1, where a
marked cell is appended in the cycle in which the marked head of the same
queue pops. Only the slice bench's cycle-timed case reaches it, for the
reason given for the two branches above.

At the top level nothing regressed. Table 3 compares the results with those
of run 004.

.. table:: Table 3. Top mutants and the bench

   ======================= ===================== ===================== =========
   Run                     All (bar 85%)         Control (bar 70%)     Time
   ======================= ===================== ===================== =========
   run 004                 29 of 30              19 of 20              885 s
   after                   29 of 30, 96.7%       19 of 20, 95%         1,631 s
   ======================= ===================== ===================== =========

The two survivors are still the ones that run 004 lists
(``rsq_slice_release.sv:744`` and ``573``). The second run took longer
because it used two threads, not four. The slice with its bench passes its
bench check with 12 runs through each ``dut.u_slice*`` and 3 runs of the
slice bench.

Each new check was run once on a bad input, made in a scratch copy of the
RTL under ``build/h_cov/bad``, and failed. Table 4 lists the inputs.

.. table:: Table 4. New checks on bad inputs

   ============================== ======================================= ==================================================
   Check                          Bad input                               Outcome
   ============================== ======================================= ==================================================
   TX_CREDIT write replies        credit write settled in 3 cycles, not 4 ``TX_CREDIT0 write reply 20``, fail
   LOSS in an odd frame cycle     odd-cycle read answers the count plus 1 ``LOSS after write (a10d) reads 259, expected 258``
   DROP_NO_SLOT                   the drop never counted                  ``DROP_NO_SLOT reads 0, expected 1``, fail
   unmarked jump ahead            far-ahead head in RESYNC dropped late   ``unmarked jump ahead: not released``, fail
   timed loss, fires, held cells  the five survivors now caught           caught by ``timers`` and ``resync``
   ============================== ======================================= ==================================================

The twelve runs take 24.5 s together (29.6 s with coverage), against 40 s.
The slice bench still runs at the slice level and is no longer needed for
its bar.
