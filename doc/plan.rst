==========================
Haguenau-RSQ Specification
==========================

1  Design
=========

Haguenau-RSQ is the cell sprayer and resequencer of a four-plane switch-fabric
interface chip. One chip sits on each router line card, in a chassis of up to
64 cards. On the transmit side it takes 64-byte cells from the packet
processor, stamps each cell with the next 16-bit sequence number of its flow
and sends it on plane (sequence mod 4). On the receive side it steers the cells
of the four planes to the reorder slice that owns their source card, restores
sequence order per context and merges the four slices onto one egress stream.

The block is built in ASAP7 with one clock of 800 MHz. Each direction carries
one cell every two cycles (204.8 Gb/s), and the four planes together carry
twice that, which is the fabric speedup of two. The ports, header fields and
registers are specified in the Haguenau-RSQ Interface.

The design has two levels. The top level ``rsq_top`` holds the spine logic and
nine SRAMs. The reorder slice ``rsq_slice`` is a hardened partition with four
SRAMs, placed four times from one layout. The units and their estimated
placed cells are listed in Table 1.

.. table:: Table 1. Units

   ======================================= ================ ========= ============================= ===============
   Unit                                    Module           Level     Memories                      Estimated cells
   ======================================= ================ ========= ============================= ===============
   Sprayer                                 ``rsq_sprayer``  top       1 ``fakeram7_256x32``,                  5,500
                                                                      8 ``fakeregfile_64x64``
   Arrival crossbar                        ``rsq_crossbar`` top                                             2,500
   Egress merge                            ``rsq_merge``    top                                             3,500
   Configuration                           ``rsq_config``   top                                             1,000
   Trunk repeaters, clock and hold buffers                  top                                             4,000
   Reorder slice (4 instances)             ``rsq_slice``    partition 4 ``fakeram7_64x256``         22,000 each
   ======================================= ================ ========= ============================= ===============

The total is about 104,000 placed cells and 25 macros. The synthesized top
netlist is about 12,000 cells, because the top trunks, about 640,000 um of
signal wire, receive their repeaters in placement.

The number of classes per source in a slice (``rsq_pkg::SLICE_CLASSES``, 2 to
4, planned 4) sets the contexts per slice to 16 times that value, 32 to 64. It
is fixed after the first synthesis at the value whose cell count comes nearest
22,000 per slice. The figures in this specification are given for 64 contexts.

2  Cells, flows and contexts
============================

A cell is 512 bits. It moves as two 256-bit beats on ingress and egress and as
four 128-bit beats on a plane. The header sits in the low 32 bits of beat 0 and
holds class, destination card, source card, sequence number, a restart mark
and a configuration flag.

A flow is the pair {dest, class}, so the sprayer keeps 256 sequence numbers.
Configuration cells form a separate flow, selected by the configuration flag,
and never reach a plane. A context is the pair {source, class}. Slice k owns
the sources with source[5:4] = k, and the context index inside the slice is
source[3:0] times SLICE_CLASSES plus class. A cell whose class is not below
SLICE_CLASSES is dropped at the slice.

Each plane keeps order per source, and a flow's cells on plane p carry
sequence numbers congruent to p mod 4. The receive queue of one context on one
plane is therefore already in sequence order, and the release loop only has to
choose the plane from which the next cell is taken.

3  Pipelines
============

3.1  Transmit
-------------

Ingress beats are registered at the south edge behind a two-entry skid buffer,
because ``ingress_ready`` is driven from a register. The sprayer stamps a data
cell only when both of its beats have arrived, so a cut cell uses no sequence
number.

The header stage reads the flow's word of the 256x32 sequence SRAM on a
complete data cell and writes the updated word back in the next cycle. The
word layout is given in Table 2.

.. table:: Table 2. Sequence word

   ======= ============= ====================================================
   Bits    Field         Meaning
   ======= ============= ====================================================
   15:0    seq           next sequence number of the flow
   19:16   restart       restart pending, one bit per plane
   20      parity        even parity over bits 19:0
   31:21                 written 0
   ======= ============= ====================================================

The cell's plane is seq[1:0] of the word read, and its header restart bit is
the restart bit of that plane. The write-back stores seq + 1 (65535 wraps to
0), clears the restart bit of the cell's plane and writes good parity. Cells
of one flow are at least two cycles apart, so a read always follows the
write-back of the previous cell of its flow and returns the written value.

