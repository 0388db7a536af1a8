# Haguenau-RSQ

Cell sprayer and resequencer of a four-plane switch-fabric interface chip,
ASAP7, one clock of 800 MHz.

## 1 Block

The sprayer stamps each 64-byte cell from the packet processor with its
flow's next sequence number and sends it on plane (sequence mod 4). On the
receive side, cells from the four planes are steered to the reorder slice
that owns their source card, put back into sequence order per context, and
merged onto one egress stream. Each direction carries one cell every two
cycles.

The block is delivered as one hard macro with two levels, given in Table 1.

| Level | Instances | Die | Content |
|---|---|---|---|
| `rsq_top` | 1 | 362.0 x 420.0 um | spine logic (sprayer, arrival crossbar, egress merge, configuration), 9 SRAMs, 4 partitions |
| `rsq_slice` | 4, one layout (R0 west, MY east) | 136.0 x 194.0 um | receive banks and release loop of 32 contexts, 4 SRAMs |

The routed top of run 027 (the RTL of commit 8b367a8), with its four partitions:

![rsq_top, routed](runs/rsq_top_routed.png)

## 2 Status

The block is not signed off, and release 1.0 has not been made.

- RTL: frozen at commit 43922d3, with the resynchronisation rules of the
  Specification, section 3.7, the release loop's write-back through a
  pending record (section 3.5, run 028), and the append's valid, the
  scanner's select and the link's chain bit taken off the loop's paths
  (run 029). `make lockstep` runs it side by side with the RTL before the
  record (commit 492d8f1) in every bench run and directed case: 2,139,938
  slice cycles, the same outputs in every cycle. 25 of the 26 directed cases pass; `duplicate_strands_slot`
  fails on an open point of the rules (Specification, section 10).
- The frozen RTL is not laid out yet. Its slice places at +6.7 ps of
  setup at SS (the RTL of 8b367a8: -148.4 ps) and 59.00% utilisation at
  global placement (57.93%), above the floorplan check's band of 50 to
  58%, which the check reports as a listed miss (run 029). The record
  alone (run 028) read -21.9 ps after the global route stage's repair
  (run 026's RTL: -70.8 ps) and -39.6 ps in a session of `sta`, on paths
  from the frame counter, the decision and the scanner's index, three of
  which run 029 removes; its own global route was not run to its end.
- Layouts of the RTL of commit 8b367a8: the slice of run 026, the top of
  run 027 (flows of commit 492d8f1). Both routed with no router
  violation. `rsq_slice` SIGNOFF OPEN on setup alone (-111.5 ps at SS on
  4,066 endpoints, the release loop that the frozen RTL changes).
  `rsq_top` SIGNOFF FAIL, 25 checks passed: clocks (60.8 ps of clock slew
  at TT on three flops of a merge entry's 24-flop gate group, limit 60 ps;
  the top's groups now take 20 flops, not yet laid out), and levels open
  on the slice's run. Its setup (+52.9 ps), hold (+0.89 ps at FF, with the
  hold stage at a margin of 2 ps), macros (the slice's abstract now
  obstructs its whole outline, so the tree-stage and final abstracts
  agree), IR drop, routing, deck DRC, lvs and the rest pass.
- Own checks of runs 026 and 027: `make check-clock-tree` passes
  (insertion 494.0 ps and skew 76.6 ps at SS, 344.7 and 54.5 ps at FF),
  `make scan-flush` and `make latency-final` pass, and `make
  check-flat-timing` meets every port group's budget in every partition
  copy at both corners and fails only on the slice's loop inside each copy
  (-110.6 ps, func SS).
- Function, coverage and mutant figures: those of run 026 in Table 2 are
  of the RTL of commit 8b367a8 with the testbench of commit c892963; on
  the frozen RTL the landing checks' function runs pass on both levels,
  and the top bench alone catches 96.7% of the slice's mutants (85% binds
  at a release), with two checks added for the record's merges, which the
  first sample of run 028 showed at 83.3%.

Closed on the layouts of runs 026 and 027: throughput, latency on the RTL
and on the final netlists, coverage and the mutant bars on both levels;
the top's setup, hold, macros, IR drop, routing, deck DRC, lvs and
equivalence; the slice's hold, clocks, IR drop, routing, deck DRC, lvs and
equivalence; clock insertion and skew across both levels; the scan flush
of both levels; flat timing through every port group of every partition
copy. Open: section 4. Every figure of this README comes from the run and
commit that its row names (runs 026 to 029).

## 3 Targets and results

