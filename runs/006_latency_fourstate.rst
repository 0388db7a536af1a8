===============================================
Run 006: latency per slice and four-state reset
===============================================

Two of the project's own checks (Haguenau-RSQ Specification, section 9.4)
were built and run on the RTL of commit ab72659: the latency of each slice
with probes into the hierarchy (``make latency``), and a four-state
simulation of the reset (``make fourstate``). Both pass. Each was also run
once on a bad input and failed as it should.

Latency per slice
=================

``tb/rsq_latency_tb.sv`` drives ``rsq_top`` from its ports alone and reads
probes inside each of ``dut.u_slice0`` to ``dut.u_slice3``. It is built with
Verilator 5.046 from the RTL files of ``design.json`` and the SRAM models.
After a reset of 16 cycles, every context of every slice (32 per slice)
gets four rounds of cells, sequence number 4r + p on plane p, restart-marked
in round 0. Each plane sends only with a receive credit, serves the slices
in turn and leaves 0 to 3 idle cycles between cells, so that rows meet every
cycle of the bank frame. ``egress_ready`` stays high. The run moved 2,048
cells in 4,659 cycles, 128 through each bank, and takes 1 s after a build of
about 55 s with two threads.

Cycle n is the period that rising edge n starts. A signal is in cycle n when
rising edge n + 1 samples it. Table 1 gives where each latency starts and
ends.

.. table:: Table 1. Latency definitions

   ==================== ============================================= ==============================================
   Latency              Start                                         End
   ==================== ============================================= ==============================================
   port to bank write   the cycle in which the first beat of a row    the cycle in which the bank of plane p
                        (beat 0 for row 0, beat 2 for row 1) is on    (``g_plane[p].u_receive.u_bank``) has
                        ``rx{p}_data`` with ``rx{p}_valid`` high      ``enable`` and ``write`` high at the row's
                                                                      address, so the row is stored at the rising
                                                                      edge that ends that cycle
   pick to egress       the cycle d of the pick (``u_release``        the cycle in which beat 0 of the cell is at
                        ``pick_now`` and ``found``) whose decision in the egress port (``egress_valid`` and
                        d + 1 (``decide_valid`` and ``act_release``)  ``egress_first`` high)
                        releases the head
   ==================== ============================================= ==============================================

The receive latency follows the Specification, section 3.2, which bounds the
time from a beat at the port to its write, and takes the first beat of each
row because it waits longest. The second beat of each row is written one
cycle sooner. The release latency counts from the pick, as Table 6 of section
3.5 does. The bench ties every write to its cell by comparing the written row
with the beats seen at the port, and every egress cell to a release decision
of its context and sequence number.

Table 2 gives the measured latencies (``build/verif/latency.txt`` and
``latency.csv``).

.. table:: Table 2. Latency per slice, in cycles

   ====== ====== ===================== ================ ======
   Slice  Cells  Port to bank write    Pick to egress   Bound
   ====== ====== ===================== ================ ======
   0      512    4 to 6                5                6
   1      512    4 to 6                5                6
   2      512    4 to 6                5                6
   3      512    4 to 6                5                6
   ====== ====== ===================== ================ ======

Every bank of every slice shows 4 to 6. From beat 0 at the port to the write
of row 1 a cell takes 6 to 8 cycles, which no bound covers.

Four-state reset
================

``tb/rsq_fourstate_tb.sv`` simulates ``rsq_top`` in Icarus 13 with nothing
initialised, so every register and SRAM word starts unknown. ``rst_n`` is
high for 4 cycles, low in cycles 4 to 19 (the minimum length of 16 cycles)
and then high until cycle 720, past the 256-cycle initialisation. Inputs are
defined throughout, with valids low and ``egress_ready`` high. After the
initialisation one configuration read and one data cell enter on ingress,
and 16 plane cells (one context per slice on each plane) resynchronise their
contexts and leave on egress.

Icarus 13 cannot elaborate a loop variable used as the index of a
multi-dimensional packed array, which ``rsq_crossbar`` and ``rsq_merge`` do.
``scripts/icarus_unroll.py`` therefore writes copies of these two modules to
``build/verif`` with each such loop unrolled into named blocks that hold the
index as a local parameter. The other modules are simulated as written.

The checks at each falling edge are:

- ``ingress_ready``, ``egress_valid``, ``tx{p}_valid``, ``rx{p}_credit[3:0]``
  and ``scan_out`` are known from the cycle in which ``rst_n`` falls, since
  the pin gates them;
- ``egress_first`` and ``tx{p}_first`` are known from 3 cycles after the
  fall (pin register, unit reset, output register);
- ``egress_data`` and ``tx{p}_data`` fail only with unknown bits while their
  valid is high, and are otherwise counted.

The run passed::

   FOURSTATE control outputs known from cycle 7 (3 after rst_n fell) on
   FOURSTATE traffic: 16 plane cells and 1 configuration reply on egress, 1 cell on tx2
   FOURSTATE note: tx0_data unknown with tx0_valid low in 284 cycles, last at cycle 290 (270 after rst_n rose)
   FOURSTATE PASS

Each ``tx{p}_data`` stays unknown while idle until the transmit store first
reads its SRAMs for the one data cell, because the output register loads the
SRAM outputs every cycle. ``egress_data`` was never unknown.

Bad inputs
==========

Each bad input is a patch in ``tests/cases/`` that ``make latency-bad`` or
``make fourstate-bad`` applies to a copy of the RTL under ``build/verif``.
Each target exits 0 when the check fails as it must, and 1 when the check
passes the bad input. Table 3 gives the inputs and the lines printed.

.. table:: Table 3. Checks on bad inputs

   ================================== ================================== =====================================================
   Check                              Bad input                          Outcome
   ================================== ================================== =====================================================
   ``make latency``                   one more register on slice 3's     ``LATENCY FAIL slice 3: port to bank write 7 cycles,
                                      receive inputs in ``rsq_top``      over the bound of 6`` and ``LATENCY FAIL port to bank
                                      (``rsq_latency_extra_station``)    write differs between slices: slice 0 4..6, slice 1
                                                                         4..6, slice 2 4..6, slice 3 5..7``, 6 findings
   ``make fourstate``                 the crossbar's pending credit      ``FOURSTATE FAIL rx0_credit is xxxx at cycle 22 (2
                                      count without its reset            after rst_n rose)``, the same for planes 1 to 3,
                                      (``rsq_fourstate_lost_reset``)     2,797 errors in all
   ================================== ================================== =====================================================

Not checked
===========

- The latency is counted in cycles of the RTL. It shows the same depth in
  all four slices, but not whether the far-bank stations close at 800 MHz,
  which placed and routed timing must show.
- The release latency is measured with ``egress_ready`` high. With
  back-pressure a cell waits in the merge buffer, which the bound does not
  cover.
- In RTL simulation an ``if`` on an unknown takes its else branch, which can
  hide an unknown that a netlist shows. The check runs one reset from an
  unknown state with one traffic pattern. Icarus also warns that processes
  with constant selects are sensitive to whole arrays, which changes no
  result.
