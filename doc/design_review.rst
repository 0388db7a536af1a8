==========================
Haguenau-RSQ Design Review
==========================

The plan was reviewed before design work by engineers who had no part in it.
They worked concrete cases through it against the requirements, and each
fault that they could show is listed in Table 1 with its fix. Section numbers
refer to the Haguenau-RSQ Specification, and the testbench runs and own
scripts are those of its section 9.

.. table:: Table 1. Findings of the plan review

   == ============================================ ======== ====================================== =====================================
   ID Failing case                                 Severity Fix                                    Covered by
   == ============================================ ======== ====================================== =====================================
   O1 A context at full rate whose picks fall on   serious  Fixed four-cycle bank frame, picks of  ``+test=single``,
      grants of one parity never meets a free read          each plane pair in one frame cycle,    ``+test=workload``,
      pair of its bank, and it settles at 0.25 to           rows wait at most two cycles (3.4).    ``make model`` (rsq_release)
      0.44 cells per cycle.
   O2 One slice is backlogged and three get one    serious  Request pulses per phase counted at    ``+test=uneven``
      cell every 16 cycles. Held requests win               the merge less grants, spare slot to
      slots that then leave empty, and egress               the slice served last (3.9).
      carries 0.375 cells per cycle.
   O3 Cell E + 1 is appended to the next plane in  moderate Eligibility recomputed every cycle     ``+test=reorder``,
      the decision cycle of E. The append is                from the stored state and the          ``make model`` (rsq_release)
      tested against the old E, and the context             in-flight mark (3.5).
      stays ineligible until another cell arrives.
   O4 The transmit store macros stand in plane     minor    Macros in pair order (4.1).            ``scripts/check_top_floorplan.tcl``
      order, although every plane reads all four
      pairs in turn.
   L1 A duplicate of cell 7 reaches an idle flow   serious  Highest linked sequence number M, loss ``+test=idle_dup``
      with E = 8. The timer skips 8, 9 and 10,              wait only while 0 < M - E < W (3.8).
      which were never sent, and they drop as late
      when the flow resumes.
   L2 ``egress_ready`` stays low longer than       serious  TIMEOUT counts only while the bank has ``+test=stall``
      TIMEOUT and every bank fills. A context               a free slot, WAIT_LIMIT breaks a wait
      skips a cell held in the fabric by the                across full banks (3.8).
      block's own credits and later drops it as
      late.
   L3 A sender restarts at 0 against E = 300, so   serious  Restart mark after a sprayer reset or  ``+test=resync``,
      diff = 65,236 and cells 0 to 299 drop as              parity error, resynchronisation on a   ``+test=reset``,
      late. A receiver reset and a parity error             marked head, contexts unsynchronised   ``make model`` (rsq_messages)
      fail the same way.                                    after reset (3.1, 3.7).
   L4 A cell for card 12 reaches card 9,           serious  The crossbar drops and counts a cell   ``+test=misroute``
      resynchronises a context and leaves on                whose dest differs from CARD_ID and
      egress, and the context's next cell drops as          returns its credit (3.2).
      late.
   L5 ``tx2_credit`` stops, plane 2 fills its 16   moderate One-cell parking register that         ``+test=credits``,
      cells and ingress stops, so a read of the             configuration cells pass (3.1).        ``+test=config``
      credit counts is never carried out.
   L6 ``rst_n`` is low at edge 1 but               minor    ``ingress_ready`` ANDed with ``rst_n`` ``+test=reset``
      ``ingress_ready`` clears only at edge 2, so           at the port (3.1).
      a beat moves into a skid buffer that the
      same edge resets.
   B1 R1 of plane 3 to the SW plane 3 pins is 427  moderate Table 11 corrected, the stations still Placed timing of the stations
      to 473 um (about 240 ps), not the 330 um              close (8.2).                           (runs/)
      budgeted at mid-height.
   B2 About 10,800 scan flops and 11,200 other     moderate Partition of about 110 by 194 um, die  First synthesis cell counts
      cells at 64 contexts fill 55.4 to 56.5% of            about 310 um wide, outline fixed at    (runs/),
      105 by 194 um, over 54%.                              RTL freeze (4.2).                      ``scripts/check_slice_floorplan.tcl``
   B3 About 640,000 um of top trunk wire needs     moderate 4,000 repeaters, clock and hold        First synthesis cell counts
      3,200 to 5,100 repeaters, which the top               buffers within the top's 16,000 cells  (runs/). The count after
      estimate left out.                                    (Table 1).                             placement does not exist yet.
   B4 The lengths 360, 150 and 202 um give 456 ps  minor    Layers and driver class stated (5.2).  First clock tree, not run yet.
      only on M6 and M7 with large LVT drivers. A
      ``BUFx4`` tree on M5 reaches about 670 ps.
   B5 The station time left out the skew           minor    1,000 ps per station, second beat from Latency measurement per slice,
      allowance, and 5 receive cycles held only             R2, receive latency 4 to 6 cycles with not built yet. Placed timing
      with the second beat of each row taken from           no spare (3.2, 8.1).                   of the stations (runs/).
      R2.
   == ============================================ ======== ====================================== =====================================

A second review of the plan's resequencing, timer and credit rules found the
cases of Table 2.

.. table:: Table 2. Findings of the second review

   == ======================================== ======== ==================================== ==================== ==============
   ID Failing case                             Severity Fix                                  Covered by           Status
   == ======================================== ======== ==================================== ==================== ==============
   R1 A context waits most of TIMEOUT while    serious  Two counts, T_free held at zero      ``+test=stall``      Specified, not
      its bank is full. When a slot frees, the          while the bank is full against                            yet tested
      one count is compared with TIMEOUT and            TIMEOUT and T_wait against
      expires at once, skipping a cell that is          WAIT_LIMIT (3.8).
      still on its way.
   R2 Restart marks arrive on all four planes  serious  One resynchronisation per restart,   ``+test=resync``,    Specified, not
      and each one resynchronises the flow              collecting candidates in R, X and    ``make model``       yet tested
      again, so cells of the new run leave out          the planes seen, then stale cells    (rsq_messages)
      of order.                                         dropped (3.7).
   R3 After reset every flow starts on plane   serious  Initial sequence number (dest +      ``+test=workload``   Specified, not
      0. Flows served in turn then load one             class) mod 4 (3.1).                  (round-robin phase), yet tested
      plane at a time, and the stream runs at                                                ``+test=single``
      about half rate.
   R4 After a sender restart, first cells that serious  Marked and far-ahead cells are       ``+test=resync``     Specified, not
      arrive on a plane other than that of the          resynchronisation candidates with                         yet tested
      expected sequence number wait at the              their own timer (3.7).
      head of their queue and are never
      delivered.
   R5 After a reset of the block the transmit  moderate The count starts at zero, and the    ``+test=credits``    Specified, not
      credit count is undefined, since either           partner returns its credits after                         yet tested
      reading of the partner's returns can              the first receive credit from the
      double or lose credits.                           block (Haguenau-RSQ Interface, 8.2).
   R6 A plane without credits parks one data   moderate TX_STALL_LIMIT discards the cells of ``+test=credits``,   Specified, not
      cell, and a second data cell for it               a plane that stays without credits   ``+test=config``     yet tested
      stops ingress, so configuration stops             (3.1).
      again.
   == ======================================== ======== ==================================== ==================== ==============
