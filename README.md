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

The routed top of run 030 (the RTL of commit 43922d3), with its four partitions:

![rsq_top, routed](runs/rsq_top_routed.png)

## 2 Status

The block is not signed off, and release 1.0 has not been made.

- RTL: frozen at commit 43922d3, with the resynchronisation rules of the
  Specification, section 3.7, the release loop's write-back through a
  pending record (section 3.5, run 028), and the append's valid, the
  scanner's select and the link's chain bit taken off the loop's paths
  (run 029). `make lockstep` runs it side by side with the RTL before the
  record (commit 492d8f1) in every bench run and directed case: 2,139,938
  slice cycles, the same outputs in every cycle. 25 of the 26 directed
  cases pass; `duplicate_strands_slot` fails on an open point of the rules
  (Specification, section 10). A third round of the same kind (run 031)
  was worse at every stage after placement and was not taken.
- Run 030 lays out the frozen RTL on both levels with the flow of commit
  27b16b4. It found that the flow's own tree and global route stages had
  never read the correlated wire RC (they read the platform's table, 52 ps
  optimistic on the slice's worst tree-stage path), bounded their setup
  repair, and routes globally with each layer's resistance weighed.
  `rsq_slice`: routed with no router violation, SIGNOFF OPEN on setup
  alone, -32.3 ps at SS on 201 of 26,349 endpoints (run 026: -111.5 ps on
  4,066), hold +3.1 ps at FF; every other check passes. Its paths run from
  free registers (`append_plane_bit`, `decide_select`) to the enables of
  the contexts' clock gates; what remains is read in run 030's record: 34
  ps between the global route estimate and the extraction, and the free
  registers' clock spread (230 to 314 ps at SS).
- `rsq_top` (run 030, rebuilt from synthesis on the slice's tree-stage
  views, gate groups of 20 flops): routed with no router violation; its
  sign-off had passed 22 checks when this commit was made, among them
  macros, lvs, routing, IR drop (1.40% on VSS), power, coverage, gatesim,
  rtl and equivalence, and fails electrical (clock slew 0.47 ns at SS on 117
  clock gates' clock pins, limit 0.32 ns), slack (hold -6.7 ps at FF on 27
  merge endpoints; setup passes) and clocks (port register skew 202.5 ps at
  SS; the clock slew at the registers now passes). All three come from its
  gated spine tree: the global route stage's repair cloned the gated root's
  buffer onto one net that drives 117 clock gates outside the tree, and the
  tree stage's balance put 22 delay buffers in front of the gated root
  (run 027: 2). Its deck DRC and mutant checks had not ended; run
  027's top (RTL 8b367a8) failed only its clock slew, beside two pending
  rows under which nothing failed.
- Own checks on run 030: `make scan-flush` (slice 4 x 2,983, top 16 x the
  slice's chain with its retiming flop and 4 x 1,955 or 1,956) and `make
  latency-final` (4 to 6 cycles port to bank write in all four slices)
  pass. `make check-clock-tree` fails on the top's registers, 288.5 to
  901.7 ps from the corner pin at SS (insertion limit 595 ps; skew 613.1
  ps, 372.7 ps at FF, against 100 ps), from its gated spine tree above;
  each partition copy's registers lie within 453.1 to 538.0 ps, 75.8 ps
  apart. `make check-flat-timing` fails in func: setup -31.3 ps at SS,
  the slice's own paths inside each copy (-30.3 to -31.3 ps, spread 1.0
  ps between the R0 and MY copies), u_slice1's scan input group 1.9 ps
  short of its budget, and hold misses at the top (-21.9 ps at SS, -6.8 ps
  at FF) behind its gated spine tree; the shift sessions had not ended
  when this commit was made.
- Function, coverage and mutant figures: the slice's are those of run
  030's sign-off on the frozen RTL (coverage 100% and 98.6%, mutants 96.7%
  and 95%, by the top bench alone 96.7% and 90%); the top's coverage is
  run 026's (testbench of commit c892963) and its mutants those of the
  landing checks of commit 09c06f8.

Closed on run 030's layouts: the slice's hold, clocks, electrical, IR drop,
routing, deck DRC, lvs, equivalence and function checks; the top's macros,
lvs, routing, IR drop, power, equivalence, bench, coverage, gatesim and rtl
checks;
the scan flush and the latency of the final netlists. Open: section 4.
Every figure of this README comes from the run and commit that its row
names (runs 026 to 031).

## 3 Targets and results

Table 2 sets each target of the Haguenau-RSQ Specification against its
measured value, with the run and the commit that the figure comes from.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup slack, top (sign-off, func SS) | >= 0 at 1.25 ns | +18.5 ps (run 027: +52.9 ps) | 030 | 27b16b4 |
| Hold slack, top (sign-off, FF) | >= 0 | -6.7 ps on 27 of 18,801 endpoints (merge), with 492 hold buffers from global route and 304 from the hold stage; run 027: +0.89 ps | 030 | 27b16b4 |
| Setup and hold slack, slice (sign-off) | >= 0 | setup -32.3 ps at SS (201 of 26,349 endpoints, TNS -2.475 ns; run 026: -111.5 ps on 4,066), hold +3.1 ps at FF | 030 | 27b16b4 |
| Flat timing, both levels (`make check-flat-timing`) | >= 0 in every copy | func SS setup -31.3 ps (the slice's paths inside each copy, -30.3 to -31.3 ps), u_slice1's scan input group -1.9 ps against its budget, hold at the top -21.9 ps SS and -6.8 ps FF; shift not ended at this commit | 030 | 27b16b4 |
| Clock insertion from the corner pin (`make check-clock-tree`) | <= 595 ps | 901.7 ps SS, 559.8 ps FF, at the top's gated registers (partition copies 538.0 ps SS at most); run 027: 494.0 ps SS | 030, 027 | 27b16b4, 492d8f1 |
| Skew across both levels (`make check-clock-tree`) | <= 100 ps | 613.1 ps SS, 372.7 ps FF (top registers 288.5 to 901.7 ps SS; each partition copy 75.8 ps); run 027: 76.6 ps SS, 54.5 ps FF | 030, 027 | 27b16b4, 492d8f1 |
| Partition tree | <= 230 ps | 201.5 ps insertion of the slice's final views (slow, from the clock pin without a port driver); 233.3 ps at the tree stage, now estimated with the correlated wire RC (run 024: 227.2 ps with the platform's) | 030 | 27b16b4 |
| Clock slew at registers (sign-off, TT) | <= 60 ps | slice 35.6 ps; top within 60 ps at its registers (run 027: 60.8 ps), but 0.47 ns at SS on 117 clock gates' clock pins (electrical, limit 0.32 ns) | 030 | 27b16b4 |
| Ingress and egress throughput | >= 500 cells/kcycle | 500 and 500 | CI | 7ea72e6 |
| Latency per slice, RTL (`make latency`) | <= 6 cycles each way, equal | 4 to 6 (port to bank write), 5 (pick to egress), equal in all four | 016, 024 | 6e0570d |
| Latency per slice, final netlists (`make latency-final`) | as above | 4 to 6 cycles port to bank write, equal in all four slices | 030 | 27b16b4 |
| Four-state reset | no unknown control output | none from 3 cycles after `rst_n` falls (`make fourstate` on the frozen RTL) | 026 | 71b93b5 |
| Scan chains | every chain flushes | slice 4 x 2,983; top 16 x the slice's chain plus its retiming flop, 4 x 1,955 or 1,956 with the retiming flop | 030 | 27b16b4 |
| Coverage (lines, branches) | 90% | slice 100%, 98.6% (run 030); top 99.90%, 99.76% (run 026) | 030, 026 | 27b16b4, c892963 |
| Mutants (all, control) | 85% and 70% | slice 96.7%, 95% with its directed bench, 96.7%, 90% by the top bench alone (run 030's sign-off); top 93.3%, 75% (CI of 09c06f8) | 030, CI | 27b16b4, 43922d3 |
| Bench time, twelve runs | < 40 s | 44 s in run 030's sign-offs of both levels beside other runs (202,029 cycles); 46.1 s at a load of about 9 (run 026) | 030, 026 | 27b16b4, c892963 |
| Partition utilisation | 54% at RTL freeze | 59.00% at global placement, 59.31% placed (run 029, the placement of run 030), 62.2% routed with repair and hold buffers (run 030) | 029, 030 | 43922d3, 27b16b4 |
| Channels between partitions | <= 12 um | 9.9 um (middle), 8.1 um (south) | 016 | d9242e5 |
| SLVT share | <= 32% | 10.1% slice, 3.0% top, 8.9% chip | 016 | d9242e5 |
| Static IR drop | 1% slice, 2% top | slice 0.59% (VSS, 4.1 mV); top 1.40% (VSS, 9.8 mV) | 030 | 27b16b4 |
| Power (TT, workload) | none | slice 36.6 mW (run 030); top 217.5 mW, each partition counted with the slice's 36.6 mW (run 026) | 030, 026 | 27b16b4, 63f8a8f |
| Slice size | sign-off bar 66,000 synthesised | 55,726 synthesised (49,849 without buffers and ties) | 030 | 27b16b4 |
| Top size | sign-off bar 48,000 synthesised | 29,545 synthesised, 40,214 placed | 026 | 63f8a8f |

## 4 Open items

Every miss and every check not yet run is a row in `signoff/pending`, which
sign-off reads. The open items of this commit are:

- the slice's setup at SS (-32.3 ps, run 030), on paths from free
  registers to the contexts' clock gate enables: the global route estimate
  reads 34 ps better than the extraction, and the free registers' clock
  spreads over 84 ps;
- the top's gated spine tree of run 030: the global route stage's setup
  repair cloned its root's buffer onto 117 clock gates outside the tree,
  and the tree stage put 22 delay buffers in front of that root, which
  fail the top's electrical (clock slew), slack (hold -6.7 ps), clocks
  (port register skew) and the clock tree check (insertion 901.7 ps);
- the partition utilisation target (54%): 59.00% at global placement and
  62.2% routed, above the floorplan check's band of 50 to 58%, which the
  check reports as a listed miss;
- the partition tree at the tree stage, 233.3 ps against 230 ps with the
  correlated wire RC (201.5 ps in the final views);
- the bench time (40 s: 44 s), the open point of the resynchronisation
  rules (`duplicate_strands_slot`), and the release pipeline's model
  (`make model`, rsq_release), which does not hold the pending record
  (`make lockstep` stands in for it over the benches' traffic);
- the Integration Notes still give the figures of runs 026 and 027;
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
43922d3; a third round (run 031) was worse after placement and is not in
the RTL. The outline is fixed (Specification, Table 8a) and is a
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
