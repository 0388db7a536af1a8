================================
Run 011: first layout of the top
================================

The top was taken from its placed database through scan stitching, the
clock trunk and tree, global and detailed routing, fill and the final
report (``make top-final``), on the slice's views with its clock tree
(``build/rsq_slice/cts_views``, from the slice's ``4_cts.odb``), so that
both levels could route side by side. Sign-off times the top with the
slice's final views. Figures are the flow's, at the slow corner with
placement or global-route parasitics; sign-off's are in run 012.

Scan
====

Chains 16 to 19 take the top's 7,556 flops in four chains of 1,889. Chains
0 to 15 run from ``scan_in[4k+j]`` through partition k's chain j to
``scan_out[4k+j]``, and reuse each output port's buffer.

Clock
=====

The trunk of eight ``BUFx12`` from the corner pin to the centre of the four
partition pins takes about 40 ps a stage (0.67 ps/um with the M5 estimate),
so the partition pins see the clock at 448 ps. With the slice's own 263 ps
(its clock-tree view), the partition registers are clocked at 711 ps. The
spine's tap tree reached 615 ps; one delay chain after the tap brought it to
702 ps (partitions 711.5 ps, difference 9.3 ps). Both are over the 595 ps
limit of insertion from the corner pin, by about 115 ps:

.. table:: Table 1. Insertion at the slow corner, after the tree (ps)

   ======================================= ========
   Segment                                 Delay
   ======================================= ========
   corner pin to the H's centre (8 stages) 322
   H root, bar and leaf to partition pin   126
   partition's own tree (its CTS view)     263
   partition registers                     711
   spine's tap tree, delay chain included  702
   ======================================= ========

The estimate of the Specification, section 5.2, took 0.5 ps/um on M7 with
the trunk alone; the built trunk runs at 0.67 ps/um and the spine's tree
below the tap has seven levels (300 ps). The miss is listed in
signoff/pending (clock_insertion).

The ten clock gates of the merge were upsized to ``ICGx5`` and cloned into
120 gates of at most 24 registers.

Timing repair after the tree
============================

.. table:: Table 2. Top stages (flow figures)

   ================= ========= ========= ======== ============== ===========
   Stage             WNS (ps)  Hold (ps) Overflow Hold buffers   Wire (um)
   ================= ========= ========= ======== ============== ===========
   Placement         +32.9     -11.5     0.0985   0              n/a
   Clock tree        -63.8     +7.2      n/a      8,333          n/a
   Global route      -68.3     +10.0     0        2,365          825,360
   Detailed route    n/a       n/a       0 (DRC)  n/a            n/a
   ================= ========= ========= ======== ============== ===========

Hold repair first stopped at the tool's default of 20% of the instances
(RSZ-0060); the allowance is 40% (``flow/common/repair.tcl``). The hold
buffers mend scan links between flops clocked apart and the plane port
registers, whose inputs count from the mean arrival.

The three setup misses left after repair are ``scan_out`` ports in mode
``func``: the last flop of a slice chain, clocked at 711 ps, drives a
400 um path to a south port with the function mode's 650 ps output budget.

Detailed routing ended with no violation after 23 iterations (74 minutes on
4 threads, 26.7 GB). A first detailed route of the slice, run at the same
time as this one and a flat timing session, was stopped by the kernel for
want of memory (run 010).

Pictures: ``runs/rsq_top_routed.png`` and ``runs/rsq_top_congestion.png``
(the flow's final report).
