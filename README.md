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

The routed top of run 026 (the frozen RTL), with its four partitions:

![rsq_top, routed](runs/rsq_top_routed.png)

## 2 Status

The block is not signed off, and release 1.0 has not been made.

- RTL: frozen at commit 8b367a8, with the resynchronisation rules of the
  Specification, section 3.7. 25 of the 26 directed cases pass;
  `duplicate_strands_slot` fails on an open point of the rules
  (Specification, section 10).
- Layouts of this RTL (run 026, flows of commit 63f8a8f): both levels
  routed with no router violation and taken through their ECO, hold and
  final stages, views and sign-off. The global route stage of both levels
  now gives the clock tree's upper nets, trunk and H their own layers
  (M6 and M7 at the top, M5 and M6 in the partition), which they had
  never had since the stage scripts build their own floorplans: run 025
  routed every clock net on M1 to M4. The top's own scan chains end at
  their retiming flops again.
- Sign-off of run 026: `rsq_slice` SIGNOFF OPEN on setup alone
  (-111.5 ps at SS on 4,066 endpoints; run 025: -85.8 ps). The miss is
  the release loop's, from the registers that its decision cycle reads to
  the write-back of the context state, and its fix is a change of the
  loop for the next RTL round (Specification, section 10); every other
  check of the slice passes. `rsq_top`: SIGNOFF FAIL, 26 checks passed,
  two failed and levels open on the slice's run: slack, since hold at FF
  misses by 0.05 ps on one merge register (the hold stage buffered the 11
  endpoints under 0 ps and now aims at 2 ps, commit 52fb6d4, not yet
  run), and macros (the slice's final abstract claims its south edge from
  y = 0.373 um, the tree-stage abstract on which the top was built from
  0.517 um); its setup (+53.7 ps), clocks, IR drop, routing, deck DRC,
  lvs and the rest pass.
