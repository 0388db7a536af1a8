=================================
Run 010: first layout of a slice
=================================

The slice was taken from global placement through scan stitching, repair
and detailed placement (``make slice-place``), then the clock tree, global
and detailed routing, fill, the final report and GDS (``make slice-final``)
and its hand-off views (``make slice-views``). Figures are the flow's, at
the slow corner for setup and the fast one for hold, with placement or
global-route parasitics; sign-off's are in run 013.

Placement with the chains
=========================

Four chains of 2,803 flops are stitched on the global placement and every
port gets a buffer. After repair and detailed placement: setup +6.4 ps,
hold -5.0 ps (not repaired before the tree), 54.59% utilization of the
134.352 x 192.780 um core, 49,404 cells, 11,212 scan flops, SLVT 11.8%. The
outline of 136 x 194 um is kept and fixed (Specification, Table 8a).

Clock tree
==========

Three trees were built; the first two were judged at the tree and stopped.

.. table:: Table 1. Clock tree attempts

   ======================================= ========= ========= =============================================
   Tree                                    WNS (ps)  Hold (ps) Finding
   ======================================= ========= ========= =============================================
   stock, 745 ``ICGx1`` gates with trees   -199      n/a       gate clocks 157 ps ahead of the registers,
                                                               which comes off every enable path
   ``ICGx5``, trees only above 24 flops    -77       -115      the large gated groups under trees were
                                                               late; the SRAM clocks on leaf nets were
                                                               88 ps late, against their 50 ps hold
   ``ICGx5`` cloned to 24 flops, SRAM      -87       -46       register means 285.6 ps ungated and
   clocks one level ahead                                      288.6 ps gated; the enables keep the gate's
                                                               own delay of about 90 ps
   ======================================= ========= ========= =============================================

The third was repaired: setup to +0.08 ps with 70 buffers, hold to +8.4 ps
with 7,298 hold buffers, most of them on scan links between flops clocked
apart (2.8% of area). The mean insertion of the registers from the clock
pin is 259.9 ps on the final layout (``rsq_slice_insertion_ps.txt``).

Routing
=======

.. table:: Table 2. Global route usage (no overflow on any layer)

   ======= ======= ===== ===== ===== ===== =====
   Layer   M2      M3    M4    M5    M6    Total
   ======= ======= ===== ===== ===== ===== =====
   Usage   28.1%   38.0% 25.0% 9.7%  0.9%  21.5%
   ======= ======= ===== ===== ===== ===== =====

Global route: 573,899 um, setup repaired to +0.05 ps and hold with 1,631
more buffers. Detailed routing ended with no violation after 22 iterations
(31,063 markers after the first, 6,504, 5,897, 752, 337, 222 and down to
0), in 110 minutes on 4 threads, 23.2 GB. A first attempt was stopped by
the kernel for want of memory at its third iteration, while the top's
detailed route and a flat timing session ran beside it; large steps now
run two at a time.

The LEF abstract of the final layout equals that of the clock-tree views
on which the top was built (run 011).

Pictures: ``runs/rsq_slice_routed.png`` and ``runs/rsq_slice_congestion.png``
(the flow's final report).
