========================================
Run 004: function checks with mutants
========================================

The landing checks (``.ci/run``, which runs ``make ci``) were run on a fresh
clone of commit 9730af7 with an empty HOME, in 17 minutes on this machine.
The function checks of both levels ran beside the slice flow, each with four
cores.

Table 1 gives the verdicts.

.. table:: Table 1. Landing checks

   ============================== ============================================= =================
   Check                          Result                                        Time
   ============================== ============================================= =================
   rsq_top design, bench          pass, 11 runs                                 5 s, 46 s
   rsq_top mutants                29 of 30 caught, 19 of 20 in control          885 s
   rsq_slice design, bench        pass, 11 runs through ``dut.u_slice*`` and    5 s, 98 s
                                  3 runs of the slice bench
   rsq_slice mutants              30 of 30 caught, 20 of 20 in control          289 s
   rsq_slice flow to global place gpl checks and floorplan check pass           about 12 min
   early, rsq_slice (placed)      lock, placement, sdc, constrained, exceptions 67 s
   early, rsq_top (netlist)       sdc, constrained, exceptions                  41 s
   top floorplan check            pass on the floorplan with grid               n/a
   ============================== ============================================= =================

The first mutant run caught 24 of 30 in the slice, under the bar of 26, and
left ten survivors at the top. Each got a better test: a directed bench of
the slice alone (resynchronisation orders, stale cells after a restart, the
timers with full banks, every register), and in the top bench a timeout in
every context, stale cells after a restart in every context, write and
read-back of every counter, a paced credit partner at the edge of the
stalled-plane detect, and cells cut after row 0.

Two top survivors remain, and no test at the ports is known for them:

- ``rsq_slice_release.sv:744``, the window flag written as set on an append.
  The only append that writes a wrong value is a cell at E + 1 while E steps
  in the same cycle; that cell heads the new queue, and the next pick
  rewrites the flag a cycle or two later.
- ``rsq_slice_release.sv:573``, the reset term of the bank's non-full time
  gate. A wait starts only after the 256-cycle initialisation, by which time
  the stale time has been corrected.

At a release only the design's own bench counts. The slice's own bench (the
top bench through ``dut.u_slice0``) catches 83.3% of the slice's draw alone
(control 95%), under the release bar of 85%, so the slice bench's cases must
move into the top bench before a release.
