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

The routed top of run 033 (the RTL of commit 43922d3), with its four partitions:

![rsq_top, routed](runs/rsq_top_routed.png)

## 2 Status

Both levels read SIGNOFF PASS on their current layouts (`rsq_slice` 28
checks in run 032, `rsq_top` 29 in run 033), and the project's own checks
pass on them but for the partition utilisation target (62.2% routed
against 54%, a listed miss of `make check-layout-figures`). The block is
not yet released. Those layouts were built stage by stage over runs 030 to
033; run 034, the release run (one `make signoff` from a clean checkout
of commit 292d9b5 with an empty build folder), rebuilt both of them and
their views in its first sitting, the same files but for dates (its
record, Table 1). Its
sign-off runs, release bars and own checks, about 3.5 hours more on this
machine, did not fit in that sitting, so release 1.0 has not been made.

- RTL: frozen at commit 43922d3, with the resynchronisation rules of the
  Specification, section 3.7, the release loop's write-back through a
  pending record (section 3.5, run 028), and the append's valid, the
  scanner's select and the link's chain bit taken off the loop's paths
  (run 029). `make lockstep` runs it side by side with the RTL before the
  record (commit 492d8f1) in every bench run and directed case: 2,139,938
  slice cycles, the same outputs in every cycle. 25 of the 26 directed
  cases pass; `duplicate_strands_slot` fails on an open point of the rules
  (Specification, section 10).
- `rsq_slice`, run 032 (flow of commit 0909521, from run 030's ECO
  database): the hold stage gives the two late launching registers of the
  slice's last setup miss useful skew (Specification, section 5.3).
  SIGNOFF PASS, 28 checks: setup +3.0 ps at SS, hold +3.2 ps at FF, clock
  slew 35.6 ps at TT, port register skew 53.5 ps, IR drop 0.59%, coverage
  100% and 98.6%, mutants 96.7% and 95%, by the top bench alone 96.7% and
  90%.
