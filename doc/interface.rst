=======================
Haguenau-RSQ Interface
=======================

1  Overview
===========

Haguenau-RSQ has five interfaces at its top level: ingress from the packet
processor, egress to the packet processor, four fabric planes with a receive
and a transmit port each, configuration carried in ingress and egress cells,
and scan. Everything runs on one clock, ``clk``, sampled at its rising edge,
and one synchronous active-low reset, ``rst_n``. The internal operation is
given in the Haguenau-RSQ Specification.

2  Top ports
============

The top ports are listed in Table 1, with p = 0 to 3 for the planes. Budgets
are input and output delays in mode ``func``, counted from the mean clock
arrival at the port registers, with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF
load. The scan ports carry no data in mode ``func``, which holds ``scan_en``
at 0, but keep the budget of the south edge's streams; their budgets in mode
``shift`` are given in the Haguenau-RSQ Integration Notes, section 7. On the
north edge the planes stand in order from west to east, with the receive port
of plane p beside its transmit port.

.. table:: Table 1. Top ports

   ================= ========= ===== ================== ===================
   Port              Direction Width Edge               Budget (func)
   ================= ========= ===== ================== ===================
   ``clk``           in        1     south, west corner clock, 1.25 ns
   ``rst_n``         in        1     south              200 ps
   ``ingress_valid`` in        1     south              650 ps
   ``ingress_first`` in        1     south              650 ps
   ``ingress_data``  in        256   south              650 ps
   ``ingress_ready`` out       1     south              650 ps
   ``egress_valid``  out       1     south              650 ps
   ``egress_first``  out       1     south              650 ps
   ``egress_data``   out       256   south              650 ps
   ``egress_ready``  in        1     south              650 ps
   ``rx{p}_valid``   in        1     north, plane p     500 ps
   ``rx{p}_first``   in        1     north, plane p     500 ps
   ``rx{p}_data``    in        128   north, plane p     500 ps
   ``rx{p}_credit``  out       4     north, plane p     500 ps
   ``tx{p}_valid``   out       1     north, plane p     500 ps
   ``tx{p}_first``   out       1     north, plane p     500 ps
   ``tx{p}_data``    out       128   north, plane p     500 ps
   ``tx{p}_credit``  in        1     north, plane p     500 ps
   ``scan_en``       in        1     south              held at 0
   ``scan_in``       in        20    south              650 ps
   ``scan_out``      out       20    south              650 ps
   ================= ========= ===== ================== ===================

``rst_n`` is sampled by a register, and the pin also gates ``ingress_ready``,
``egress_valid``, every ``tx{p}_valid`` and ``rx{p}_credit`` combinationally,
so that no transfer takes place at an edge with ``rst_n`` low. The paths to
the north ports cross the die, so the budget of ``rst_n`` is 200 ps, which
leaves 520 ps for them after the 500 ps of the plane ports and the 30 ps of
uncertainty. The chip must therefore launch ``rst_n`` from a register beside
the south pins whose clock is tapped at this block's register insertion
(Haguenau-RSQ Integration Notes, section 6.1). A register clocked at the
clock generator, one insertion delay earlier, leaves too little of the
cycle for the gated outputs.

3  Slice ports
==============

The reorder slice ``rsq_slice`` is placed four times and reached only through
the ports of Table 2, about 880 signals on its spine-facing edge. Their budgets
are given in the Haguenau-RSQ Specification, section 8.4.

.. table:: Table 2. Slice ports

   ============================ ========= ======= ============================================================
   Port                         Direction Width   Function
   ============================ ========= ======= ============================================================
   ``clk``                      in        1       clock
   ``rst_n``                    in        1       reset from the top reset register
   ``rx_valid``                 in        4       beat valid, one bit per plane
   ``rx_first``                 in        4       beat 0 of a cell, one bit per plane
   ``rx0_data`` to ``rx3_data`` in        4 x 128 plane beats from the crossbar
   ``rx_credit``                out       4       one freed slot of bank p
   ``out_valid``                out       1       release beat valid
   ``out_first``                out       1       beat 0 of a released cell
   ``out_data``                 out       256     released beat
   ``slot_request``             out       2       one pulse per newly eligible context, one bit per pick phase
   ``slot_grant``               in        1       egress slot for the next pick
   ``cfg_valid``                in        1       access, one-cycle pulse
   ``cfg_write``                in        1       1 write, 0 read
   ``cfg_addr``                 in        12      register address
   ``cfg_wdata``                in        32      write data
   ``cfg_rvalid``               out       1       answer, one-cycle pulse
   ``cfg_rdata``                out       32      read data, or the value after a write
   ``scan_en``                  in        1       scan enable
   ``scan_in``                  in        4       chain inputs
   ``scan_out``                 out       4       chain outputs
   ============================ ========= ======= ============================================================

