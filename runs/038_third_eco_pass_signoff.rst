=====================================================================
Run 038: the second pass's wider clock delay round, and a third pass
=====================================================================

This run takes run 037's databases on (RTL 3a044a4), at the pinned 8
threads, on the same machine, from clones of the commits under test. No
RTL changed and no stage before the slice's second hold round ran again:
the first pass's stamps are those that run 037 rewrote on run 036's
databases without running the pass (its record says so), and the second pass's extraction and
ECO round of attempt b were kept, since commit 4717403 changed only the
clock delay round of the hold stage.

Attempt b of the second pass (commit 4717403)
=============================================

The second pass's hold round took every lowest-sequence gate or register
that captures a setup path under its 5 ps margin: 145 clock delay buffers,
one at each of 145 lowest-sequence gates, within the latest register
(289.5 ps), then 115 hold buffers on the 100 pins under the 3 ps hold
margin. The incremental detailed route ended with 0 violations in 24.5
minutes (27.3 GB at most), run alone on the machine this time.

``signoff run signoff/rsq_slice.toml -j 4 --record`` on it, the lock
compared:

.. code-block:: text

   SIGNOFF OPEN rsq_slice: 27 passed; open: slack
     setup/func/SS +1.779 ps (reload_select[15] to a wait-ahead gate clone's enable)
     hold/func/FF  -0.064 ps on 1 endpoint:
       u_config.request_wdata[8] (SDFHx1 L) -> NOR2x1 R -> g_setting[2].setting_register[8] D
     hold/func/SS +13.8 ps, hold/func/TT +6.8 ps
     clocks: slew 52.9 ps TT, port skew 26.1 ps; IR 0.64%; power 37.2 mW

The second pass's hold round had read that path above its margin. The
cause is in the ECO sessions (``eco_open``, ``flow/common/eco.tcl``): they
read the extraction once, with no corner named, and the fast corner's
timing then does not see the extracted wires. A session on the same database and extraction
(``9_hold_2.odb``, ``9_extract_3.spef``) read the path:

.. code-block:: text

   SPEF read once (as eco_open)      hold at FF +3.15 ps   (worst hold +0.6 ps elsewhere)
   SPEF read for each corner         hold at FF -0.06 ps   (sign-off: -0.064 ps)

Its one data cell is an RVT NOR2, which has no slower flavour, so the
ECO round's hold swaps cannot reach it.

Third pass: flavour swaps alone (commits b5fe2db, 27f4aaa)
==========================================================

A third pass on the second's routed result: an extraction of its wires,
then a round of flavour swaps (``flow/common/9_swap.tcl``) that reads the
extraction for each corner and, after the ECO round's own swaps, gives the
launching register of each hold path still under the 3 ps margin the next
slower flavour, where its outputs keep 40 ps of setup and the worst setup
slack does not fall. No cell is added or moved, so no route runs again;
the final report takes its database. On attempt b's database:

.. code-block:: text

   swaps                                            setup (SS)   hold (FF)
   extracted, SPEF for each corner                  +1.8 ps      -0.1 ps
   1 cell faster on setup paths                     +5.9 ps      -0.1 ps
   1 buffer slower (L to R)                         +5.9 ps      -0.1 ps
   14 launching registers SDFHx1 L to R             +5.9 ps      +3.0 ps

A first try of the third pass with the ECO round's script alone
(b5fe2db) read the SPEF once, swapped 5 cells and read the missing path
above its margin; its database was not used.

Sign-off
========

The slice's first whole run on the third pass (commit 27f4aaa) passed
every check that had ended but slack, which failed on one item: nothing
failed under the pending row of run 037 for it ("remove the row"); in
that run the lock was not compared either, since the locked limits were
not reachable from that clone. The row went (commit a323dd6) and the
run was made again, the lock compared, with ``-j 6``. The top's run (8
threads) and the release bars followed, each with the command that
``make signoff`` gives it:

.. code-block:: text

   SIGNOFF PASS rsq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     setup/func/SS +5.87 ps (epoch_register to request_pending), setup/func/TT +279.7 ps
     hold/func/FF +3.00 ps, hold/func/SS +19.9 ps, hold/func/TT +11.2 ps
     clocks: slew 52.9 ps TT (limit 60), port skew 26.1 ps SS (limit 62.5)
     IR 0.64% (VDD, 4.5 mV), power 37.2 mW, 65,505 placed cells, 62.97%
     coverage 99.7% / 98.3%, mutants 96.7% / 95%, bench 61.6 s
   SIGNOFF PASS rsq_slice (--release): 29 passed, its figures against runs/signoff.csv
   SIGNOFF PASS rsq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     setup/func/SS +31.6 ps (scan_in[6] into u_slice1), hold/func/FF +2.3 ps
       (park_cell to a credit_count scan input)
     levels: the slice's report says PASS; clock slew 40.9 ps TT
     routing 0 violations, IR 1.40% (VSS, 9.8 mV), power 219.3 mW
     coverage 99.8% / 99.0%, mutants 93.3% / 75%, bench 66.8 s

