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

The routed top of run 025 (the frozen RTL), with its four partitions:

![rsq_top, routed](runs/rsq_top_routed.png)

## 2 Status

The block is not signed off, and release 1.0 has not been made.

- RTL: frozen at commit 8b367a8, with the resynchronisation rules of the
  Specification, section 3.7. 25 of the 26 directed cases pass;
  `duplicate_strands_slot` fails on an open point of the rules
  (Specification, section 10).
- Layouts of this RTL (run 025, flows of commits 9708418 for the slice and
  5bef1d3 for the top): both levels routed with no router violation, and
  taken through their ECO, hold and final stages, views and sign-off. The
  global route of both levels now keeps the kit's quarter of each layer's
  tracks for the detailed router, which it had not since the stage scripts
  build their own floorplans; with it the slice's route converges in eight
  passes (44 minutes) where run 024's did not.
- Sign-off of run 025: `rsq_slice` SIGNOFF OPEN on setup alone
  (-85.8 ps at SS on the decision paths into the release unit's context
  clock gates, an RTL item for the next round, Specification, section 10);
  every other check of the slice passes. `rsq_top`: 28 of its checks pass
  (setup +30.9 ps, hold +2.3 ps, clocks, deck DRC, IR drop, lvs); its
  levels check waits on the slice's run, and reads OPEN on it. The top's
  whole run reads SIGNOFF FAIL on levels alone, most likely because it
  ran beside the slice's second run, which empties its folder as it starts
  (the check took 0 s); a run of the levels check alone afterwards reads
  OPEN.
- Function, coverage and mutant figures are of the frozen RTL (sign-off
  of run 025, CI of commit 7ea72e6).

Closed on the frozen RTL: throughput, latency on the RTL and on the final
netlists, coverage and the mutant bars on both levels, the slice's also by
the top bench alone; the top's setup, hold, clocks, IR drop, routing,
deck DRC, lvs and equivalence; the slice's hold, clocks, IR drop,
routing, deck DRC, lvs and equivalence; clock insertion; flat timing
through every port group of every partition copy. Open: section 4.

## 3 Targets and results

Table 2 sets each target of the Haguenau-RSQ Specification against its
measured value, with the run and the commit that the figure comes from.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup slack, top (sign-off, func SS) | >= 0 at 1.25 ns | +30.9 ps | 025 | 5bef1d3 |
| Hold slack, top (sign-off, FF) | >= 0 | +2.3 ps, with 196 hold buffers from global route and none after routing | 025 | 5bef1d3 |
| Setup and hold slack, slice (sign-off) | >= 0 | setup -85.8 ps (2,380 of 26,086 endpoints, context gate enables), hold +7.5 ps | 025 | 9708418 |
| Flat timing, both levels (`make check-flat-timing`) | >= 0 in every copy | func SS -85.4 ps (the slice's own decision paths, -84.6 to -85.4 ps in the four copies); every port group within its budget, worst +2.0 ps; func FF, shift SS and FF pass | 025 | 5bef1d3 |
| Clock insertion from the corner pin (`make check-clock-tree`) | <= 595 ps | 561.5 ps SS | 025 | 5bef1d3 |
| Skew across both levels (`make check-clock-tree`) | <= 100 ps | 104.8 ps SS, 102.2 ps FF, all among the top's own registers (each partition copy 41.5 to 41.7 ps) | 025 | 5bef1d3 |
| Partition tree | <= 230 ps | 212.4 ps insertion of the slice's final views (slow); 227.2 ps at the tree stage | 025, 024 | 9708418, 81b630c |
| Clock slew at registers (sign-off, TT) | <= 60 ps | slice 35.5 ps; top 48.2 ps | 025 | 5bef1d3 |
| Ingress and egress throughput | >= 500 cells/kcycle | 500 and 500 | CI | 7ea72e6 |
| Latency per slice, RTL (`make latency`) | <= 6 cycles each way, equal | 4 to 6 (port to bank write), 5 (pick to egress), equal in all four | 016, 024 | 6e0570d |
| Latency per slice, final netlists (`make latency-final`) | as above | 4 to 6 and 5, equal in all four slices | 025 | 5bef1d3 |
| Four-state reset | no unknown control output | none from 3 cycles after `rst_n` falls | 016 | d9242e5 |
| Scan chains | every chain flushes | slice 4 x 2,803, top 16 x 2,803 and 4 x 1,889 | 016 | d9242e5 |
| Coverage (lines, branches) | 90% | top 99.90%, 99.76%; slice 99.81%, 99.57% | 025 | 5bef1d3 |
| Mutants (all, control) | 85% and 70% | top 90%, 90%; slice 100%, 95% with its directed bench, 93.3%, 90% by the top bench alone | 025 | 5bef1d3 |
| Bench time, twelve runs | < 40 s | 50.3 s (slice's run), 55.2 s (top's run, beside other runs) | 025 | 5bef1d3 |
| Partition utilisation | 54% at RTL freeze | 57.93% at global placement, 58.27% placed, 61.44% routed (sign-off, with repair and hold buffers) | 024, 025 | 8ce4ea4, 9708418 |
| Channels between partitions | <= 12 um | 9.9 um (middle), 8.1 um (south) | 016 | d9242e5 |
| SLVT share | <= 32% | 10.1% slice, 3.0% top, 8.9% chip | 016 | d9242e5 |
| Static IR drop | 1% slice, 2% top | slice 0.63%; top 1.40% (worst rail, 9.8 mV) | 025 | 5bef1d3 |
| Power (TT, workload) | none | slice 36.8 mW; top 72.2 mW, which leaves out the partitions (sign-off counts only what the slice's Liberty states; run 023, with the slice's run passing, read 212.3 mW) | 025 | 5bef1d3 |
| Slice size | sign-off bar 66,000 synthesised | 52,364 synthesised, 62,423 placed | 025 | 9708418 |
| Top size | sign-off bar 48,000 synthesised | 29,545 synthesised | 025 | 5bef1d3 |

## 4 Open items

Every miss and every check not yet run is a row in `signoff/pending`, which
sign-off reads. The open items of this commit are:

- the slice's setup on the decision paths into the release unit's context
  clock gates (-85.8 ps, run 025), whose fix is in the RTL (Specification,
  section 10); the top's sign-off waits on the slice's through its levels
  check;
- skew across both levels: 104.8 ps against 100 ps (run 025), among the
  top's own registers;
- the partition utilisation target (54%) after three attempts;
- the bench time (40 s: 50.3 s) and the open point of the resynchronisation
  rules (`duplicate_strands_slot`);
- the slice's tree stage leaves two clock gate clones without a clock,
  which the hold stage joins to the tree (run 025: 1.2 and 1.0 um from
  their leaves); the join belongs right after the tree, and `make
  clock-segments` fails on the tree-stage database until it moves there;
- the top's hold stage adds buffers only where hold fails: the incremental
  detailed route of margin buffers stopped on a pin without an access point
  (run 025);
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