Every slice output is driven by a register, and every slice input is
registered at the slice edge. The port timing is as follows:

- ``rx_valid[p]``, ``rx_first[p]`` and ``rx{p}_data`` carry the beats of plane
  p two cycles after they were at the top port, unchanged except for dropped
  cells;
- a ``slot_grant`` at the slice port in cycle t gives a pick in cycle t + 1,
  which is a pick cycle of the slice, and beat 0 of the released cell leaves
  the slice port in t + 4 and beat 1 in t + 5, or ``out_valid`` stays low when
  the pick releases no cell;
- the slice frame counter runs one cycle behind the top's, because the slice
  reset is registered once more;
- ``cfg_valid`` is a one-cycle pulse, and the slice answers every access, a
  write too, with a one-cycle ``cfg_rvalid`` 3 cycles later, before which no
  other access is sent.

4  Cells and header
===================

A cell is 512 bits. On ingress and egress it moves as two 256-bit beats, beat
0 holding bits 255:0. On a plane it moves as four 128-bit beats, beat b
holding bits 128b+127:128b. The header is bits 31:0 and is given in Table 3.

.. table:: Table 3. Header

   ======= ===== ================================ ======================================================
   Field   Bits  On ingress                       On a plane and on egress
   ======= ===== ================================ ======================================================
   class   1:0   flow class                       flow class
   dest    7:2   destination card                 destination card
   source  13:8  ignored                          card of the sender (CARD_ID)
   seq     29:14 ignored                          sequence number of the flow
   epoch   30    ignored                          on a plane, bit 0 of the restart epoch of the run;
                                                  0 on egress
   config  31    1 selects the configuration flow on a plane, bit 1 of the restart epoch of the run;
                                                  on egress, 1 marks a configuration reply and 0 a
                                                  data cell
   ======= ===== ================================ ======================================================

A flow is {dest, class}, header bits 7:0. A context is {source, class}, and
slice k owns the sources with source[5:4] = k. The sprayer overwrites source,
seq and bits 31:30 of a data cell and leaves bits 511:32 unchanged. Egress
carries a released cell as it arrived on its plane, except that bits 31:30
are 0.

A run of a flow is the sequence of cells between two restarts of the
sender, which are a reset of the sending block and a parity error in the
flow's sequence word. The restart epoch counts the runs modulo 4 and steps
by one at the run's first cell. A run whose cells never leave the sending
block (a second reset before its first cell is sent) uses an epoch that no
receiver sees, so the next run can arrive two or three epochs ahead. A
receiver that sees cells of two or three runs of one flow keeps the older
run's cells in order and releases none of them after a cell of a newer
run. When it had seen the older run on all four planes, it takes the
newest run from its lowest cell that arrives (Haguenau-RSQ Specification,
section 3.7, which also lists the cells dropped at a restart and the
limits of use). The epoch after power-up is undefined, so the receivers
on other cards reset their contexts of a card after its power-up through
CONTEXT_RESET (section 8.2).

5  Transfer rules
=================

5.1  Ingress
------------

A beat moves at a rising edge where ``ingress_valid`` and ``ingress_ready``
are both high, and ``ingress_first`` marks beat 0. A cell is beat 0 followed
by beat 1, and the source may pause between them. The source may lower
``ingress_valid`` before its beat moves. ``ingress_ready`` is the
registered ready ANDed with ``rst_n`` at the port, so no beat moves at an edge
where ``rst_n`` is low.

A beat with ``ingress_first`` low where beat 0 is expected is discarded, and a
beat with ``ingress_first`` high where beat 1 is expected discards the pending
beat 0 and starts a new cell. Each case is counted in INGRESS_ERRORS. Only a
complete cell is stamped, so a discarded cell uses no sequence number. A cell
with header bit 31 set is a configuration access (section 6) and uses no
sequence number.

The sustained rate is one cell every two cycles. ``ingress_ready`` falls when
the transmit store cannot take a cell, for example while a data cell waits in
the parking register for its plane.

5.2  Egress
-----------

