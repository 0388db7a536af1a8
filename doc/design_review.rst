==========================
Haguenau-RSQ Design Review
==========================

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each fault that a case could show is
listed in Table 1 with its fix. Section numbers
refer to the Haguenau-RSQ Specification, and the testbench runs, directed
cases and own scripts are those of its section 9.

.. table:: Table 1. Findings of the plan review

   == ============================================ ======== ====================================== =====================================
   ID Failing case                                 Severity Fix                                    Covered by
   == ============================================ ======== ====================================== =====================================
   O1 A context at full rate whose picks fall on   serious  Fixed four-cycle bank frame, picks of  ``+test=workload``, ``+test=single``,
      grants of one parity never meets a free read          each plane pair in one frame cycle,    ``make model`` (rsq_release)
      pair of its bank, and it settles at 0.25 to           rows wait at most two cycles (3.4).
      0.44 cells per cycle.
   O2 One slice is backlogged and three get one    serious  Request pulses per phase counted at    ``+test=uneven``
      cell every 16 cycles. Held requests win               the merge less grants, spare slot to
      slots that then leave empty, and egress               the slice served last (3.9).
      carries 0.375 cells per cycle.
   O3 Cell E + 1 is appended to the next plane in  moderate Eligibility recomputed every cycle     ``+test=reorder``, ``make model``
      the decision cycle of E. The append is                from the stored state and the          (rsq_release)
      tested against the old E, and the context             in-flight mark (3.5).
      stays ineligible until another cell arrives.
   O4 The transmit store macros stand in plane     minor    Macros in pair order (4.1).            ``scripts/check_top_floorplan.tcl``
      order, although every plane reads all four                                                   (store macros in pair order)
      pairs in turn.
   L1 A duplicate of cell 7 reaches an idle flow   serious  Highest linked sequence number M, loss ``+test=idle``
      with E = 8. The timer skips 8, 9 and 10,              wait only while 0 < M - E < W (3.8).
      which were never sent, and they drop as late
      when the flow resumes.
   L2 ``egress_ready`` stays low longer than       serious  TIMEOUT counts only while the bank has ``+test=idle``, ``egress_stall_wait``,
      TIMEOUT and every bank fills. A context               a free slot, WAIT_LIMIT breaks a wait  ``egress_slow_wait``
      skips a cell held in the fabric by the                across full banks only while the
      block's own credits and later drops it as             slice holds no head that a pick acts
      late.                                                 on (3.8).
   L3 A sender restarts at 0 against E = 300, so   serious  Restart mark after a sprayer reset or  ``+test=resync``, ``make model``
      diff = 65,236 and cells 0 to 299 drop as              parity error, resynchronisation on a   (rsq_messages)
      late. A receiver reset and a parity error             marked head, contexts unsynchronised
      fail the same way.                                    after reset (3.1, 3.7).
   L4 A cell for card 12 reaches card 9,           serious  The crossbar drops and counts a cell   ``+test=misroute``
      resynchronises a context and leaves on                whose dest differs from CARD_ID and
      egress, and the context's next cell drops as          returns its credit (3.2).
      late.
   L5 ``tx2_credit`` stops, plane 2 fills its 16   moderate One-cell parking register that         ``+test=credits``
      cells and ingress stops, so a read of the             configuration cells pass (3.1).
      credit counts is never carried out.
   L6 ``rst_n`` is low at edge 1 but               minor    ``ingress_ready`` ANDed with ``rst_n`` ``+test=reset``
      ``ingress_ready`` clears only at edge 2, so           at the port (3.1, 7).
      a beat moves into a skid buffer that the
      same edge resets.
   B1 R1 of plane 3 to the SW plane 3 pins is 427  moderate Table 11 corrected, the stations still Placed timing of the stations (runs
      to 473 um (about 240 ps), not the 330 um              close (8.2).                           002 and 003)
      budgeted at mid-height.
   B2 About 10,800 scan flops and 11,200 other     moderate Partition of 136 by 194 um at 32       First synthesis and placement (runs
      cells at 64 contexts fill 55.4 to 56.5% of            contexts, die 362 um wide, outline     001 and 002),
      105 by 194 um, over 54%.                              fixed at RTL freeze (1, 4.2).          ``scripts/check_slice_floorplan.tcl``
   B3 About 640,000 um of top trunk wire needs     moderate 4,000 repeaters, clock and hold        Top cell counts: 4,324 buffers after
      3,200 to 5,100 repeaters, which the top               buffers in the top estimate (Table 1). placement (run 003), 10,698 hold
      estimate left out.                                                                           buffers after the tree (run 011).
   B4 The lengths 360, 150 and 202 um give 456 ps  minor    Layers and driver class stated (5.2).  First clock trees (runs 010, 011):
      only on M6 and M7 with large LVT drivers. A                                                  the ``BUFx12`` trunk runs at
      ``BUFx4`` tree on M5 reaches about 670 ps.                                                   0.67 ps/um and the partition
                                                                                                   registers are clocked at 711 ps,
                                                                                                   over the limit (listed); 791.0 ps
                                                                                                   at SS across both levels in
                                                                                                   ``make check-clock-tree`` (run 016).
                                                                                                   Rebuilt tree (runs 017, 021): a
                                                                                                   ``BUFx16f`` SLVT trunk at 0.37
                                                                                                   ps/um, 449.6 ps at the tree stage.
   B5 The station time left out the skew           minor    1,000 ps per station, second beat from ``make latency`` (run 006): 4 to 6
      allowance, and 5 receive cycles held only             R2, receive latency 4 to 6 cycles with cycles to the bank write and 5 from
      with the second beat of each row taken from           no spare (3.2, 8.1).                   the pick to egress, in every slice.
      R2.
   == ============================================ ======== ====================================== =====================================

