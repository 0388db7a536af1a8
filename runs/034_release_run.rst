=========================================================================
Run 034: the release run, first sitting: both layouts from an empty build
=========================================================================

Release 1.0 is one ``make signoff`` from a clean checkout with an empty
build folder. This run is that make, at commit 292d9b5 (the RTL of commit
43922d3, the flows of runs 032 and 033). It was started on 2026-12-27 at
09:40:46 UTC in a fresh clone, whose ``build`` folder did not exist, at the
pinned 8 threads of the layout flows. It could not end in one sitting of
the machine (below), so this record covers its first sitting: both levels'
layouts and views. The sign-off runs, the release bars and the own checks
follow in a second sitting of the same make in the same checkout and build
folder.

What it rebuilt
===============

Every stage of both levels is stamped by the content of its inputs, and
the stamps that the run wrote equal those of the build that made runs 032
and 033, stage for stage, from synthesis to the views. The databases it
wrote are the files of runs 032 and 033, as Table 1 gives them: equal
but for dates and, in one database, the order of its contents.

.. table:: Table 1. Databases of run 034 against runs 032 (slice) and 033 (top)

   ==================================== ======================================== ========================================
   Stage                                rsq_slice                                rsq_top
   ==================================== ======================================== ========================================
   synthesis netlist                    same                                     same
   placed and stitched database         same                                     same
   tree stage                           same                                     same
   clock-tree views                     same                                     (none)
   global route                         same figures in every line of the        same
                                        stage's log; the database's bytes differ
                                        in the order of its contents
   detailed route                       same                                     same
   extraction for the ECO stage         same but the date line                   same but the date line
   ECO stage                            same                                     same
   hold stage                           same (two sessions, the second rerouting same (one session: 97, 32, 32 and 0
                                        ``net10434`` as in run 032)              markers, as in run 033)
   final database                       same                                     same
   GDS                                  same but the dates of the library and    same but the dates of the library and
                                        structure headers                        structure headers
   views (LEF, Liberty, netlist, SPEF)  same                                     same
   ==================================== ======================================== ========================================

"Same" means equal SHA-256 checksums of the files, against the build that
made runs 032 and 033; a SPEF is compared without its ``*DATE`` line and a
GDS with the date fields of its ``BGNLIB`` and ``BGNSTR`` records set to
zero. The slice's global route database is the one exception: its stage's
log reads the same figures in every line but the run times, and detailed
route wrote from it the same routed database as in run 030, so its
difference is one of order inside the file.

The layouts that runs 032 and 033 signed off (SIGNOFF PASS on both levels)
are therefore rebuilt from the committed files by one make from an empty
folder. Sign-off has not yet judged them in this run (below), so no figure
of this run stands in for those of runs 032 and 033.

Duration
========

The machine ran the flows about 1.35 times slower than in runs 030 to 033
(Table 2). Detailed route, ECO and hold stages take 24 to 26 GB each
(``5_2_route``: 26.2 GB in the slice, 24.2 GB at the top, on a machine of
47 GB), so they run one at a time (``build/route.lock``), and the top's
hold stage, which times the slice's final views, comes last of them.

.. table:: Table 2. Stage times, run 034 against the runs that made the same databases

   ===================================== ============ ================= =========
   Stage (minutes)                       Run 034      Runs 030 to 033   Ratio
   ===================================== ============ ================= =========
   slice synthesis (Yosys)               3.2          2.2               1.41
   slice scan to placement               12.4         10.1              1.23
   slice tree stage                      45.4         33.5              1.35
   slice global route                    54.5         41.3              1.32
   slice detailed route                  80.4         55.4              1.45
   top synthesis (Yosys)                 0.7          0.5               1.47
   top tree stage                        3.1          2.6               1.18
   top global route                      8.2          6.8               1.21
   top detailed route                    57.7         45.8              1.26
   ===================================== ============ ================= =========

The times of run 034 are those of the stages' logs (the scan to placement
stages from their databases' dates); those of runs 030 to 033 come from
the logs of the build that made the same databases. The slice's ECO stage
took 5 minutes and its hold stage 41 (two sessions), and the top's ECO
stage 1 minute and its hold stage 30 (one session). Both levels' views
were built at 14:56:48 UTC, 5 hours 16 minutes after the start.

