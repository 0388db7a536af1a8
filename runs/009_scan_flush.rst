=========================
Run 009: scan shift flush
=========================

The scan shift simulation of the Haguenau-RSQ Specification, sections 7 and
9.4, was built and run on the netlists of the stitched, placed databases of
both levels (``7_place``, written at 06:27 UTC). The final netlists did not
exist yet. Every chain of both levels flushes, and the check failed as it
should on two faulty copies of the slice netlist.

Method
======

``scripts/scan_flush.py`` reads the netlist of a level (for ``rsq_top``
together with the slice netlist, which defines ``rsq_slice``). It traces each
chain from ``scan_out[n]`` back to ``scan_in[n]`` through buffers, inverters,
SDFH flops and, at the top, the slice chain that the chain enters. The trace
gives the length in flops and the inversion. It fails on a chain that ends
anywhere else, on a port without a driver, on a flop that is on no chain or
on two, on a flop or latch without scan, and on a scan enable (flop, clock
gate or slice) that is not driven from ``scan_en`` through buffers.

The shift simulation uses Verilator 5.046 with ``tb/rsq_scan_flush_tb.sv``.
Standard cells are built from the kit's SS Liberty files of the L, R and SL
flavours by Yosys ``read_liberty``. That leaves out the clock gates, so the
script writes a model of each ``ICGx*`` cell that the netlist uses, with the
enable latch open while CLK is low. The SRAMs take the project's models in
``models/``. The clock runs at 100 MHz, ``scan_en`` is 1 and ``rst_n`` is
held at 0 (asserted), since reset acts only through the D inputs that shift
must ignore. The other inputs are 0 and the initial state is random.

Each chain gets zeros for ``fill`` cycles (the longest traced chain plus
64), one marker bit, 2 x ``fill`` bits of its own pseudo-random sequence and
``fill`` zeros again. The marker's arrival at ``scan_out`` measures the
length, the level of the flushed zeros measures the inversion, and every
later output bit is compared with the input delayed by that length. A chain
passes when the measured length and inversion equal the traced ones and no
bit differs. The report is ``build/scan/NAME.txt`` and the script exits
with 1 on any failure, including one in building or running the simulation.

Results
=======

Table 1 gives the placed chains. All inversions are 1: each chain holds an
odd number of flops and no inverter.

.. table:: Table 1. Placed chains (``make scan-flush-placed``)

   ========== ====== ============================================ ======= ======= ======
   Level      Chains Length (flops)                               Build   Run     Result
   ========== ====== ============================================ ======= ======= ======
   rsq_slice  4      2,803 each (11,212 flops)                    57 s    0.5 s   pass
   rsq_top    20     chains 0 to 15: 2,803 through ``u_slice0``   159 s   1.5 s   pass
                     to ``u_slice3``; 16 to 19: 1,889 each
                     (7,556 top flops)
   ========== ====== ============================================ ======= ======= ======

Each run shifts 11,470 cycles. The slice's chains carry 3 to 6 buffers, and
the top adds 2 or 3 on each path through a slice and 2 to 13 on its own
chains. The placed netlists have no clock tree. A copy of the slice netlist
with 0 to 3 buffers on every clock pin (17,934 buffers) also passed, so the
simulation orders buffered and gated clocks correctly.

The first trial used the databases of 03:06 UTC, placed before the chains
were stitched, and failed on every chain of both levels::

    trace: net _43041_ comes from TIELOx1_ASAP7_75t_L _78288_.L, not a buffer, inverter or scan flop
    FAIL rsq_slice: 11212 scan flops on no chain, first \frame[0]$_SDFF_PN0_

A bench that kept one queue per chain saw the same wrong outputs on all 20
top chains. Verilator 5.046 mixes up the entries of an unpacked array of 20
queues (4 worked), so the bench keeps one queue of words, one word a cycle.

Faulty netlists
===============

``tests/cases/scan_flush_faults.py`` (``make scan-flush-cases``) makes two
copies of the slice netlist in ``build/scan/cases``, each with one fault on
the flop halfway through the file, and passes when both copies fail. Table 2
gives what the check printed.

.. table:: Table 2. Faults on ``u_queues.g_bank[3].g_slot[24].next_register[1]``

   ================================ ==========================================================
   Fault                            Printed
   ================================ ==========================================================
   SI joined to the flop's own D    ``trace: net _20454_ comes from NOR2x1_ASAP7_75t_R``
                                    ``_49082_.Y, not a buffer, inverter or scan flop``;
                                    ``1332 scan flops on no chain``; ``flush: 2902 of 8852``
                                    ``bits differ, the first at cycle 2618``
   CLK tied low                     trace passes (2,803); ``flush: the marker never came out``
   ================================ ==========================================================

Both ended in ``SCAN FLUSH FAIL rsq_slice`` with exit code 1. The second
fault leaves the chain's structure intact, so only the simulation catches
it.

Not checked
===========

The simulation has no delays and two states, so shift timing and hold are
left to the static timing of mode ``shift``, and an unknown value cannot
show. Capture is not simulated. The final netlists, with the clock tree, hold
buffers and fill, have not been run yet.