A beat moves at a rising edge where ``egress_valid`` and ``egress_ready`` are
both high, and ``egress_first`` marks beat 0. Once ``egress_valid`` is high it
stays high with stable data until the beat moves, and the two beats of a cell
always leave in order. Data cells and configuration replies share the stream.
The sustained rate is one cell every two cycles while ``egress_ready`` is high.
Under a backlog, each configuration reply can also leave one slot unused
(Haguenau-RSQ Specification, section 3.9).
``egress_ready`` may stay low for any number of cycles, or rise only now
and then. While egress holds the block back, no wait of a slice ends on
WAIT_LIMIT, so no cell that can leave is counted lost for the time that it
waits for egress (Haguenau-RSQ Specification, section 3.8).

5.3  Plane transmit
-------------------

A cell moves as four beats in four consecutive cycles with ``tx{p}_valid``
high and ``tx{p}_first`` high on beat 0. The block keeps a transmit credit
count per plane (TX_CREDIT0..3). It starts a cell on plane p only while the
count is above zero and decrements it at the start, and each cycle with
``tx{p}_credit`` high adds one credit. A configuration write to TX_CREDITp
sets the count to the written value plus that cycle's credit, and a start
in the cycle of the write spends a credit of the count before the write, so
the count never goes below zero (Table 11). The count is 8 bits wide, so
the link partner must never hold more than 255 of its buffers open to the
block.

A plane starts a cell only in every fourth cycle, at a phase fixed from reset.
Plane 1 starts three cycles, plane 2 two cycles and plane 3 one cycle after a
start cycle of plane 0, modulo 4. A data cell with sequence number s leaves on
plane s mod 4.

With TX_STALL_LIMIT above zero, a plane whose credit count has stayed at zero
with cells waiting for TX_STALL_LIMIT consecutive cycles discards its waiting
cells and every new data cell for it, counted in TX_DISCARD{p}, until its
credit count rises above zero, by a credit or a TX_CREDIT write. The
discarded cells keep their sequence numbers.

5.4  Plane receive
------------------

Credits are kept per plane and slice, 32 for each pair (p, k), one for each
slot of bank p of slice k. The link partner sends a cell on plane p to the
sources of slice k only while it holds a credit for (p, k), as four beats in
four consecutive cycles with ``rx{p}_valid`` high and ``rx{p}_first`` high on
beat 0. Each cycle with ``rx{p}_credit[k]`` high returns one credit of (p, k).

A credit is returned for every slot of bank p of slice k that frees, and a
slot frees after its cell has been read out for release or dropped. A credit
is also returned for every cell dropped with a returned credit in Table 4.
A return from the crossbar and one from the slice for the same (p, k) in one
cycle are counted at the top and driven as separate pulses, so none is lost.

.. table:: Table 4. Receive drops

   ============================================================== ========== ============== ===============================
   Cell or beat                                                   Dropped at Counted in     Credit of (p, k)
   ============================================================== ========== ============== ===============================
   beat with first low that continues no cell (a gap ends a cell) crossbar   XBAR_STRAY     none
   dest differs from CARD_ID                                      crossbar   XBAR_MISROUTED returned
   cut short (new first beat or missing beat)                     slice      DROP_SHORT     returned when its slot frees
   no free slot in bank p                                         slice      DROP_NO_SLOT   none, the cell came without one
   seq[1:0] differs from p                                        slice      DROP_PLANE     returned, no slot taken
   class 2 or 3                                                   slice      DROP_CLASS     returned
   ============================================================== ========== ============== ===============================

A cell with several faults is counted once, by the first that applies of
XBAR_MISROUTED, DROP_CLASS, DROP_PLANE and DROP_SHORT, and its credit is
returned once.

6  Configuration
================

A configuration access is an ingress cell with header bit 31 set. Its fields
are in beat 0 and given in Table 5. All other bits, and beat 1, are ignored.

.. table:: Table 5. Configuration access

   ============== ===========================================
   Bits of beat 0 Field
   ============== ===========================================
   31             1, configuration cell
   32             1 write, 0 read
   63:48          address, unit in 15:12 and register in 11:0
   95:64          write data
   111:96         tag
   ============== ===========================================

Every access, a write too, returns exactly one reply cell on egress. Replies
leave in access order, and accesses are carried out one at a time in arrival
order. The reply fields are given in Table 6, and every other bit of the
reply cell is zero.

.. table:: Table 6. Configuration reply

   ============== ============================================================
   Bits of beat 0 Field
   ============== ============================================================
   31             1, configuration reply
   32             write flag of the access
   35:34          status
   63:48          address of the access
   95:64          read data, or for a write the register value after the write
   111:96         tag of the access
   ============== ============================================================