A parity error is counted, the value read is used, all four restart bits are
set and the word is rewritten with good parity. The cell itself and the flow's
next cell on each other plane then carry the restart mark. After reset every
word is written with seq = (dest + class) mod 4 and all four restart bits set.
The offset spreads the first cells of flows that are served in turn over the
four planes, because with every flow starting on plane 0 one plane at a time
would take the whole ingress rate and the stream would run at about half rate.

The stamped cell travels north at 256 bits through transport stations to the
transmit store. The eight ``fakeregfile_64x64`` form one store of 64 cells.
SRAM pair q (SRAMs 2q and 2q+1) holds bits 128q+127:128q of every cell, so
beat 0 is written into pairs 0 and 1 and beat 1 into pairs 2 and 3, and every
cell is written at the full ingress rate whatever its plane. A free list hands
out cell indices, and each plane keeps a queue of at most 16 of them, so one
plane without credits never takes the whole store.

A counter t runs modulo 4 from reset. Plane p reads pair (t + p) mod 4 in cycle
t and starts a cell only in a cycle where (t + p) mod 4 = 0, so beat b of a
cell comes from pair b and no two planes read one SRAM in one cycle. A cell
starts only while the plane's transmit credit count is above zero, and the
count is decremented at the start.

A data cell whose plane queue is full moves to a one-cell parking register.
Configuration cells pass it, and data cells behind it wait with
``ingress_ready`` low. With TX_STALL_LIMIT above zero, a plane that has held
a zero credit count and a non-empty queue for TX_STALL_LIMIT consecutive
cycles is stalled. Its queued cells, the parked cell if it is for that plane
and every new data cell for it are then discarded and counted, until a credit
for the plane arrives. The discarded cells keep their sequence numbers, so the
receiver sees them as lost. Without this limit a second data cell behind the
parked one would hold ingress and with it every configuration access.

3.2  Receive
------------

The receive stations are listed in Table 3, counted from the cycle in which a
beat is at the plane port.

.. table:: Table 3. Receive stations

   ======== ================================ ===============================================
   Station  Place                            Action
   ======== ================================ ===============================================
   R0       north edge of the spine          port register
   R1       crossbar, north end of the spine slice select from source[5:4] of beat 0, held
                                             for beats 1 to 3, misroute and stray checks
   R2       slice edge                       partition input register
   R3       beside bank p                    beat pairing, slot from free list p on beat 0
   W        bank p                           row 0 from R3 (beat 0) and R2 (beat 1), row 1
                                             from R3 (beat 2) and R2 (beat 3)
   ======== ================================ ===============================================

Row 0 is ready in cycle 4 and row 1 in cycle 6. The bank's fixed frame of
section 3.4 delays a row by at most two cycles, so every beat is written 4 to 6
cycles after it was at the port, against a bound of 6. No station can be
added, and the depth is the same for all four slices. Slot s of bank p holds
row 0 at address 2s and row 1 at address 2s + 1.

The crossbar drops a beat with the first flag low that does not continue a
cell, and drops all four beats of a cell whose dest differs from CARD_ID. The
slice drops a cell cut short, a cell that finds no free slot, a cell whose
seq[1:0] differs from its plane and a cell whose class is out of range. Each
drop is counted, and the credit handling of each is given in the Haguenau-RSQ
Interface, section 5.4.

3.3  Linking
------------

A cell is appended to queue (context, p) after its row 1 write, in one fixed
frame cycle per plane, so a slice makes at most one append per cycle and a
release never reads a row before it is linked. The append cycles follow from
the write cycles of section 3.4 and are listed in Table 4.

.. table:: Table 4. Append cycle per plane

   ======= ================= ===================
   Plane   Bank write cycles Append frame cycle
   ======= ================= ===================
   0       0, 1              2
   1       2, 3              0
   2       0, 1              3
   3       2, 3              1
   ======= ================= ===================

An append also updates the context's highest linked sequence number M when
the cell is within the window ahead of E and ahead of M, and it feeds the
resynchronisation rules of section 3.7. A popped slot is freed once its row 1
has been read, and each freed slot returns one receive credit.

3.4  Bank port frame
--------------------

Each bank is single-ported and runs a fixed four-cycle frame. A frame counter
f is reset in all slices together, and each slice's counter runs one cycle
behind the top's, because the slice reset is registered once more. The frame
is given in Table 5.