Table 2 sets each target of the Haguenau-RSQ Specification against its
measured value, with the run and the commit that the figure comes from.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup slack, top (sign-off, func SS) | >= 0 at 1.25 ns | +52.9 ps | 027 | 492d8f1 |
| Hold slack, top (sign-off, FF) | >= 0 | +0.89 ps, with 403 hold buffers from global route and 35 from the hold stage (margin 2 ps) | 027 | 492d8f1 |
| Setup and hold slack, slice (sign-off) | >= 0 | setup -111.5 ps (4,066 of 26,086 endpoints, the release loop), hold +8.3 ps; the frozen RTL: +6.7 ps at placement, not routed | 026, 029 | 63f8a8f, 43922d3 |
| Flat timing, both levels (`make check-flat-timing`) | >= 0 in every copy | func SS -110.6 ps (the slice's loop inside each copy, -109.8 to -110.6 ps); every port group within its budget in every copy at both corners, worst +35.7 ps; func FF and shift pass | 027 | 492d8f1 |
| Clock insertion from the corner pin (`make check-clock-tree`) | <= 595 ps | 494.0 ps SS, 344.7 ps FF | 027 | 492d8f1 |
| Skew across both levels (`make check-clock-tree`) | <= 100 ps | 76.6 ps SS, 54.5 ps FF (top registers 428.3 to 494.0 ps SS; each partition copy 33.4 to 33.6 ps) | 027 | 492d8f1 |
| Partition tree | <= 230 ps | 198.9 ps insertion of the slice's final views (slow, from the clock pin without a port driver); 227.2 ps at the tree stage | 026, 024 | 63f8a8f, 81b630c |
| Clock slew at registers (sign-off, TT) | <= 60 ps | slice 35.8 ps (run 026); top 60.8 ps on 3 of 7,838 pins (a merge gate group of 24 flops) | 026, 027 | 63f8a8f, 492d8f1 |
| Ingress and egress throughput | >= 500 cells/kcycle | 500 and 500 | CI | 7ea72e6 |
| Latency per slice, RTL (`make latency`) | <= 6 cycles each way, equal | 4 to 6 (port to bank write), 5 (pick to egress), equal in all four | 016, 024 | 6e0570d |
| Latency per slice, final netlists (`make latency-final`) | as above | 4 to 6 and 5, equal in all four slices | 026 | 63f8a8f |
| Four-state reset | no unknown control output | none from 3 cycles after `rst_n` falls (`make fourstate` on the frozen RTL) | 026 | 71b93b5 |
| Scan chains | every chain flushes | slice 4 x 2,944 or 2,945; top 16 x the slice's chain plus its retiming flop, 4 x 1,955 or 1,956 with the retiming flop | 026 | 63f8a8f |
| Coverage (lines, branches) | 90% | top 99.90%, 99.76%; slice 99.81%, 99.57% | 026 | c892963 |
| Mutants (all, control) | 85% and 70% | top 93.3%, 75%; slice 96.7%, 95% with its directed bench, 96.7%, 90% by the top bench alone | CI of 09c06f8 | 43922d3 |
| Bench time, twelve runs | < 40 s | 46.1 s at a load of about 9, 50.0 s in the slice's sign-off beside other runs (201,355 cycles); 202,029 cycles with the checks of run 028 | 026, 028 | c892963 |
| Partition utilisation | 54% at RTL freeze | frozen RTL: 59.00% at global placement, 59.31% placed (run 029); RTL of 8b367a8: 57.93%, 58.27% placed, 61.35% routed with repair and hold buffers (runs 024, 026) | 029, 026 | 43922d3, 63f8a8f |
| Channels between partitions | <= 12 um | 9.9 um (middle), 8.1 um (south) | 016 | d9242e5 |
| SLVT share | <= 32% | 10.1% slice, 3.0% top, 8.9% chip | 016 | d9242e5 |
| Static IR drop | 1% slice, 2% top | slice 0.63% (run 026); top 1.40% (worst rail, 9.8 mV) | 026, 027 | 63f8a8f, 492d8f1 |
| Power (TT, workload) | none | slice 36.6 mW; top 217.5 mW, each partition counted with the 36.6 mW of the slice's run | 026 | 63f8a8f |
| Slice size | sign-off bar 66,000 synthesised | 52,364 synthesised, 62,190 placed | 026 | 63f8a8f |
| Top size | sign-off bar 48,000 synthesised | 29,545 synthesised, 40,214 placed | 026 | 63f8a8f |

## 4 Open items

Every miss and every check not yet run is a row in `signoff/pending`, which
sign-off reads. The open items of this commit are:

- the layout of the frozen RTL: both levels from synthesis, with the
  tree stage's chain ends and lost clock pins and the top's gate groups of
  20 (not yet run); until then the slice's setup (-111.5 ps, run 026) and
  the top's clock slew (60.8 ps, run 027) stand, and the top's sign-off
  waits on the slice's through its levels check;
- the partition utilisation target (54%): 59.00% at global placement on
  the frozen RTL, above the floorplan check's band of 50 to 58%, which the
  check reports as a listed miss; three attempts on the RTL before it did
  not reach the target;
- the bench time (40 s: 46.1 s) and the open point of the
  resynchronisation rules (`duplicate_strands_slot`);
- the release pipeline's model (`make model`, rsq_release) does not hold
  the pending record; `make lockstep` stands in for it over the benches'
  traffic;
- release 1.0 (`make release` from an empty build folder).

Beside them, both levels are about twice the plan's first cell estimate,
which the revised plan accepts.

## 5 RTL freeze and outline

The RTL was frozen at commit b041684. After freeze an RTL change needs a
reason from a report, a review or a failing test, written in its commit and
in runs/. Since then: the egress merge's skid stage (commit eba4963, the
-38.2 ps of run 016 on `egress_ready`), and the resynchronisation rules
(Specification, sections 3.7 and 10, Table 16) with their restructuring for
area and timing (commit a75903c, run 023), frozen again at commit
8b367a8; and the release loop's pending record (commit 856e12c, run 028)
with its second round (commit 43922d3, run 029), for the setup miss of run
026 that three layout attempts did not close. The RTL is frozen at commit
43922d3. The outline is fixed (Specification, Table 8a) and is a
goal of the sign-off limits, as Table 3 gives it.