The status codes are given in Table 7.

.. table:: Table 7. Status

   ====== ============================= =========================================
   Status Meaning                       Effect
   ====== ============================= =========================================
   0      done                          read data or value after the write
   1      no such unit or register      read data 0, write ignored
   2      write to a read-only register write ignored, data is the register value
   ====== ============================= =========================================

Unit 0 is the spine, and units 8 to 11 are slices 0 to 3, whose register
address is address[11:0]. Every other unit answers with status 1.

7  Registers
============

The spine registers are listed in Table 8. Widths are in bits, and bits above
the width read 0.

.. table:: Table 8. Spine registers (unit 0)

   ========= ================= ========== ========== ===== ==========================================================
   Address   Name              Access     Reset      Width Content
   ========= ================= ========== ========== ===== ==========================================================
   0x000     ID                RO         0x52535101 32    block identifier
   0x001     CARD_ID           RW         0          6     card number, stamped as source and checked against dest
   0x002     TX_STALL_LIMIT    RW         0          16    cycles before a plane without credits discards, 0 disables
   0x003     SEQ_INJECT        RW         0          9     bit 8 arms, 7:0 flow, bit 8 clears after the injection
   0x010 + p TX_CREDIT0..3     RW         0          8     transmit credit count of plane p
   0x020     INGRESS_CELLS     RW counter 0          32    complete data cells taken on ingress
   0x021     EGRESS_CELLS      RW counter 0          32    data cells sent on egress
   0x022     INGRESS_ERRORS    RW counter 0          16    ingress beats and cells discarded
   0x023     SEQ_PARITY_ERRORS RW counter 0          16    sequence words read with bad parity by stamped cells
   0x024     XBAR_MISROUTED    RW counter 0          16    cells for another card
   0x025     XBAR_STRAY        RW counter 0          16    stray plane beats
   0x030 + p TX_DISCARD0..3    RW counter 0          16    data cells discarded on stalled plane p
   0x040 + p TX_CELLS0..3      RW counter 0          32    cells started on plane p
   ========= ================= ========== ========== ===== ==========================================================

The slice registers are listed in Table 9, one set per slice.

.. table:: Table 9. Slice registers (unit 8 + k)

   ========= ============== ========== ===== ===== ================================================================================================================
   Address   Name           Access     Reset Width Content
   ========= ============== ========== ===== ===== ================================================================================================================
   0x000     TIMEOUT        RW         1000  16    loss timeout in ticks
   0x001     WAIT_LIMIT     RW         8000  16    limit of a wait in ticks, counted while the slice holds no head that a pick acts on (Specification, section 3.8)
   0x002     TICK_PRESCALE  RW         0     16    one tick every N + 1 cycles
   0x003     CONTEXT_RESET  WO         0     4     resets the two contexts of source 16k + N
   0x010     RELEASED       RW counter 0     32    cells released, a far jump's head included
   0x011     LOST_MISMATCH  RW counter 0     32    sequence numbers skipped on a mismatch
   0x012     LOST_TIMEOUT   RW counter 0     32    sequence numbers skipped on a timeout
   0x013     LATE           RW counter 0     32    late and stale cells dropped
   0x014     RESYNC         RW counter 0     32    resynchronisations, far jumps included
   0x015     DROP_NO_SLOT   RW counter 0     16    cells without a free slot
   0x016     DROP_PLANE     RW counter 0     16    cells on the wrong plane
   0x017     DROP_SHORT     RW counter 0     16    cells cut short
   0x018     DROP_CLASS     RW counter 0     16    cells of class 2 or 3
   0x020 + p FREE_SLOTS0..3 RO         32    6     free slots of bank p
   0x100 + c LOSS[c]        RW counter 0     16    losses of context c, c < 32
   ========= ============== ========== ===== ===== ================================================================================================================

The registers behave as follows:

- a counter counts its events, wraps at its width, and takes any written
  value;
- a TX_CREDIT register gains one for each cycle of ``tx{p}_credit`` high and
  loses one at each cell start on plane p, and a write sets it to the
  written value plus that cycle's credit (Table 11);
- SEQ_INJECT with bit 8 set stores the next write-back of flow 7:0 with
  inverted parity, so the flow's next cell reads a parity error, and bit 8
  then clears itself;
- LOSS[c] counts the sequence numbers of context c skipped on a mismatch or a
  timeout;