.. table:: Table 5. Bank frame

   ====== ============ ============ =================== =============
   f      Banks 0, 2   Banks 1, 3   Picks               Appends
   ====== ============ ============ =================== =============
   0      write        read row 0   none                plane 1
   1      write        read row 1   planes 0 and 2      plane 3
   2      read row 0   write        none                plane 0
   3      read row 1   write        planes 1 and 3      plane 2
   ====== ============ ============ =================== =============

A row waits for its bank's next write cycle, and writes never wait for reads.
A full-rate plane writes two rows every four cycles, which leaves its bank one
release every four cycles, equal to its arrival rate. A pick is made every
second cycle, and the successive planes of one context fall in successive
picks, so a bank read never meets a row write.

3.5  Release loop
-----------------

Each slice keeps per context the expected sequence number E, the highest
linked sequence number M, a synchronised flag, the resynchronisation state
(lowest candidate R, highest candidate X, planes seen), per plane a linked
queue (head, tail, non-empty, marked cell pending), two timer counts and a
loss counter. Per slot it keeps the next pointer, seq[15:2] and the restart
mark of the cell.

The loop is given in Table 6, counted from the pick in cycle d.

.. table:: Table 6. Release loop

   ====== ==========================================================================
   Cycle  Action
   ====== ==========================================================================
   d      64-context round-robin pick among eligible contexts of the phase, only
          with a registered ``slot_grant``. The winner is marked in flight, which
          clears its eligibility in the same cycle.
   d+1    Context state read, decision, write-back of E, queue and timers.
          Speculative read of row 0 of the head slot of queue (c, E mod 4).
   d+2    Row 0 into the slice output register, read of row 1.
   d+3    Beat 0 at the slice port and into the merge input register. Beat 1
          into the slice output register.
   d+4    Beat 0 into the egress output register.
   d+5    Beat 0 at the egress port, beat 1 in d+6.
   ====== ==========================================================================

The latency from the pick to beat 0 at the egress port is 5 cycles, against a
bound of 6. A context can be picked again in d+2, which is the next pick and serves the
other phase, and so the plane of E + 1. A single context therefore sustains
one cell every two cycles.

A context is eligible when it is not in flight and the queue of plane
E mod 4 holds a head that can be decided, its timer has expired or its
resynchronisation fire condition holds. A head that waits for the fire
(section 3.7) cannot be decided. Eligibility is recomputed every
cycle from the stored state and the in-flight mark, so a cell appended in the
decision cycle is seen in the next cycle.

3.6  Release decision
---------------------

The decision at d+1 works on the head h of queue (c, q) with q = E mod 4,
diff = (h - E) mod 2^16 and the window W = 1024. It is given in Table 7.

.. table:: Table 7. Release decision

   ======================================================= ============================= ========================
   Condition                                               Action                        Counted in
   ======================================================= ============================= ========================
   head unmarked behind a pending marked cell, not in      drop head, E kept             LATE
   resynchronisation
   diff = 0                                                release head, E + 1           RELEASED
   0 < diff < W                                            skip E, E + 1, head kept      LOST_MISMATCH, LOSS[c]
   W <= diff <= 2^16 - W                                   none (resync candidate)
   diff > 2^16 - W                                         drop head, E kept             LATE
   queue empty, timer expired, not in resynchronisation    skip E, E + 1                 LOST_TIMEOUT, LOSS[c]
   resynchronisation fire                                  E = R, M = X, no cell         RESYNC
   ======================================================= ============================= ========================

A skip, drop or fire uses its egress slot without a cell. A marked head clears
the queue's marked-pending flag when it is popped and is compared with E like
any other head.

3.7  Resynchronisation
----------------------

A context resynchronises once for each restart of its sender or of itself.
The candidates are these appended cells:

- any cell while the context is unsynchronised, which is the state of every
  context after a slice reset;
- a cell with the restart mark;
- an unmarked cell with (h - E) mod 2^16 in [W, 2^16 - W] while the context is
  synchronised.

The first candidate puts the context into resynchronisation with R = X = h
and the cell's plane as the only plane seen, and restarts the timers. Each
further candidate takes R down and X up, both compared modulo 2^16 within a
window W of each other, and adds its plane to the planes seen. An unmarked
cell appended behind a marked cell of the same queue during
resynchronisation updates X only.