- Own checks of run 026: `make check-clock-tree` passes (insertion 494.4
  ps and skew 74.0 ps at SS, 345.6 and 55.0 ps at FF; run 025: 561.5 and
  104.8 ps), `make scan-flush` passes on both levels (the top failed on
  run 025's netlists), `make latency-final` passes, and `make
  check-flat-timing` meets every port group's budget in every partition
  copy at both corners and fails on the slice's loop inside each copy
  (-110.4 ps, func SS) and on the top's merge register at FF (-0.05 ps).
- Function, coverage and mutant figures are of the frozen RTL with the
  testbench of commit c892963 (sign-off of run 026).

Closed on the frozen RTL: throughput, latency on the RTL and on the final
netlists, coverage and the mutant bars on both levels, the slice's also by
the top bench alone; the top's setup, clocks, IR drop, routing,
deck DRC, lvs and equivalence; the slice's hold, clocks, IR drop, routing,
deck DRC, lvs and equivalence; clock insertion and skew across both
levels; the scan flush of both levels; flat timing through every port
group of every partition copy. Open: section 4. Every figure of this
README comes from run 026 unless its row names another.

## 3 Targets and results

Table 2 sets each target of the Haguenau-RSQ Specification against its
measured value, with the run and the commit that the figure comes from.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup slack, top (sign-off, func SS) | >= 0 at 1.25 ns | +53.7 ps | 026 | 63f8a8f |
| Hold slack, top (sign-off, FF) | >= 0 | -0.05 ps on one merge register (1 of 18,796 endpoints), with 404 hold buffers from global route and 11 from the hold stage | 026 | 63f8a8f |
| Setup and hold slack, slice (sign-off) | >= 0 | setup -111.5 ps (4,066 of 26,086 endpoints, the release loop), hold +8.3 ps | 026 | 63f8a8f |
| Flat timing, both levels (`make check-flat-timing`) | >= 0 in every copy | func SS -110.4 ps (the slice's loop inside each copy, -110.0 to -110.4 ps); at FF, func and shift, hold -0.05 ps on the top's merge register; every port group within its budget in every copy at both corners, worst +38.8 ps; shift SS passes | 026 | 63f8a8f |
| Clock insertion from the corner pin (`make check-clock-tree`) | <= 595 ps | 494.4 ps SS, 345.6 ps FF | 026 | 63f8a8f |
| Skew across both levels (`make check-clock-tree`) | <= 100 ps | 74.0 ps SS, 55.0 ps FF (top registers 429.5 to 494.4 ps SS; each partition copy 33.5 to 33.6 ps) | 026 | 63f8a8f |
| Partition tree | <= 230 ps | 198.9 ps insertion of the slice's final views (slow, from the clock pin without a port driver); 227.2 ps at the tree stage | 026, 024 | 63f8a8f, 81b630c |
| Clock slew at registers (sign-off, TT) | <= 60 ps | slice 35.8 ps; top 57.8 ps | 026 | 63f8a8f |
| Ingress and egress throughput | >= 500 cells/kcycle | 500 and 500 | CI | 7ea72e6 |
| Latency per slice, RTL (`make latency`) | <= 6 cycles each way, equal | 4 to 6 (port to bank write), 5 (pick to egress), equal in all four | 016, 024 | 6e0570d |
| Latency per slice, final netlists (`make latency-final`) | as above | 4 to 6 and 5, equal in all four slices | 026 | 63f8a8f |
| Four-state reset | no unknown control output | none from 3 cycles after `rst_n` falls (`make fourstate` on the frozen RTL) | 026 | 71b93b5 |
| Scan chains | every chain flushes | slice 4 x 2,944 or 2,945; top 16 x the slice's chain plus its retiming flop, 4 x 1,955 or 1,956 with the retiming flop | 026 | 63f8a8f |
| Coverage (lines, branches) | 90% | top 99.90%, 99.76%; slice 99.81%, 99.57% | 026 | c892963 |
| Mutants (all, control) | 85% and 70% | top 90%, 90%; slice 100%, 95% with its directed bench, 93.3%, 90% by the top bench alone | 026 | c892963 |
| Bench time, twelve runs | < 40 s | 46.1 s at a load of about 9, 50.0 s in the slice's sign-off beside other runs (201,355 cycles) | 026 | c892963 |
| Partition utilisation | 54% at RTL freeze | 57.93% at global placement, 58.27% placed, 61.35% routed (sign-off, with repair and hold buffers) | 024, 026 | 8ce4ea4, 63f8a8f |
| Channels between partitions | <= 12 um | 9.9 um (middle), 8.1 um (south) | 016 | d9242e5 |
| SLVT share | <= 32% | 10.1% slice, 3.0% top, 8.9% chip | 016 | d9242e5 |
| Static IR drop | 1% slice, 2% top | slice 0.63%; top 1.40% (worst rail, 9.8 mV) | 026 | 63f8a8f |
| Power (TT, workload) | none | slice 36.6 mW; top 217.5 mW, each partition counted with the 36.6 mW of the slice's run | 026 | 63f8a8f |
| Slice size | sign-off bar 66,000 synthesised | 52,364 synthesised, 62,190 placed | 026 | 63f8a8f |
| Top size | sign-off bar 48,000 synthesised | 29,545 synthesised, 40,214 placed | 026 | 63f8a8f |

## 4 Open items

Every miss and every check not yet run is a row in `signoff/pending`, which
sign-off reads. The open items of this commit are:

- the slice's setup (-111.5 ps, run 026): the release loop reads a
  context's state, decides and writes it back in one cycle, for the
  decision and for the append, and both that cycle and the pick's miss; the
  fix is the write-back a cycle after the read with the pending state
  forwarded (Specification, section 10), for the next RTL round, with a
  review of the changed rules; the top's sign-off waits on the slice's
  through its levels check;
- the top's hold at FF: -0.05 ps on one merge register after the hold
  stage (run 026), which now buffers to a margin of 2 ps; not yet run;
- the top's macros check: the slice's final abstract claims its south edge
  0.144 um lower than the tree-stage abstract on which the top was laid
  out (a wire of the routed slice below its core); the slice's routing is
  to stay inside its core, or the abstract is to be taken from the
  outline, so that both abstracts agree;
- the partition utilisation target (54%) after three attempts;
- the bench time (40 s: 46.1 s) and the open point of the
  resynchronisation rules (`duplicate_strands_slot`);
- the slice's tree stage leaves two clock gate clones without a clock,
  which the hold stage joins to the tree (runs 025 and 026: 1.2 and 1.0 um
  from their leaves); the join belongs right after the tree, and `make
  clock-segments` fails on the tree-stage database until it moves there;
- the top's chain ends are found by a procedure of the top's tree stage
  that belongs in the common scan procedures, where it takes the slice's
  tree stage again;
- release 1.0 (`make release` from an empty build folder).

Beside them, both levels are about twice the plan's first cell estimate,
which the revised plan accepts.

## 5 RTL freeze and outline

The RTL was frozen at commit b041684. After freeze an RTL change needs a
reason from a report, a review or a failing test, written in its commit and
in runs/. Since then: the egress merge's skid stage (commit eba4963, the
-38.2 ps of run 016 on `egress_ready`), and the resynchronisation rules
(Specification, sections 3.7 and 10, Table 16) with their restructuring for
area and timing (commit a75903c, run 023). The RTL is frozen again at
commit 8b367a8. The outline is fixed (Specification, Table 8a) and is a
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

`build/` holds every output; make it a link to a cache folder if wanted.
Each stage is redone only when the contents of its inputs change.

## 8 Documents and records

- `doc/plan.rst`: Haguenau-RSQ Specification
- `doc/interface.rst`: Haguenau-RSQ Interface
- `doc/integration.rst`: Haguenau-RSQ Integration Notes
- `doc/design_review.rst`: Haguenau-RSQ Design Review
- `runs/index.rst`: the run register, with one record per run, and
  `runs/signoff.csv`, the figures of the recorded sign-off runs