At these times the whole make takes about eight and a half hours: the
layouts 5.3 (to 14:56:48 UTC), of which the slice's sign-off (about 1.4
hours) overlaps the last 0.6, then the top's sign-off (about 1.1) and its
release bars beside the own checks (about 1). The sign-off steps alone
take about 3.5 hours. A sitting of the machine is shorter, so the make was stopped once
both levels' views were built, and continues in the next sitting: the
same command in the same checkout redoes no stage whose stamp and inputs
are unchanged.

The orchestration of ``make signoff`` (commit 73d7050, Makefile only, which
no stage stamps) shortens the second half: the top's sign-off now waits
for the slice's sign-off only, not for the slice's release bars, and each
level's release bars run beside the other level's work; a failed step no
longer stops the others, and the target fails at the end.

RTL checks
==========

``make fourstate`` and ``make latency``, which read the RTL only, ran on a
clone at commit 73d7050 beside the layouts:

.. code-block:: text

   FOURSTATE control outputs known from cycle 7 (3 after rst_n fell) on
   FOURSTATE PASS
   slice  cells  port to bank write  cells  pick to egress
   0..3   512    4..6                512    5..5
   LATENCY PASS

The four-state run also notes one first beat of ``tx2_data`` whose header
epoch is unknown: the restart epochs live in the sequence SRAM, which
keeps them through a reset (Haguenau-RSQ Specification, section 3.1) and
holds unknown values at power-up in a four-state simulation. The check does
not bound it.

Release model
=============

Beside the layouts, the release pipeline's Murphi model
(``model/rsq_release.m``) took the release loop's pending record
(Haguenau-RSQ Specification, sections 3.5 and 9.1, Table 13b): the decision
writes the record in d+1, every reader of the decided context in d+2 takes
it, and it reaches the context at the end of d+2. ``make model`` at two
threads, with the layouts of this run on the machine:

.. code-block:: text

   model rsq_messages: pass, 2789760 states, 14153766 rules fired in 125s
   model rsq_release: pass, 1422520 states, 9022336 rules fired in 214s
   MUTATE_RECORD: 1   invariant "a context stays eligible from its slot request to its pick" failed (626 states)
   MUTATE: 1          Assertion failed: row 1 read before it was written (267 states)

The state count is that of the model before the record (1,422,520 states
in 174 s on the same machine): the stored state that the record replaces
for one cycle follows from the record and the row read register, so the
record adds lookups and no states. At W = 3 no append or timer write of
the decided context falls in d+1 or d+2 (a copy of the model, not
committed, that asserts it never happens explored all 1,422,520 states
without a failure), so the record's merges and the priority of the
writers of d+2 are modelled and not reached; ``make lockstep`` stays the
check of them.

Not yet run
===========

The sign-off runs of both levels (``--record``), their release bars
(``--release``) and the own checks on the final layouts belong to the
second sitting. The slice's sign-off had started at 14:18 UTC beside the
top's ECO and hold stages, and the make was stopped at 14:59 UTC, once both
levels' views were built, since the rest would not end within the sitting. Release 1.0 is not
made, and no figure of this run replaces one of runs 032 and 033.

Decision
========

The second sitting runs ``make signoff`` again in the same checkout, moved
on to the commit that carries this record, whose stamped inputs equal
those of commit 292d9b5 (the stamps are compared before it starts). It
redoes no layout stage, and runs the sign-off steps in the order of commit
73d7050.

Seen and left
=============

- The slice's global route database differs in the order of its contents
  from the one that run 030 wrote from the same inputs, at the same thread
  count, while its log and the routed database that follows are the same.
  Where the order comes from was not looked into; a route that a different
  order changes would show in the routed database, which did not change.
- The layout flows ran 1.2 to 1.5 times slower than in runs 030 to 033 on
  a machine of the same size; why was not looked into.
- A clean ``make signoff`` takes longer than a sitting of the machine at
  these times. Shortening it further would mean fewer sign-off runs (the
  release bars repeat each level's whole run), or detailed routes side by
  side, which the machine's memory does not allow.