During resynchronisation an unmarked head with diff < W or diff > 2^16 - W is
still decided by Table 7, so cells of the old run drain in order and late
cells drop. A marked or far-ahead head waits for the fire, and the timers
count toward the fire, never toward a loss.

The fire takes place when all four planes have been seen or the timer expires.
It sets E = R, M = X and the synchronised flag, and leaves resynchronisation.
Unmarked heads that still sit in front of a marked cell are then dropped as
stale by the first row of Table 7. These rules deliver a restarted flow once
and in order when restart marks arrive on all four planes, and they also
deliver the first cells of a restart whose marked cells do not arrive on the
expected plane, because such a cell is a candidate with its own timer.

3.8  Timers
-----------

The loss wait runs while the context is synchronised, not in
resynchronisation, queue E mod 4 is empty and 0 < (M - E) mod 2^16 < W, so
that only a cell held ahead of E can start it and a stale or duplicate cell
never does. The resynchronisation wait runs during resynchronisation. Both
restart from zero when E moves, when queue E mod 4 becomes non-empty and on
entry into resynchronisation.

A tick occurs every TICK_PRESCALE + 1 cycles. On each tick of a running wait
the two counts advance as follows:

- T_wait counts every tick and is compared with WAIT_LIMIT;
- T_free is held at zero while bank (E mod 4) of the slice is full and counts
  otherwise, and it is compared with TIMEOUT.

The timer has expired when T_free >= TIMEOUT or T_wait >= WAIT_LIMIT. Both
counts saturate at 65535. While a bank is full the missing cell can be held
in the fabric by the block's own credits, so TIMEOUT only counts while the
bank has room, and it restarts from zero when a slot frees. WAIT_LIMIT only
breaks a wait across full shared banks, where cells that wait on one plane
hold back another plane's credits.

3.9  Egress merge
-----------------

The merge offers one egress slot every two cycles, alternating between the
two pick phases, and times it so that the registered grant reaches a slice
one cycle before its pick. A grant at the slice port in cycle t gives a pick
in t + 1, and beat 0 leaves the slice port in t + 4 and beat 1 in t + 5.

Each slice sends one pulse on ``slot_request[phase]`` for every context that
becomes eligible in that phase, and queues pulses that coincide. The merge
keeps a count per slice and phase, less its grants, and grants round robin
among the slices and the configuration unit whose count for the slot's phase
is above zero. With no count above zero the slot goes to the slice served
last, so a single context that becomes eligible again two cycles after its
pick loses no slot to the loop delay.

The merge keeps a four-cell buffer and offers a slot only when the buffer can
take every cell of the slots in flight even if ``egress_ready`` falls. With
``egress_ready`` high, cells pass the buffer in the same cycle.

3.10  Configuration
-------------------

Configuration cells leave the ingress path in arrival order for the
configuration unit, which carries out one access at a time. Spine registers
are accessed directly. Slice registers are reached over each slice's
configuration bus, registered at both ends, and the slice answers every
access, a write too, with a one-cycle ``cfg_rvalid`` at most 8 cycles after
``cfg_valid``. The reply cell joins the merge as its fifth requester. The cell
formats and the register map are given in the Haguenau-RSQ Interface,
sections 6 and 7.

4  Floorplan
============

4.1  Die and spine
------------------

The die is a rectangle of about 310 by 420 um. A vertical spine of about
80 um runs through its middle. Its width is set by the 1,060 north pins and
about 1,400 vertical trunk signals (receive broadcast, release outputs of the
north slices, transmit transport). From north to south the spine holds these
groups:

- the plane ports in plane order, the R0 and R1 registers and the transmit
  output registers;
- the eight transmit store macros in pair order, since every plane reads all
  four pairs in turn and takes its beats from each;
- the broadcast trunk and its transport stations;
- the sequence SRAM, the sprayer header stage, the configuration unit and the
  merge;
- the ingress and egress registers at the south edge.

4.2  Partitions
---------------

The partitions sit two on each side of the spine. Table 8 gives their places.

.. table:: Table 8. Partition places

   ========= ======== =============== ==================
   Instance  Place    Orientation     Sources
   ========= ======== =============== ==================
   u_slice0  NW       R0              0 to 15
   u_slice1  NE       MY              16 to 31
   u_slice2  SW       R0              32 to 47
   u_slice3  SE       MY              48 to 63
   ========= ======== =============== ==================