- `rsq_top`, run 033 (flow of commit 5e4d0ba, from run 032's placement):
  the tree stage centres the spine's registers on the partitions'
  registers by their midpoints, with the partition's insertion range
  measured on the RC of its clock layers (Specification, section 5.1), and
  the hold stage holds the input ports' paths at the slow corner to the
  reference of the flat run. SIGNOFF PASS, 29 checks: setup +33.8 ps at
  SS, hold +1.6 ps at FF, clock slew 39.9 ps at TT, port register skew
  32.5 ps, IR drop 1.40% (VSS), coverage 100% and 99.2%, mutants 93.3% and
  75%, deck DRC, lvs, routing, equivalence, gatesim, rtl, levels.
- Own checks on those layouts (run 033): `make check-clock-tree`, skew
  88.3 ps at SS and 89.8 ps at FF (limit 100; run 032: 101.4 ps at SS),
  insertion 532.0 ps (limit 595); `make check-flat-timing`, setup +3.3 ps
  at SS (+3.3 to +4.6 ps in the copies), hold +8.0 ps at SS, every port
  group within its budget in every copy (run 032: hold -11.1 ps); `make
  scan-flush` and `make latency-final` (4 to 6 cycles port to bank write
  and 5 pick to egress in all four slices).

Closed on these layouts: every check of both levels' sign-offs, the clock
tree, flat timing, scan flush and final-netlist latency checks. Open:
section 4. Every figure of this README comes from the run
and commit that its row names (runs 026 to 034).

## 3 Targets and results

Table 2 sets each target of the Haguenau-RSQ Specification against its
measured value, with the run and the commit that the figure comes from.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup slack, top (sign-off, func SS) | >= 0 at 1.25 ns | +33.8 ps (run 032: +30.3 ps) | 033 | 5e4d0ba |
| Hold slack, top (sign-off, FF) | >= 0 | +1.6 ps (u_merge.egress_data to skid_data), with 196 hold buffers from global route and 7 endpoints buffered by the hold stage; run 032: +1.4 ps | 033 | 5e4d0ba |
| Setup and hold slack, slice (sign-off) | >= 0 | setup +3.0 ps at SS (run 030: -32.3 ps on 201 endpoints), hold +3.2 ps at FF; SIGNOFF PASS | 032 | 0909521 |
| Flat timing, both levels (`make check-flat-timing`) | >= 0 in every copy | setup +3.3 ps at SS (+3.3 to +4.6 ps in the copies, spread 1.2 ps), hold +8.0 ps at SS, every port group within its budget in every copy; run 032: hold -11.1 ps on three rx port paths | 033 | 5e4d0ba |
| Clock insertion from the corner pin (`make check-clock-tree`) | <= 595 ps | 532.0 ps SS, 392.8 ps FF (run 032: 546.6 ps SS) | 033 | 5e4d0ba |
| Skew across both levels (`make check-clock-tree`) | <= 100 ps | 88.3 ps SS, 89.8 ps FF (top registers 461.4 to 520.2 ps SS, inside the copies' 443.7 to 532.0 ps; each copy 75.8 ps); run 032: 101.4 ps SS | 033 | 5e4d0ba |
| Partition tree | <= 230 ps | 201.9 ps mean insertion of the slice's final views (slow, from the clock pin without a port driver; 180.4 to 256.1 ps); 216.8 ps at the tree stage with the RC of the slice's clock layers, 233.3 ps with the flow's clock estimate | 032, 033 | 0909521, 5e4d0ba |
| Clock slew at registers (sign-off, TT) | <= 60 ps | slice 35.6 ps (run 032), top 39.9 ps (run 033) | 032, 033 | 0909521, 5e4d0ba |
| Ingress and egress throughput | >= 500 cells/kcycle | 500 and 500 | CI | 7ea72e6 |
| Latency per slice, RTL (`make latency`) | <= 6 cycles each way, equal | 4 to 6 (port to bank write), 5 (pick to egress), equal in all four | 034 | 73d7050 |
| Latency per slice, final netlists (`make latency-final`) | as above | 4 to 6 cycles port to bank write, 5 pick to egress, equal in all four slices | 033 | 5e4d0ba |
| Four-state reset | no unknown control output | none from 3 cycles after `rst_n` falls (`make fourstate` on the frozen RTL) | 034 | 73d7050 |
| Scan chains | every chain flushes | slice 4 x 2,983; top 16 x the slice's chain plus its retiming flop, 4 x 1,955 or 1,956 with the retiming flop | 033 | 5e4d0ba |
| Coverage (lines, branches) | 90% | slice 100%, 98.6% (run 032); top 100%, 99.2% (run 033) | 032, 033 | 0909521, 5e4d0ba |
| Mutants (all, control) | 85% and 70% | slice 96.7%, 95% with its directed bench, 96.7%, 90% by the top bench alone (run 032's sign-off); top 93.3%, 75% (run 033's sign-off) | 032, 033 | 0909521, 5e4d0ba |
| Bench time, twelve runs | < 40 s | 54.7 s in the top's sign-off of run 033 and 56.9 s in the slice's of run 032, each beside other runs (202,029 cycles); 46.1 s at a load of about 9 (run 026) | 033, 032, 026 | 5e4d0ba, 0909521, c892963 |
| Partition utilisation | 54% at RTL freeze | 59.00% at global placement, 59.31% placed (run 029, the placement of run 030), 62.2% routed with repair and hold buffers (run 030) | 029, 030 | 43922d3, 27b16b4 |
| Channels between partitions | <= 12 um | 9.90 um (middle), 8.06 um (south), 5.00 um (west and east margins), `make check-layout-figures` | 033 | 5e4d0ba |
| SLVT share | <= 32% | 16.24% slice, 5.70% top, 14.83% chip with four slices (`make check-layout-figures`) | 033 | 5e4d0ba |
| Static IR drop | 1% slice, 2% top | slice 0.59% (VSS, 4.1 mV, run 032); top 1.40% (VSS, 9.8 mV, run 033) | 032, 033 | 0909521, 5e4d0ba |
| Power (TT, workload) | none | slice 36.6 mW (run 032); top 217.3 mW (run 033), each partition counted with the slice's 36.6 mW | 032, 033 | 0909521, 5e4d0ba |
| Slice size | sign-off bar 66,000 synthesised | 55,726 synthesised (49,849 without buffers and ties), 63,590 placed | 032 | 0909521 |
| Top size | sign-off bar 48,000 synthesised | 29,545 synthesised, 39,206 placed | 033 | 5e4d0ba |

## 4 Open items

Every miss and every check not yet run is a row in `signoff/pending`, which
sign-off reads. The open items of this commit are:

- release 1.0: the second sitting of run 034, whose `make signoff`, in the
  same checkout and build folder, runs both levels' sign-off and release
  bars and the own checks on the layouts that its first sitting rebuilt
  (the whole make takes about eight and a half hours on this machine, longer than one
  sitting);
- the partition utilisation target (54%): 59.00% at global placement and
  62.2% routed, above the floorplan check's band of 50 to 58%, which the
  check reports as a listed miss;
- the bench time (40 s: 55 to 57 s beside other runs), the open point of
  the resynchronisation rules (`duplicate_strands_slot`), and the release
  pipeline's model (`make model`, rsq_release), which holds the pending
  record since run 034 but at its size never meets a writer of the
  decided context in the record's cycles (`make lockstep` stands in for
  those over the benches' traffic).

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
| `make layout` | both levels to GDS: the slice to its clock-tree views, then both levels' flows side by side (`make -j 2`), the top on those views, each through its ECO and hold stages; one route, ECO or hold stage at a time (`build/route.lock`, about 25 GB each) |
| `make views` | hand-off views of both levels: GDS, LEF, Liberty at three corners (one a session), netlist, SPEF by corner, SDC by mode |
| `make signoff` | the whole sign-off in one make (four steps at a time): the slice's `signoff run` as soon as its views exist, beside the top's layout, then its release bars (`--release`); the top's run (8 threads) after the slice's, then its release bars beside the project's own checks (`make own-checks`); release runs write under `build/release`; a failed step does not stop the others, and the target fails at the end if any failed |
| `make release` | the same as `make signoff`: release 1.0 is one clean `make signoff` |
| `make latency`, `make latency-final`, `make fourstate`, `make scan-flush`, `make checks` | the project's own checks (Specification, section 9.4) |
| `make clock-segments` | clock arrival by tree segment at the tree stage of both levels |
| `make slice-place`, `make top-place` | synthesis to placement of each level |
| `make early` | `signoff run --early` on the slice's placed database and the top's netlist |
| `make floorplan-check` | the floorplan and scan target checks of both levels |
| `make model`, `make cases` | the Murphi models and the directed resynchronisation cases (outside CI) |
| `make lockstep`, `make lockstep-bad` | the slice RTL against a reference commit (`LOCKSTEP_REF`, 492d8f1 by default) with a patch of rules (`LOCKSTEP_REF_PATCH`, `tests/cases/rsq_lockstep_reference_rules.patch`), cycle for cycle at its outputs over every bench run and directed case of the reference's benches (`LOCKSTEP_BENCH` names another commit's); the check on a seeded fault (outside CI) |

`build/` holds every output; make it a link to a cache folder if wanted.
Each stage is redone only when the contents of its inputs change.

## 8 Documents and records

- `doc/plan.rst`: Haguenau-RSQ Specification
- `doc/interface.rst`: Haguenau-RSQ Interface
- `doc/integration.rst`: Haguenau-RSQ Integration Notes
- `doc/design_review.rst`: Haguenau-RSQ Design Review
- `runs/index.rst`: the run register, with one record per run, and
  `runs/signoff.csv`, the figures of the recorded sign-off runs
