===========================================
Run 013: whole sign-off runs of both levels
===========================================

``signoff run signoff/rsq_slice.toml -j 6 --out build/signoff/rsq_slice``,
then, before it had ended, ``signoff run signoff/rsq_top.toml -j 6 --out
build/signoff/rsq_top``, on the final layouts of runs 010 and 011 (the top
after its renaming step) with the slice's final views. Neither ran with
``--record``, so ``record`` fails on both. The own checks ``make latency``,
``make fourstate``, ``make scan-flush`` and ``make check-layout-figures``
ran on the same data and pass; ``make check-clock-tree`` and
``make check-flat-timing`` were not run.

rsq_slice: SIGNOFF FAIL, 23 checks pass (among them bench, coverage,
mutants, gatesim, equiv, structure, drc, lvs, routing, parasitics, power at
33.1 mW, ir); fail: rtl, slack, clocks, electrical, record.

rsq_top: SIGNOFF FAIL, 20 checks pass (among them bench, gatesim, rtl,
equiv, macros, routing, goals at 500 and 500 cells per kcycle); open under
signoff/pending: ir, slack, clocks, electrical, levels; failed: record, and
pending rows of run 012 that nothing failed under any more (parasitics,
power, drc, lvs), which are removed.

.. table:: Table 1. Misses

   ========== ============ ===============================================================
   Level      Check        Figure
   ========== ============ ===============================================================
   rsq_slice  rtl          4,912 of 10,817 register next states, ``out_first`` and the
                           banks' ``ce_in`` differ from the RTL; equiv and gatesim pass
   rsq_slice  slack        setup -25.1 ps (544 endpoints), hold -5.3 ps (SS), -3.5 ps (FF)
   rsq_slice  clocks       clock slew 182.6 ps at TT (limit 60), 1,818 pins
   rsq_slice  electrical   slew 0.368 ns (limit 0.32), 33 pins
   rsq_top    slack        setup -38.2 ps (54 gate enables), -24.2 ps (9 scan_out ports);
                           hold -5.4 ps at FF (19 scan links)
   rsq_top    clocks       port skew 64.2 ps (limit 62.5); clock slew 180.5 ps at TT
   rsq_top    electrical   slew 0.49 ns (limit 0.32), 140 scan_en pins
   rsq_top    ir           5.43% on VDD, 4.98% on VSS (limit 2%)
   ========== ============ ===============================================================

Own checks on the final data: partition utilization 57.86% (band 50 to
58%), channels 9.90 um and 8.06 um, SLVT 10.1% slice, 3.0% top, 8.9% chip;
every chain of both final netlists flushes.