The east pair mirrors the west pair, so every partition's pins face the spine.
A partition is about 110 by 194 um. Its height is set by the column of four
banks (4 x 46.8 um), and its width by the flop inventory of about 10,800 scan
flops at 64 contexts at 54% utilization. The outline is fixed from the real
cell count at RTL freeze.

The channel between the north and south partitions is 10 um wide (at most
12 um). A channel of about 8 um along the south edge under the SW partition
carries the clock trunk from the corner pin to the spine.

4.3  Macro columns
------------------

Inside a partition the four banks stand in one column along the outer edge,
plane 0 at the north, and the logic lies between the banks and the spine
edge. The ``fakeram7_64x256`` has its pins on its west side, so the banks are
placed MY in the partition, which puts their pins toward the spine edge in
every one of the four places.

At the top, the eight ``fakeregfile_64x64`` stand in one column in pair order
in the north half of the spine, and the ``fakeram7_256x32`` stands beside the
header stage in the south half. Their pins face the spine's centre line.

4.4  Pin edges
--------------

The top pins are placed as follows:

- north edge, over the spine: the receive and transmit ports of planes 0 to 3
  in order from west to east, receive p beside transmit p;
- south edge: ingress, egress, reset and scan, over the spine;
- south edge at the west corner: ``clk``, beside the chip's clock generator.

Every partition port sits on the spine-facing edge and is registered within
about 10 um of its pin, so every path between the levels runs from register
to register. The receive pins of plane p sit at the height of bank p. The
release, slot, configuration, clock, reset and scan pins sit at mid-height.

4.5  Layers
-----------

Partitions route signals on M1 to M6, with pins on the horizontal layers M4
and M6. The top routes signals on M1 to M7, with its north and south pins on
the vertical layers M5 and M7. M8 and M9 carry power only.

5  Clocking
===========

5.1  Tree
---------

There is one clock, ``clk``, with a period of 1.25 ns in mode ``func`` and
10 ns in mode ``shift``. The trunk runs from the corner pin east in the south
channel to the spine, north to the die centre, and from there in an H to the
four partition clock pins and the spine's taps. SRAM clock pins hang on the
register tree. The top tree is balanced to each partition's own measured
insertion delay, so both levels meet at the partition registers with one skew
budget.

5.2  Insertion estimate
-----------------------

The insertion budget is estimated from rectilinear lengths on the die, as in
the reference document "Manhattan and Chebyshev distances", section "VLSI
Routing and Wire-Length Models". The trunk runs on M7 at the top and on M6 in
the partition, with large LVT drivers (``BUFx12f`` or ``INVx8`` class), which
give 0.38 to 0.49 ps/um at SS. The estimate in Table 9 uses 0.5 ps/um.

.. table:: Table 9. Clock insertion estimate

   ================================== =========== ==============
   Segment                            Length      Delay at SS
   ================================== =========== ==============
   corner pin to die centre           360 um      180 ps
   die centre to partition clock pin  150 um      75 ps
   partition pin to farthest sink     202 um      101 ps
   clock gate and leaf buffers                    100 ps
   total                                          456 ps
   ================================== =========== ==============

The total is 456 ps against a limit of 595 ps from the corner pin. A
``BUFx4`` tree on M5 runs at about 0.8 ps/um and would reach about 670 ps,
over the limit, so the layer and driver class are part of the design. The
0.5 ps/um figure is an estimate until the first clock tree measures it.

5.3  Skew and hold
------------------

Skew is at most 100 ps across both levels. The northeast partition and the
north ports sit at the far end of the corner-fed tree, and paths between the
spine and a partition share the tree only up to the die centre, so 5% OCV
applies to about 300 ps of separate tree on each side. Hold is fixed at the
slice and top port registers, and the hold buffers are counted in Table 1.

6  Power
========

The top grid is a mesh on M8 and M9 fed from a flip-chip bump array, modelled
as source points on M9 at a pitch of 40 um per rail, with M7 straps down to
the partitions' M6 straps. A partition has M1 and M2 rails and M5 and M6
straps, and its M6 straps are its supply pins.

The static drop limit of 3% of 0.63 V per rail is shared between the levels,
because their drops add. Table 10 gives the split and the macro power taken
for the analysis.