A second review of the plan's resequencing, timer and credit rules found the
cases of Table 2.

.. table:: Table 2. Findings of the second review

   == ======================================== ======== ====================================== ================== ==============================
   ID Failing case                             Severity Fix                                    Covered by         Status
   == ======================================== ======== ====================================== ================== ==============================
   R1 A context waits most of TIMEOUT while    serious  Two counts from timestamps, T_free     ``+test=idle``     Fixed (two counts, timestamps)
      its bank is full. When a slot frees, the          held at zero while the bank is full
      one count is compared with TIMEOUT and            against TIMEOUT and T_wait against
      expires at once, skipping a cell that is          WAIT_LIMIT (3.8).
      still on its way.
   R2 Restart marks arrive on all four planes  serious  One resynchronisation per restart,     ``+test=resync``   Fixed (candidate set, fire
      and each one resynchronises the flow              collecting candidates in R, X and the                     once)
      again, so cells of the new run leave out          planes seen, then stale cells dropped
      of order.                                         (3.7).
   R3 After reset every flow starts on plane   serious  Initial sequence number (dest + class) ``+test=single``   Fixed (initial seq)
      0. Flows served in turn then load one             mod 4 (3.1).
      plane at a time, and the stream runs at
      about half rate.
   R4 After a sender restart, first cells that serious  Marked and far-ahead cells are         ``+test=resync``   Fixed (marked cells are
      arrive on a plane other than that of the          resynchronisation candidates with                         candidates with their own
      expected sequence number wait at the              their own timer (3.7).                                    timer)
      head of their queue and are never
      delivered.
   R5 After a reset of the block the transmit  moderate The count starts at zero, and the      ``+test=credits``  Fixed in the specification
      credit count is undefined, since either           partner returns its credits after the                     (credits from zero, partner
      reading of the partner's returns can              first receive credit from the block                       re-advertises)
      double or lose credits.                           (Haguenau-RSQ Interface, 8.2).
   R6 A plane without credits parks one data   moderate TX_STALL_LIMIT discards the cells of a ``+test=credits``  Fixed (TX_STALL_LIMIT discard)
      cell, and a second data cell for it               plane that stays without credits
      stops ingress, so configuration stops             (3.1).
      again.
   == ======================================== ======== ====================================== ================== ==============================

The message model of the specification's section 9.1 found the cases of
Table 3 in the resynchronisation rules. Each one is a directed case of
section 9.2, and the open ones are listed with their proposed fixes in
section 10. M1 stays open for a restart whose mark on the old cell's plane is
lost, which the drain-first rule of the model would cover.

.. table:: Table 3. Counterexamples of the message model

   == ======================================== ======== ====================================== =========================== ==============
   ID Failing case                             Severity Fix                                    Case                        Status
   == ======================================== ======== ====================================== =========================== ==============
   M1 Fire before drain. An old cell is linked serious  The old cell is dropped as stale in    ``fire_before_drain``       Fixed while
      at E, a restart mark starts                       front of the restart's mark on its                                 the mark on
      resynchronisation, and the timer fires            plane (3.7).                                                       that plane
      before the old cell is decided, so it                                                                                arrives
      leaves after the new run.
   M2 Second mark after the fire. A mark of    moderate A mark within the window ahead of E is ``second_mark``             Fixed
      the same restart arrives after a fire on          an ordinary cell (3.7).
      the timer and starts a second
      resynchronisation, and cells of the new
      run drop as late.
   M3 Old cell taken by an unsynchronised      serious  Stale at mark (10).                    ``old_cell_unsynchronised`` Fixed
      context. After a slice reset an old cell
      is a candidate, the restart's mark lies
      behind it, and the old cell leaves among
      the new run.
   M4 Old cell on an unseen plane. After a     serious  Await flags per plane (10).            ``old_cell_unseen_plane``   Fixed
      fire an old cell arrives within the
      window on the plane whose mark was lost
      and leaves among the new run.
   M5 Resync timeout with a full unseen bank.  moderate Resynchronisation hold on any unseen   ``resync_full_bank``        Fixed
      The first cell on one plane is held by            full bank (10).
      credits while its bank is full, T_free
      watches bank E mod 4, and the held cell
      drops as late after the fire.
   M6 Late cell strands a slot. A late cell on moderate Late on any plane (10).                ``late_strands_slot``       Fixed
      plane p of an idle flow is decided only
      when E mod 4 = p, so it keeps its slot
      and credit.
   M7 Marks reordered across planes. The       moderate Restart epoch in a header bit, not yet ``marks_reordered``         Fixed
      sender restarts just behind E, a mark             checked (10).
      within the window arrives first as an
      ordinary cell, and a later mark behind E
      drops or reorders the new run.
   == ======================================== ======== ====================================== =========================== ==============

A second review of the resynchronisation rules, after the restart epoch was
added, worked the cases of Table 4 through the rules of the specification's
section 3.7. The rules were revised for each: the epoch has two bits and
replaces the restart mark, and the cases that the message model cannot
reach are directed cases of section 9.2.

.. table:: Table 4. Findings of the second review of the resynchronisation rules

   == ============================================ ======== ========================================== ==================================
   ID Failing case                                 Severity Fix                                        Covered by
   == ============================================ ======== ========================================== ==================================
   F1 Old cells are queued on all four planes with serious  While a head of epoch C remains, the fire  ``fire_phase``, ``make model``
      E = 3001 when the fire falls due, and a pick          is taken only in the pick phase of         (rsq_messages, MUTATE 3)
      in the phase of planes 0 and 2 fires, so              E mod 4, where the drain rows come first
      cells 3001 to 3005 drop as stale.                     (3.5, Table 7b).
   F2 A second reset cuts the first cell of a run  serious  Two-bit epoch, stepped at each run's first ``epoch_skipped``, ``make model``
      in the transmit store, the next run carries           cell, so a run lost whole leaves the next  (rsq_messages, a restart that skips
      the old run's epoch, and 200 cells drop as            one two epochs ahead, which is newer on a  an epoch)
      late or leave out of order.                           plane in S (3.1, 3.7). Three such runs in
                                                            a row are outside the rules (limit of
                                                            use, Interface 8.2).
   F3 A parity error that flips the epoch bit      serious  Three copies of the epoch read by          ``parity_epoch`` (parity error
      makes the next run repeat the old epoch, and          majority outside the parity, and a parity  injected with SEQ_INJECT); a flipped
      a parity error with some restart bits clear           error sets the restart bit before the cell epoch copy is not reachable at the
      does not count as a new run.                          is stamped (3.1).                          ports
   F4 The sender restarts twice while the          serious  Candidates restart on a run newer than N,  ``third_run``, ``make model``
      receiver resynchronises on the first                  whose cells are dropped as stale (Table     (rsq_messages, MUTATE 5)
      restart, the third run reuses the first               7a).
      run's epoch, and its cell 23 leaves before
      the second run.
   F5 A first cell of an older run is held by a    serious  Only the lead epoch plus one, or another   ``older_run_late``, ``make model``
      full bank across two fires on WAIT_LIMIT,             epoch on a plane in S, is a newer run;     (rsq_messages, MUTATE 6)
      then taken for a newer run, and leaves after          any other epoch is dropped at the append
      the newer run's cells.                                (3.7).
   F6 After a slice reset a mark of the older run  moderate An older epoch is dropped at the append    ``older_after_reset``, ``make
      follows a cell of the newer run and restarts          while gathering (Table 7a).                model`` (rsq_messages, MUTATE 6)
      the candidates, so newer cells 0 and 4 are
      dropped, an unlisted loss.
   F7 After a fire on all four planes S stays      moderate The fire is due only while gathering or    ``make model`` (rsq_messages, MUTATE
      full, so the next pick of a synchronised              resynchronising (3.7).                     7)
      context fires again and every queued cell
      drops as stale.
   F8 A cell skipped on WAIT_LIMIT arrives after   moderate A cell up to half the sequence space       ``far_behind``; rsq_messages cannot
      E has moved 1,024 or more past it, moves E            behind E is late; E jumps ahead only for   reach a burst of W lost cells
      back, releases it out of order, and E jumps           W <= diff < 2^15 (Table 7).
      forward again.
   G1 The sequence word table, the header          minor    Table 2, section 2, the state list of 3.5  none, text only
      section and the state list did not show the           and the Interface header table rewritten.
      epoch, and Table 2 gave the old parity.
   G2 Eligibility had no terms for stale heads and minor    Eligibility per pick phase for stale       ``rsq_messages``, ``fire_phase``
      drain rows, and a marked head on plane                heads, the drain and the fire (3.5).
      E mod 4 blocked the drain until the timer.
   G3 The unsynchronised rows of Table 7a never    minor    Every row of Table 7a says linked or       ``make model`` (rsq_messages,
      said that the cell is linked, so slots                dropped.                                   credits conserved)
      would leak if built as written.
   G4 Section 3.8 said an append never restarts    minor    The wait restarts on entry and on a newer  ``older_after_reset``
      the resynchronisation wait, against the               run; T_free watches the banks of the
      newer-run row, and watched bank E mod 4               planes not in S (3.8).
      only.
   == ============================================ ======== ========================================== ==================================

A third review of the resynchronisation rules worked random and directed
cases through the revised rules of section 3.7. It found four faults and
four gaps in the text, given in Table 5 with the fixes now in sections
3.5 to 3.8 and in the Haguenau-RSQ Interface, sections 4, 7 and 8.2.

.. table:: Table 5. Findings of the third review of the resynchronisation rules

   == ============================================ ======== ========================================== ==================================
   ID Failing case                                 Severity Fix                                        Covered by
   == ============================================ ======== ========================================== ==================================
   P1 After a slice reset a context gathers from   serious  A gathering context fires in either phase  ``gather_phase``; rsq_messages has
      cells 18 and 22 on plane 2, the fire falls            (Table 7b, fire row), as its eligibility   no parking and cannot reach it
      due, a pick in the phase of planes 1 and 3            already said (3.5).
      finds nothing and parks it, and nothing
      wakes it, so both cells hold their slots.
   P2 E = 6 and cells 6 to 1206 are lost. Cells    serious  M is raised for any cell of epoch C less   ``far_ahead_idle``,
      1207 to 1209 arrive on an idle flow, start            than 2^15 ahead and the loss wait runs     ``far_jump_behind``; rsq_messages
      no loss wait and hold three slots; with               while 0 < M - E < 2^15. A far jump sets a  cannot reach a burst of W lost
      1210 also there, E jumps to 1211 and 1208             check mark on the other queues, and a pick cells
      and 1209 stay linked behind E.                        in their phase drops heads 2^15 or more
                                                            behind E (Table 7, Table 7b).
   P3 A sender's power-up leaves its epoch         serious  Limit of use and slice register            ``context_reset``, ``make model``
      undefined. A receiver synchronised at                 CONTEXT_RESET, which makes the two         (rsq_messages, MUTATE 9)
      E = 30000 on epoch 1 gets a run of epoch 1            contexts of one source unsynchronised and
      from 0 and drops cells 0 to 29999 as late.            drops their queued cells (3.7, Interface
                                                            7 and 8.2).
   P4 Synchronised with S full, the sender         serious  The planes O that have shown the old run   ``newest_run_order``, ``make
      restarts three times. Cell 103 of the third           are kept while resynchronising, and a cell model`` (rsq_messages, MUTATE 8)
      run arrives on plane 3 while N is the first           of another epoch on a plane in O is newer
      run, is dropped as older, and is neither              exactly when (b - C) mod 4 >
      lost nor listed.                                      (N - C) mod 4 (3.7). With S partial the
                                                            loss stays, now listed.
   Q1 A candidate on plane E mod 4 of a gathering  minor    The start time is taken again only for a   none, text only
      context restarted the wait under section              context that is synchronised and not
      3.8, against section 3.7, and delayed the             resynchronising (3.8).
      fire by up to one more wait.
   Q2 An append in the cycle of a deferred fire    minor    The deferred fire does not park the        none, text only; the message model
      left open whether the context parks, which            context (3.5, Table 7b).                   does not model the deferred fire
      would hold it as in P1.
   Q3 The scanner setting the expired flag and a   minor    The restart takes priority (3.8).          none, text only
      restart clearing it in one cycle was open,
      and a set that wins skips the next E.
   Q4 Table 7b had no closing row.                 minor    Closing row, none.                         none, text only
   == ============================================ ======== ========================================== ==================================

A fourth review of the resynchronisation rules worked the same-cycle
meetings of the release pipeline, the two-bit epoch and the half-space
comparisons through the rules of section 3.7. It found three faults, two
losses beyond the limits of use and three gaps in the text, given in
Table 6 with the fixes now in sections 3.3 and 3.5 to 3.8 and in the
Haguenau-RSQ Interface, sections 7, 8.2 and 9.

.. table:: Table 6. Findings of the fourth review of the resynchronisation rules

   == ============================================ ======== ========================================== ==================================
   ID Failing case                                 Severity Fix                                        Covered by
   == ============================================ ======== ========================================== ==================================
   R1 Synchronised at E = 4 on epoch 0, the flow   serious  Limit of use: a flow does not restart four none, a limit of use; the message
      restarts four times within one wait, two of           times within WAIT_LIMIT, counting runs     model holds the epoch to three
      the runs lost whole. The fourth run carries           lost whole (3.7, Interface 8.2). No rule   steps
      epoch 0 again, and its cells 4 to 7 leave as          can tell two runs of one epoch apart.
      the old run, ahead of the second run's
      cell 0.
   R2 Synchronised at E = 8 with cell 9 on plane   serious  A decision that moves E sets the check     ``skip_append``
      1, the loss wait expires and E is skipped             mark of a queue whose cell of run C,
      on the timer in the cycle in which cell 8             appended in its cycle, falls behind
      is appended to plane 0. Cell 8 is linked              the new E (3.5, 3.6, Interface 9).
      behind the new E with no mark and holds its
      slot while the flow is idle; likewise 1025
      appended in the cycle of a far jump to 1028.
   R3 At E = 3 a far jump to 1028 and an append    serious  The append's raise of M is applied after   ``jump_append``
      of 1029 write M in one cycle. If the jump's           the decision's write and compared with the
      M = 1027 wins, the loss wait never runs for           new E (3.5, Interface 9).
      the lost 1028 and 1029 waits without end.
   R4 A CONTEXT_RESET takes effect in the          serious  The reset has priority over the            ``reset_decision``
      decision cycle of a pick made on an expired           decision's write-back, an unsynchronised
      loss wait. The decision finds the context             context is never parked, and a cell
      unsynchronised and parks it, no wait runs,            dropped at the append leaves the parked
      and every later cell is dropped at the                flag as it is (3.5, Interface 7 and 9).
      append while the stale cell 9 is held.
   R5 E = 0 and plane 0 loses cells 0 to 1020      moderate Listed as a loss (3.7). Taking the jump    ``plane_loss_skew``
      while planes 1 to 3 lag. Cell 1024 arrives            only after the loss wait does not help,
      first and E jumps to it at once, so the               since the lagging cells arrive within
      lagging cells of the other planes are                 TIMEOUT and are then dropped behind the
      dropped as late, up to what the fabric and            jump, and telling them from an idle flow
      the slice hold on three planes.                       far ahead needs the heads of all four
                                                            queues in the decision.
   R6 Cell 8 is skipped on the timer and held in   moderate Limit of use: a cell does not stay in the  none, a limit of use
      the fabric while E moves 2^15 + 3 past it.            fabric while its flow sends 2^15 more
      It then reads as ahead, E moves back to it            cells (3.7, Interface 8.2).
      and the cells after it are dropped as late.
   R7 Section 3.3 raised M only within the window  minor    M is raised up to 2^15 ahead of E (3.3).   none, text only
      ahead of E, against sections 3.6 and 3.8,
      so an idle flow far ahead never starts the
      loss wait.
   R8 "2^15 or more behind E" read literally is    minor    The comparisons are written as (h - E) mod none, text only
      the opposite half of the sequence space, and          2^16 >= 2^15, and R and X as signed
      "R down and X up, compared modulo 2^16" did           half-space comparisons (3.6, 3.7, Table
      not say how.                                          7b).
   == ============================================ ======== ========================================== ==================================

A fifth review of the resynchronisation rules worked cells of the old run
queued behind stale heads, runs lost on the planes, and the cycles in which
a context reset takes effect and a cut-short cell frees its slot. It found
one fault, one loss beyond the limits of use and two gaps in the text,
given in Table 7 with the fixes now in sections 3.2, 3.5 and 3.7 and in
the Haguenau-RSQ Interface, sections 7, 8.2 and 9.

.. table:: Table 7. Findings of the fifth review of the resynchronisation rules

   == ============================================ ======== ========================================== ==================================
   ID Failing case                                 Severity Fix                                        Covered by
   == ============================================ ======== ========================================== ==================================
   F1 After a slice reset, run 0's cell 6 is       serious  While a context resynchronises, neither    ``stale_head_fire``; the
      queued on plane 2 and run 1's cell 102                the fire row of Table 7b nor the fire      message model
      behind it. The context fires on run 1 on              terms of eligibility apply while any       holds the rule but is too small
      the timer, and run 2 then arrives on all              queue holds a stale head, so stale heads   to reach the case
      four planes. The heads 500, 501, 6 and 503            are dropped first, each in its own
      show no epoch C, so the fire is taken in              plane's phase (3.5, 3.7, Table 7b).
      phase {1, 3} and cell 102 becomes stale,
      an unlisted loss of a fire on four planes.
   F2 Synchronised on run 0, runs 1 and 2 each     serious  Limit of use: while a context follows run  ``runs_lost_on_planes`` (within
      send one cell that is lost on its plane.              r, its flow must not start run r + 4,      the limit)
      Run 3 resynchronises the context, and a               counting runs lost whole in the sender and
      parity error starts run 4 with epoch 0 = C            runs of which no cell reaches the
      within WAIT_LIMIT. Cells 105 and 106 of run           receiver (3.7, Interface 8.2). No rule can
      4 are drained as old cells and leave ahead            tell two runs of one epoch apart.
      of 103 and 104, with only two restarts
      within WAIT_LIMIT.
   G1 A cell appended in the cycle in which a      minor    The append is classified by the state      none, text only
      CONTEXT_RESET takes effect was not covered,           before the reset, and the reset has
      so cell 12 could read as starting the                 priority over its writes, so a linked cell
      context again.                                        is dropped with the queued cells (3.5,
                                                            Interface 7 and 9).
   G2 The free cycle of a cell cut short was not   minor    The cut-short cell is freed in the cycle   none, text only
      given. Its slot can free in the cycle of a            in which the slice sees the cut, and each
      pop of the same bank, which the text did              free list takes up to three returns in
      not resolve.                                          one cycle (3.2, Interface 9).
   == ============================================ ======== ========================================== ==================================

A review of the pending record of section 3.5, which moves the decision's
write-back from d+1 into d+2, read the requirements and sections 3.5 to
3.8, 3.10 and 8.3 of the Specification and worked cases cycle by cycle
against a write-back in d+1. It found no case in which the record has to
behave differently, but one reader that the text did not name, two passages
that the change made false, and gaps in the merges and priorities, given in
Table 8 with the fixes now in sections 3.5 and 3.10. Each case that it
worked without a difference (appends to the decided context in d+1 and
d+2 on the popped queue, on another queue, after a far jump and with a
deferred fire; a single context picked again in d+2; the timer scan in d+1
and d+2; decisions in d+1 and d+3 on one context) is in the lockstep
comparison of run 028 as well.

.. table:: Table 8. Findings of the review of the pending record

   == ============================================ ======== ========================================== ==================================
   ID Failing case                                 Severity Fix                                        Covered by
   == ============================================ ======== ========================================== ==================================
   P1 The wait start taken again while no wait     serious  The timer terms are readers of the record  lockstep comparison of run 028
      runs is a writer of d+2. Read from the                in d+2 (3.5).                              (timers_slice, the bench's runs)
      stored state it sees the released head
      still queued and takes the start one tick
      late, so an expiry can come a scan round
      (32 cycles) later.
   P2 Section 3.10 said that decisions write       serious  A LOSS read in d+2 returns the record's    lockstep comparison of run 028
      LOSS in even cycles and never meet an                 value, a write replaces it, and the        (config_slice)
      access; the record writes it in d+2, an               record's value is no increment of that
      access cycle.                                         cycle (3.10).
   P3 Eligibility was said to come from the        minor    Eligibility comes from the state that the  ``make cases``, the sustained
      stored state, and the text did not say                readers see; the in-flight mark clears at  workload (500 cells per kcycle)
      when the in-flight mark clears; cleared               the end of d+1 (3.5).
      with the record, one context would take
      250 cells per kcycle against 500.
   P4 "The head reads" of d+2 would include the    minor    The row 1 read takes the slot registered   lockstep comparison of run 028
      row 1 read, which must take the released              in d+1 and is no reader of the record
      cell's slot, not the record's head.                   (3.5).
   P5 The cycle in which a CONTEXT_RESET takes     minor    The write is made in an odd cycle and the  ``context_reset``,
      effect read as an odd one, which would be             reset takes effect in the next, even, one  ``reset_decision``
      d+2, where the record is not among its                (3.10); a slice reset wins over the
      losers.                                               record wherever it writes (3.5).
   P6 The granularity of "a writer of d+2 wins"    minor    Per register, the wait start and the       lockstep comparison of run 028
      was not given: a wait restart that wrote              expired flag together, the
      the start alone would leave the record's              synchronisation flags as a pair (3.5).
      expired flag and fire at once.
   P7 The decision's other effects (free list,     minor    They keep their cycles and are not part    lockstep comparison of run 028
      credit, bank non-full time, counters,                 of the record (3.5).
      egress slot) were not placed.
   P8 The record must hold the start time of d+1   minor    The record holds values, not requests      lockstep comparison of run 028
      and a new head's epoch read in d+1, not               (3.5).
      requests carried out in d+2.
   P9 A pop and an append on a one-cell queue,     minor    Built as before: the appended cell becomes ``skip_append``, ``jump_append``,
      parking against an expiry, and a context              the head, and the RTL's priorities of a    the lockstep comparison
      reset against the scan in the decision                write-back in d+1 stand in the record.
      cycle are merges that the text leaves to
      the RTL.
   == ============================================ ======== ========================================== ==================================