- FREE_SLOTS counts the free slots of bank p of the slice;
- a write of s to CONTEXT_RESET makes contexts 2s and 2s + 1 of the slice
  (source 16k + s, both classes) unsynchronised in the cycle after the
  write. Their queued cells are then dropped as late, one per pick, and
  counted in LATE, and cells that arrive for them while one of those is
  queued are dropped at the append and counted in LATE. The first cell that
  arrives after the last one has been dropped starts the context again. A
  cell appended in the cycle of the write is classified by the state
  before the write and, when linked, is dropped with the queued cells. A
  cell appended in the cycle in which the reset takes effect, the cycle
  after the write, is also classified by the state before the reset, and
  the reset wins over the append's writes to the context, so a linked cell
  is dropped with the queued cells as well. A decision in that cycle still
  releases or drops its cell, and the reset wins over its write-back, so
  the context is unsynchronised and not parked.
  CONTEXT_RESET reads 0, and the reply to a write carries 0;
- unlisted addresses answer with status 1.

8  Reset and initialisation
===========================

8.1  Reset
----------

``rst_n`` is the only reset, and the block has one clock, so a reset always
takes the whole block and no transfer crosses between clocks. The minimum
reset length is 16 cycles of ``rst_n`` low. A reset works from any state and
at any cycle of a transfer.

While ``rst_n`` is low and until initialisation ends, the ports behave as
follows:

- ``ingress_ready`` is low, so no ingress beat moves;
- ``egress_valid`` and every ``tx{p}_valid`` are low;
- no ``rx{p}_credit`` pulse is driven;
- plane beats and ``tx{p}_credit`` pulses are ignored while ``rst_n`` is low
  and in the first cycle with ``rst_n`` high.

A reset cuts a cell in progress on egress or on a transmit plane, and the
receiver drops it as short. Every register takes its reset value, every
counter clears and every slice context becomes unsynchronised, so the first
cells after the reset resynchronise each context (Haguenau-RSQ Specification,
section 3.7).

8.2  Initialisation
-------------------

After ``rst_n`` rises the block reads and rewrites the 256 sequence words,
two cycles each, and
returns its initial receive credits. The events are given in Table 10.

.. table:: Table 10. Initialisation

   =============================== ========================================================================================
   Time after ``rst_n`` rises      Event
   =============================== ========================================================================================
   first cycle with ``rst_n`` high plane beats and ``tx{p}_credit`` pulses still ignored
   512 cycles                      sequence words read and written back, ``ingress_ready`` low
   within 64 cycles                32 consecutive cycles of every ``rx{p}_credit[k]`` high, the same cycles for all p and k
   after the last sequence word    ``ingress_ready`` rises, egress and transmit start
   =============================== ========================================================================================

The initial sequence number of flow {dest, class} is (dest + class) mod 4.
Each flow keeps its restart epoch through the reset and steps it by one on
its first cell after the reset, so the new run never carries the epoch of
the run before it. The epoch after power-up is undefined. A second reset
that comes before a flow's first cell after the first reset has left on
its plane destroys that cell, and the flow's next run is then two epochs
ahead of the last run that a receiver saw. The rules of the receiver
accept up to two such runs lost whole in a row. The senders and the fabric
must keep the following limits of use (Haguenau-RSQ Specification, section
3.7), beyond which cells can leave out of order or be dropped unlisted:

- a cell does not stay in the fabric while its sender starts three more
  runs of its flow, counting runs lost whole;
- while a receiver follows run r of a flow, from the first cell of run r
  that it takes until it resynchronises on a newer run, the flow does not
  start run r + 4, whether by resets of the block or by parity errors in
  its sequence word. Every run counts, including a run lost whole in the
  sender and a run of which no cell reaches the receiver, so three resets
  of a block in a row, each before a flow's first cell after the previous
  reset has left, four restarts within WAIT_LIMIT, and runs lost on the
  planes followed by restarts can all break it;
- a cell does not stay in the fabric while its flow sends 2^15 more cells.

The link partners have these obligations at a reset of the block:

- on the receive side, the partner clears its credit counts for sending to
  the block and starts from zero, so it sends nothing before the initial
  credits;
- on the transmit side, the partner cancels its pending credit returns and
  then returns one credit for each free buffer, starting after the first
  ``rx{p}_credit`` pulse from the block. The block's transmit credit counts
  start from zero.

A reset of a sender on another card alone is seen as cells of a newer
epoch, on which each of its contexts resynchronises once.