.. table:: Table 10. IR drop split and macro power

   ============ ========== =========== ===================================== ============
   Level        Drop limit Drop (mV)   Macros                                Macro power
   ============ ========== =========== ===================================== ============
   partition    1%         6.3         4 ``fakeram7_64x256`` at 3 mW         12 mW each
   top          2%         12.6        9 other SRAMs at 1 mW                 9 mW
   ============ ========== =========== ===================================== ============

7  Test and reset
=================

Scan is full, with ``SDFH`` flops, which have only a QN output, so the chains
invert. Clock gates are ``ICGx*`` cells behind the ``rsq_clock_gate``
wrapper, with SE tied to ``scan_en``. Each slice has 4 chains and the top 4
of its own. Top chains 4k to 4k+3 run through slice k and chains 16 to 19 are
the top's own. Mode ``shift`` holds ``scan_en`` at 1 at 100 MHz, and mode
``func`` holds it at 0.

No flop has an asynchronous reset. ``rst_n`` is registered at the top, and
each slice registers the top's reset again at its edge, so a slice leaves
reset one cycle after the spine. The block has one clock and one reset, so a
reset always takes the whole block. The minimum reset length of 16 cycles
covers the two reset registers, the four beats of a plane transfer and the
configuration answer of up to 8 cycles, with margin. The behaviour at the
ports during and after reset is given in the Haguenau-RSQ Interface,
section 8. Scan shift leaves the state undefined, so a reset follows every
return to mode ``func``.

8  Budgets
==========

8.1  Station budget
-------------------

A station has about 1,000 ps for logic and wire. The 1,250 ps period loses
30 ps of setup uncertainty, about 70 ps for clock-to-output and setup, the
100 ps skew allowance and about 50 ps for 5% OCV on the separate clock paths.
Cell area is counted with scan flops, utilization is cells, taps and macros
over the core, and SLVT cells are at most 32% of all cells.

8.2  Wire lengths
-----------------

The longest rectilinear wire of each long station is given in Table 11. The
lengths come from the floorplan of section 4, and the delays assume repeated
wires on M5 to M7.

.. table:: Table 11. Station wire lengths

   ======================================================= ========== ============
   Station                                                 Length     Wire delay
   ======================================================= ========== ============
   R1 (plane 3) to SW plane 3 receive pins                 475 um     240 ps
   R2 and R3 to far bank write pins                        100 um     80 ps
   far bank read data to slice output register             160 um     130 ps
   NW or NE slice output to merge input register           325 um     165 ps
   ingress header stage to transmit store, per station     200 um     100 ps
   ======================================================= ========== ============

The receive path has no spare station (section 3.2), and the release path has
one cycle of spare latency (section 3.5).

8.3  Longest logic path
-----------------------

The 64-context pick is the longest logic path. It forms eligibility AND NOT
in-flight, runs a two-level round robin in 8 groups of 8, decodes the winner
and clears its eligibility, all in one cycle. Nothing else in the loop may be
added to this cycle, and the state read waits for the registered winner.

8.4  Slice port budgets
-----------------------

The slice is hardened once and placed four times, so each port budget must
hold in the worst of the four places. Every slice port is registered within
about 10 um of its pin, and on the top side it connects to one station
register in the spine. The budget of a slice input is the top's part of that
station: clock-to-output of the spine register plus the top's wire to the
pin, counted from the mean clock arrival at the slice registers. The budget
of a slice output is the top's wire from the pin to the spine register plus
its setup. The slice keeps the rest of the 1,000 ps station, which covers its
pin wire and port register.

The budgets in Table 12 are derived from the top's stations in this way. The
wire lengths are estimates from the floorplan, and the budgets are to be set
from the first placement.

.. table:: Table 12. Slice port budgets

   ========================================================= ======================= =============== ==========================================
   Ports                                                     Spine station           Top wire (est.) Budget
   ========================================================= ======================= =============== ==========================================
   ``rx_valid``, ``rx_first``, ``rx{p}_data``                R1 (crossbar)           475 um (SW, SE) input, to be set from the first placement
   ``rx_credit``                                             credit merge, north end 335 um (SW, SE) output, to be set from the first placement
   ``out_valid``, ``out_first``, ``out_data``                merge input             325 um (NW, NE) output, to be set from the first placement
   ``slot_request``                                          merge                   325 um (NW, NE) output, to be set from the first placement
   ``slot_grant``                                            merge                   325 um (NW, NE) input, to be set from the first placement
   ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata`` configuration           290 um (NW, NE) input, to be set from the first placement
   ``cfg_rvalid``, ``cfg_rdata``                             configuration           290 um (NW, NE) output, to be set from the first placement
   ``rst_n``                                                 top reset register      340 um (NW, NE) input, to be set from the first placement
   ``scan_en``, ``scan_in``, ``scan_out``                    scan chain ends                         mode ``shift`` only
   ========================================================= ======================= =============== ==========================================