| Level | Die | Core |
|---|---|---|
| rsq_slice | 136.0 x 194.0 um | 134.352 x 192.780 um, from (0.54, 0.54) |
| rsq_top | 362.0 x 420.0 um | 360.882 x 418.770 um, from (0.54, 0.54) |

## 6 Tools

The project needs, on PATH:

| Tool | Use |
|---|---|
| `signoff` 1.6d | the sign-off command; only its SIGNOFF PASS signs the design off |
| OpenROAD-flow-scripts in `$FLOW_HOME` (`/opt/orfs/flow`) with the asap7 platform, and `openroad` | layout flows, own timing and clock checks |
| Yosys with `read_slang` | synthesis, cell models for the own simulations |
| Verilator 5 | testbench, latency, scan flush |
| Icarus Verilog 12 or later (`iverilog`) | `make fourstate` |
| KLayout with its Python module (`$PYTHON_EXE`) | GDS merge of the top |
| ImageMagick `convert` | run pictures |
| `make`, `python3` | everything |
| Debian package `rumur`, and `gcc` | `make model` |

## 7 Commands

| Command | What it does |
|---|---|
| `make ci` | landing checks, as run by `.ci/run` (about 35 minutes on 15 cores) |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` on both levels |
| `make layout` | both levels to GDS: the slice, its clock-tree views, the top on them, each through the ECO and hold stages (one level's detailed route at a time on a 48 GB machine) |
| `make views` | hand-off views of both levels: GDS, LEF, Liberty at three corners (one a session), netlist, SPEF by corner, SDC by mode |
| `make signoff` | whole `signoff run` of the slice, then the top, then the project's own checks (`make own-checks`); fails if any failed |
| `make release` | `make signoff`, then `signoff run --release` on both levels |
| `make latency`, `make latency-final`, `make fourstate`, `make scan-flush`, `make checks` | the project's own checks (Specification, section 9.4) |
| `make clock-segments` | clock arrival by tree segment at the tree stage of both levels |
| `make slice-place`, `make top-place` | synthesis to placement of each level |
| `make early` | `signoff run --early` on the slice's placed database and the top's netlist |
| `make floorplan-check` | the floorplan and scan target checks of both levels |
| `make model`, `make cases` | the Murphi models and the directed resynchronisation cases (outside CI) |
| `make lockstep`, `make lockstep-bad` | the slice RTL against a reference commit (`LOCKSTEP_REF`, 492d8f1 by default), cycle for cycle at its outputs over every bench run and directed case; the check on a seeded fault (outside CI) |

`build/` holds every output; make it a link to a cache folder if wanted.
Each stage is redone only when the contents of its inputs change.

## 8 Documents and records

- `doc/plan.rst`: Haguenau-RSQ Specification
- `doc/interface.rst`: Haguenau-RSQ Interface
- `doc/integration.rst`: Haguenau-RSQ Integration Notes
- `doc/design_review.rst`: Haguenau-RSQ Design Review
- `runs/index.rst`: the run register, with one record per run, and
  `runs/signoff.csv`, the figures of the recorded sign-off runs