The epochs after power-up are undefined, and a receiver that follows a
flow of the card from before the power-up would drop up to 32,767 of its
cells as late. After a block's power-up, and before its first data cell
leaves on a plane, every other card must therefore write the block's
CARD_ID[3:0] to CONTEXT_RESET of its slice CARD_ID[5:4] (section 7). The
write drops the cells still queued for that source, so it is made when
the card has sent nothing for longer than WAIT_LIMIT, and cells that a
wait still holds then are dropped with them (LATE).

9  Requests that meet
=====================

Table 11 gives the outcome wherever two requests can meet on one address or
resource, or states that the order is free.

.. table:: Table 11. Meeting requests

   ====================================================================== ====================================================================================
   Requests that meet                                                     Outcome
   ====================================================================== ====================================================================================
   two cells of one flow back to back on ingress                          the second header read follows the first write-back, so the cells get consecutive
                                                                          sequence numbers and leave on consecutive planes
   append and pop on one queue in one cycle                               both take effect, and a cell appended to an emptied queue becomes its head
   append to the next plane in the decision cycle                         the context is eligible from the next cycle and is picked in the next pick of its
                                                                          phase
   bank read and row write on one bank                                    never, the fixed frame gives each bank separate read and write cycles
   slot grant and pick                                                    a grant at the slice port in cycle t is used by the pick in t + 1, a slot without an
                                                                          eligible context or without a cell leaves empty, and an eligible context without
                                                                          a grant waits for the next grant of its phase
   configuration write and hardware update of one counter                 the register takes the written value plus the increments of that cycle, so no
                                                                          event is lost
   configuration write to TX_CREDITp and a credit or a cell start on      the register takes the written value plus that cycle's ``tx{p}_credit`` pulse; a
   plane p                                                                start in that cycle spends a credit of the count before the write, so the count
                                                                          never goes below zero, and the write's reply carries the new count
   configuration read and hardware update of one register                 the read returns the value before the update
   two configuration accesses                                             never, accesses are carried out one at a time in arrival order
   write to TIMEOUT or WAIT_LIMIT while a wait runs                       the new value applies to a context at its next scan visit, at most 32 cycles later,
                                                                          and the wait keeps its start time
   write to TICK_PRESCALE                                                 the new value applies to the tick period under way
   configuration access to LOSS[c] and a loss of context c                never in one cycle, since the access is made in an odd frame cycle and decisions
                                                                          count in even ones
   ``tx{p}_credit`` pulse and a cell start on plane p                     both apply, the count gains one and loses one
   crossbar credit return and slice credit pulse for one (p, k)           both are returned, the second in a later cycle
   configuration cell behind a parked data cell                           the configuration cell passes, so its access can be carried out before an earlier
                                                                          data cell leaves
   cells of different slices and configuration replies on egress          the order is free (round robin of the merge), and cells of one context leave in
                                                                          sequence order
   SEQ_INJECT armed and a cell of another flow                            only the next write-back of the named flow is corrupted
   SEQ_INJECT write and a cell of the named flow in the header stage      that cell's write-back or the next one is corrupted, the order is free
   CARD_ID write and cells in flight                                      a cell near the write is stamped or checked with the old or the new value, the
                                                                          order is free
   CONTEXT_RESET write and an append to one of its contexts               the cell is classified by the state before the write and, when linked, is dropped
                                                                          with the queued cells and counted in LATE
   CONTEXT_RESET write and a decision of one of its contexts              never in one cycle, since writes are carried out in odd frame cycles and decisions
                                                                          are made in even ones
   CONTEXT_RESET taking effect and a decision of one of its contexts      the reset takes effect in the cycle after the write, which can be a decision cycle,
                                                                          and has priority over the decision's write-back, so the context ends unsynchronised
                                                                          and not parked, while the decision's release or drop of a cell stands
   CONTEXT_RESET taking effect and an append to one of its contexts       the cell is classified by the state before the reset, with or without a decision in
                                                                          that cycle, and the reset wins over the append's writes, so a linked cell is dropped
                                                                          with the queued cells and counted in LATE
   cell cut short and a pop, dropped head or drop at the append on one    every slot returns to the free list in that cycle, so FREE_SLOTS gains up to three,
   bank                                                                   and each receive credit is returned, those beyond the first in later cycles
   decision that moves E and an append to the same context                the cell is classified against the state read by the decision, and when it is
                                                                          linked behind the new E its queue gets a check mark, so the cell is dropped at a
                                                                          pick in its plane's phase
   decision that writes M and an append that raises M                     the append's raise is applied after the decision's write and compared with the new
                                                                          E, so a cell ahead of a far jump starts the loss wait
   ====================================================================== ====================================================================================