9  Verification
===============

9.1  Models
-----------

The message protocol and the release pipeline are model-checked with Rumur
before the slice RTL is written, and ``make model`` runs both outside CI. Both
check ownership of slots, data, order and deadlock at the smallest size at
which requests collide.

``rsq_messages`` follows one flow from one sprayer to one context over four
lossy in-order planes, with banks shared with other contexts' cells, egress
stalls of any length, and one sender and one slice restart. Sequence numbers
run modulo 16 with W = 5, each bank has 2 slots and TIMEOUT and WAIT_LIMIT are
1 and 2 ticks. It leaves out the transmit store and transmit credits, the
crossbar and its drops, cut cells, the pipeline timing of the slice, the
prescaler, the counters, the configuration path and the cells of other
contexts, which are only counted per bank. It takes WAIT_LIMIT as long enough,
so it does not show that egress stalls shorter than WAIT_LIMIT never reach it.

``rsq_release`` follows the release pipeline cycle by cycle with the pick,
the context state, the linked queues and the bank frame of section 3.4, with
only the stalls and bypasses of section 3. It checks the decision-cycle
append of section 3.5 and the sustained rate of one context.

9.2  Reference model and testbench
----------------------------------

A reference model in the testbench (``rsq_ref``) gives the expected egress
stream, counters and credits for any traffic. The self-checking top-level
testbench is written from this specification and the Haguenau-RSQ Interface
by an engineer other than the RTL's author. It has the runs of Table 13,
each selected by ``+test=NAME``, under 40 seconds together.

.. table:: Table 13. Testbench runs

   ============ ==================================================================
   Run          Traffic and checks
   ============ ==================================================================
   workload     sustained random traffic in both directions, throughput figures
                and activity for power
   single       one context at full rate on all planes, one cell every two cycles
   uneven       one heavy slice and three light ones, egress throughput
   reorder      cells of one context arriving out of plane order, appends in the
                decision cycle
   loss         lost cells, skips by mismatch and by timeout, counters
   idle_dup     a duplicate and a late cell into an idle flow, no loss counted
   stall        ``egress_ready`` low for several TIMEOUT periods, no loss
   resync       sender restart, receiver restart and injected parity error
   misroute     cells for another card and stray beats, credits returned
   credits      transmit credits withheld on one plane, credit counts read,
                stall discard
   config       every register, status codes and access against hardware update
   reset        reset alone, in mid-traffic, at 16 cycles, access in the first
                cycle after reset
   ============ ==================================================================

The workload run prints ``FIGURE ingress_cells_per_kcycle`` and ``FIGURE
egress_cells_per_kcycle``, 1,000 times the whole cells moved over the cycles
from the first to the last counted beat. The target of one cell every two
cycles is 500.

9.3  Own scripts
----------------

The project's own scripts measure what the sign-off command does not:

- latency per slice, from the plane port to the bank write and from the pick
  to the egress port, in the testbench;
- a scan shift simulation through every chain;
- a four-state simulation (Icarus) in which no control output is unknown after
  reset;
- flat timing across both levels with the extracted parasitics of each;
- clock insertion from the corner pin and skew across both levels;
- utilization, keep-outs, pin sides, macro orientation, chains and routing
  layers of the placed design (``scripts/check_slice_floorplan.tcl`` and
  ``scripts/check_top_floorplan.tcl``);
- the SLVT share of each level.

10  Open points
===============

The following items are not built or not yet measured:

- SLICE_CLASSES and the partition outline, fixed after the first synthesis
  and at RTL freeze;
- the slice port budgets of Table 12, set from the first placement;
- the first clock tree, which measures the 0.5 ps/um trunk figure and the
  insertion estimate of Table 9;
- the latency measurement per slice;
- the sizes of ``rsq_release`` and what it leaves out, recorded with its first
  result;
- the repeater count of the top after placement against the 4,000 of Table 1;
- static IR drop at both levels against the split of Table 10;
- flat timing across both levels and hold between the spine and the
  partitions at the fast corner.