Top. Its ECO round on the slice's final views swapped one cell; no hold
endpoint under its margin took a buffer, and the listed scan-enable net
routed again with 0 violations. The top's views were written again from
its final layout without port drivers and with ``scan_en`` free (its
Liberty views have setup and hold arcs on ``scan_en``; insertion file
400.4, 429.8 and 453.6 ps, as in run 037).

Pictures of the final layouts: ``runs/rsq_slice_routed.png``,
``runs/rsq_slice_congestion.png``, ``runs/rsq_top_routed.png`` and
``runs/rsq_top_congestion.png``.

Own checks
==========

``make own-checks`` after the top's sign-off, on the final netlists and
sign-off extractions:

.. code-block:: text

   latency, latency-final, fourstate, scan-flush   PASS
     (slice chains 2,988 or 2,989 flops; top 4 x 1,955 or 1,956 own)
   check-layout-figures   MISS partition utilisation 62.97% (band 50 to 58%);
                          channels 9.90 / 8.06 / 5.00 um; SLVT 16.76% slice,
                          5.75% top, 15.33% chip
   check-clock-tree       MISS skew 150.3 ps SS, 115.9 ps FF (limit 100);
                          insertion 525.8 ps SS, 380.5 ps FF (limit 595);
                          top registers 410.6 to 463.7 ps, slice copies
                          375.4 to 525.8 ps, 140.6 ps each
   check-flat-timing      func SS: setup -66.4 ps, scan_in[6] through
                            u_slice1/scan_in[2] to a narrow_register scan input
                            (the top's sign-off: +31.6 ps); the copies' own
                            worst +6.3 ps; hold +19.9 ps
                          func FF: hold -11.4 ps at the top's scan_out
                            retiming flops to scan_out ports (the top's
                            sign-off passes them); inside the copies
                            +1.5 to +2.5 ps
                          shift SS: PASS; shift FF: as func FF (hold -11.4 ps)

Against run 037, the copies' own hold at FF went from -1.5 to +1.5 ps
with the third pass; the two misses at the top stand as they were.

Clock arrival at the slow corner, late, from a session of OpenROAD's timer
on the top's final database (its views' slow SPEF, the slice's slow
Liberty, mode func with sign-off's constraints): the H centre
(``clk_h_root`` output) at 210.4 ps, the partition clock pins at 284.9,
277.7, 279.8 and 275.9 ps (u_slice0 to u_slice3); run 033: 212.1 and
275.0 to 286.4 ps.

The sign-off figures equal the third pass's own estimate (setup +5.9 ps,
hold +3.0 ps), now that it reads the extraction for each corner.

Flat timing through u_slice1's scan input (run 037's layouts)
=============================================================

Run 037's flat timing check missed setup by 66.8 ps from ``scan_in[6]``
through ``u_slice1/scan_in[2]`` to a configuration register's scan input,
where the top's sign-off, through the slice's Liberty view, read +31.4 ps.
Read from that run's reports and a session on the slice alone (sign-off's
final database and SS extraction, mode shift, no port drivers):

.. code-block:: text

   part                                                          ps
   input budget's reference clock: flat 516.1, top 470.0         46.1
     (the reference register at the mean arrival: the flat
     netlist counts the slices' registers into the mean)
   input slew at the slice's pin, 173 ps in the top (a BUFx2
     with a 50.5 ps wire): the slice's path from its pin 240.0 ps
     against 205.5 ps at zero slew (its first buffer 55.0
     against 23.1 ps); the view's arcs are scalar                 34.5
   the view's setup arc (fall -28.1 ps) against the slice's own
     timing at zero slew (-6.5 ps: data 205.5, clock 225.2,
     setup 13.2)                                                   21.6
   the slice's clock pin, flat 247.3 against the top's 243.2     -4.1
   sum                                                            98.1  (difference 98.2)

So the slice's Liberty view is optimistic at the top by the input slew
that the top gives its pins, and by about 22 ps on this arc for a reason
not found; the budget's reference differs between the flat check and the
top's sign-off by design of each. None of this was changed.

Not yet run
===========

- release 1.0: the release bars of both levels pass (rsq_top: SIGNOFF PASS, 30 checks; rsq_slice: 29), but the own checks'
  misses above stand, so one clean ``make signoff`` is not made;
- ``make signoff`` as one make: its steps ran one by one, with the same
  commands, the slice's sign-off with 6 threads in place of 4.

Seen and left
=============

- The ECO sessions of the first and second passes on both levels read the
  extraction once, so their hold rounds judged the fast corner without
  wires. Mending ``eco_open`` changes the stamps of every ECO and hold
  stage of both levels and so lays both out again from their detailed
  routes; the third pass reads it for each corner, and the next layout
  should mend the first two.
- The third pass slows launching registers only; a hold path from a port,
  or one whose register lacks the setup room, stays for a hold buffer.
- The slice's Liberty views have scalar arcs written at zero input slew;
  the top drives some of the slice's pins with slews up to 173 ps.
