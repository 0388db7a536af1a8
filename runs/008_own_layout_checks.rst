===================================================
Run 008: own flat timing, clock and layout checks
===================================================

Three checks of the project's own stand after the sign-off runs of both
levels (``make checks``). ``scripts/flat_timing.tcl`` links ``rsq_top`` flat
with its four slices in sta, reads the top's parasitics and the slice's under
each instance, and reports setup and hold in each mode and corner, with the
worst paths overall and across the slice boundary.
``scripts/clock_tree_check.tcl`` walks the clock from the ``clk`` pin through
both levels and measures insertion, skew and, where the constraints limit it,
clock slew. ``scripts/layout_figures.tcl`` measures partition utilization,
the channels around the partitions and the SLVT share. Each writes a short
report to ``build/checks/NAME.txt`` and fails on a miss or when it cannot
run.

No final database or sign-off run existed yet, so the checks were developed
on the placed databases of both levels, the slice's clock tree database from
the flow (``4_cts``), and a top with a trial tree built in a scratch session,
all with placement-estimated parasitics. Figures from the trial top tree are
not the design's and are not recorded.

Layout figures
==============

Table 1 gives the figures of the placed databases (``7_place``) of both
levels. The check fails on the two north strips, which the floorplan draws at
14 um (Haguenau-RSQ Specification, section 4.1) and which the check holds to
the 12 um channel limit like every other gap between a partition and the die
edge. ``CHECKS_CHANNEL_EDGES`` names the edges that are held.

.. table:: Table 1. Layout figures after placement

   ================================== ============ ============ =======
   Figure                             Measured     Limit        Result
   ================================== ============ ============ =======
   Partition utilization              54.59 %      50 to 58 %   pass
   Channels between partitions        9.90 um      12 um        pass
   South channel                      8.06 um      12 um        pass
   West and east margins              5.00 um      12 um        pass
   North strips                       14.03 um     12 um        miss
   SLVT share, rsq_slice              11.78 %      32 %         pass
   SLVT share, rsq_top                4.08 %       32 %         pass
   SLVT share, chip (4 slices)        10.74 %      32 %         pass
   ================================== ============ ============ =======

Clock tree
==========

On the placed databases every level stops at the structure check::

    MISS no clock tree in top u_slice0 u_slice1 u_slice2 u_slice3: clk reaches
    their clock pins through no buffer or inverter

With the slice's flow tree (539 buffers and 835 clock gates in each copy) the
registers of one slice spread by 103.9 ps at the slow corner and 88.8 ps at
the fast one, with estimated parasitics, against 100 ps for both levels
together. This is an estimate until the routed slice is measured, but it
leaves the top tree no share of the skew budget.

Arrivals are taken midway between the early and the late arrival, which is
the tree's own delay without the 5% derates, and count from the ``clk`` pin.
The constraints set no ``set_max_transition -clock_path`` today, so the slew
listing is not written. Skew counts register clock pins only, and insertion
counts the SRAM clock pins too.

Flat timing
===========

A session with the constraints as written, 5% derates and clock reconvergence
pessimism removal (CRPR), passed 23 GB within 7 minutes on the trial top tree,
whose insertion of several nanoseconds leaves CRPR nothing to prune, and the
kernel ended a concurrent routing job for memory. Each session now runs under
a memory cap (``CHECKS_MEMORY_GB``, 20 by default) and does not start while
the machine has less free. The port budgets in the constraints need clock
arrivals only, so they are read with CRPR off, and CRPR is switched on for
the slack. With the derates set to 1.0 in a scratch copy of the constraints,
a session took 4.5 minutes and 5.9 GB at 265,533 leaf instances, and the
reports came out complete (worst paths, paths across the boundary, full paths
in ``build/checks/flat_timing/MODE_CORNER.paths``).

OpenSTA passes no rising edge through an ASAP7 clock gate whose SE is held
at 1, so in mode ``shift`` 9,646 of the slice's 11,216 register clock pins
were first seen without a clock. The sessions therefore cut every clock
gate's SE pin from ``scan_en`` before the constraints are read. In mode
``shift`` the clock check then found a rising edge at every register.

Bad inputs
==========

Each check was run on inputs that must fail it. Table 2 lists them with the
first line that each session reported.

.. table:: Table 2. Checks on bad inputs

   ======================== ============================================ ==================================================================
   Check                    Input                                        Reported
   ======================== ============================================ ==================================================================
   ``check-flat-timing``    ``tests/cases/checks_unreadable.lib`` among  ``CANNOT RUN library tests/cases/checks_unreadable.lib not read:
                            the libraries                                Error: 164 ... line 12, syntax error``
   ``check-flat-timing``    the bank's Liberty left out                  ``CANNOT RUN 16 instances without a Liberty cell, first
                                                                         u_slice0/g_plane[0].u_receive.u_bank.u_ram (fakeram7_64x256)``
   ``check-flat-timing``    no slice parasitics                          ``CANNOT RUN missing file build/signoff/rsq_slice/parasitics/SS.spef``
   ``check-flat-timing``    the bank's Liberty left out, before the      ``MISS 8384 loaded drivers without parasitics``
                            check on unlinked instances existed
   ``check-flat-timing``    less free memory than the cap                ``CANNOT RUN: 25 GB of memory available, a session may take 60 GB``
   ``check-clock-tree``     the placed netlists of both levels           ``MISS no clock tree in top u_slice0 u_slice1 u_slice2 u_slice3``
                            (every mode and corner)
   ``check-clock-tree``     ``tests/cases/checks_clock_slew.sdc``        ``MISS clock slew over 20 ps at 48920 pins, worst clkbuf_0_clk/A``
                            (a 20 ps clock-path limit)
   ``check-layout-figures`` ``tests/cases/checks_bad_layout.tcl``: NW    ``MISS between u_slice0 and u_slice2: 13.90 um, limit 12 um``;
                            partition 4 um north, 40% of slice cells     ``MISS rsq_slice SLVT share 40.00% over 32%``
                            SLVT
   ``check-layout-figures`` no final database                            ``CANNOT RUN missing file build/rsq_slice/results/6_final.odb``
   ======================== ============================================ ==================================================================

The second flat timing case first passed its link check, because OpenSTA
names a black box's Liberty cell ``NULL``. The check was mended to count
those, and the parasitics check caught the case meanwhile.

Not run
=======

No session ran on final databases, extracted parasitics or the sign-off
netlists. Flat timing with the constraints as written (5% derates, CRPR) did
not complete on the trial data, and the fast corner and mode ``shift`` of
flat timing were not run. Whether a session with CRPR stays under 20 GB on the
final trees is not known.
