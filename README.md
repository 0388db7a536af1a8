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

The routed top of run 023 (the RTL before the resynchronisation rules), with its four partitions:

![rsq_top, routed](runs/rsq_top_routed.png)

## 2 Status

The block is not signed off, and release 1.0 has not been made.

- RTL: frozen at commit 8b367a8, with the resynchronisation rules of the
  Specification, section 3.7. 25 of the 26 directed cases pass;
  `duplicate_strands_slot` fails on an open point of the rules
  (Specification, section 10).
- Layouts of this RTL (run 024, flow of commit 81b630c): the top is
  routed with no router violation, in 44 minutes. The slice's detailed
  route did not converge (8,264 markers after eight passes, most of them in
  one window of the release unit's comparison logic) and was stopped, so
  neither level has final stages, views or sign-off from this RTL. The run
  also found the slice's tree without two of its clock gates (14 registers
  unclocked), which the hold stage now joins to the tree.
- Sign-off figures below come from run 023, on the layouts of the earlier
  RTL (commit eba4963) built by the flows of commits 69fea09 (slice) and
  d6b004f (top): `rsq_slice` SIGNOFF PASS (all 28 checks); `rsq_top`
  SIGNOFF FAIL on one register's clock slew and on the deck's DRC of its
  clock trunk and GDS merge, whose causes are fixed in the flow and not yet
  measured on a layout.
- Function, coverage and mutant figures are of the frozen RTL (CI of
  commit 7ea72e6 and run 024).

Closed on the frozen RTL: throughput, latency on the RTL, coverage and the
mutant bars on both levels, the slice's also by the top bench alone. Closed
on the earlier RTL's layouts only: the slice's sign-off, and the top's
setup, hold, IR drop, routing, lvs and equivalence. Open: section 4.

## 3 Targets and results

Table 2 sets each target of the Haguenau-RSQ Specification against its
measured value, with the run and the commit that the figure comes from.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup slack, top (sign-off, func SS) | >= 0 at 1.25 ns | +8.8 ps | 023 (second pass) | 5712c3f |
| Hold slack, top (sign-off, FF) | >= 0 | +3.1 ps, after 171 hold buffers | 023 (second pass) | 5712c3f |
| Setup and hold slack, slice (sign-off) | >= 0 | +4.19 ps, +5.90 ps (SIGNOFF PASS) | 023 | 5712c3f |
| Flat timing, both levels (`make check-flat-timing`) | >= 0 in every copy | func SS -11.3 ps on u_slice1/scan_in[2]; func FF +3.9 ps; shift passes | 023's layouts, 024's check | 5ee02e7 |
| Clock insertion from the corner pin (`make check-clock-tree`) | <= 595 ps | 791.0 ps SS on final layouts of the old tree; 449.6 ps at the tree stage of the rebuilt tree | 016, 021 | d9242e5, 4f9fbb0 |
| Skew across both levels (`make check-clock-tree`) | <= 100 ps | 168.1 ps SS on final layouts of the old tree; 59.0 ps at the tree stage | 016, 021 | d9242e5, 4f9fbb0 |
| Partition tree (tree stage) | <= 230 ps | 227.2 ps mean register insertion of the slice's tree-stage views (14 registers unclocked, see section 2) | 024 | 81b630c |
| Clock slew at registers (sign-off, TT) | <= 60 ps | slice 41.6 ps; top 91.1 ps on 1 of 7,834 pins | 023 | 5712c3f |
| Ingress and egress throughput | >= 500 cells/kcycle | 500 and 500 | CI | 7ea72e6 |
| Latency per slice, RTL (`make latency`) | <= 6 cycles each way, equal | 4 to 6 (port to bank write), 5 (pick to egress), equal in all four | 016, 024 | 6e0570d |
| Latency per slice, final netlists (`make latency-final`) | as above | 4 to 6 and 5 on run 023's netlists (earlier RTL); this RTL's not yet built | 024 | 6e0570d |
| Four-state reset | no unknown control output | none from 3 cycles after `rst_n` falls | 016 | d9242e5 |
| Scan chains | every chain flushes | slice 4 x 2,803, top 16 x 2,803 and 4 x 1,889 | 016 | d9242e5 |
| Coverage (lines, branches) | 90% | top 99.9%, 99.76%; slice 99.81%, 99.57% | 023 | 7ea72e6 |
| Mutants (all, control) | 85% and 70% | top 90%, 90%; slice 100%, 95% with its directed bench, 93.3%, 90% by the top bench alone | 023, 024 | 7ea72e6, 5712c3f |
| Bench time, twelve runs | < 40 s | 53.1 s | 024 | 5712c3f |
| Partition utilisation | 54% at RTL freeze | 57.93% at global placement, 58.27% placed | 023, 024 | 8ce4ea4 |
| Channels between partitions | <= 12 um | 9.9 um (middle), 8.1 um (south) | 016 | d9242e5 |
| SLVT share | <= 32% | 10.1% slice, 3.0% top, 8.9% chip | 016 | d9242e5 |
| Static IR drop | 1% slice, 2% top | slice 0.61%; top 1.30% VDD, 1.40% VSS | 023 | 5712c3f |
| Power (TT, workload) | none | slice 35.0 mW, top 212.3 mW with four slices | 023 | 5712c3f |
| Slice size | sign-off bar 66,000 synthesised | 47,208 synthesised, 59,101 placed | 016 | d9242e5 |
| Top size | sign-off bar 48,000 synthesised | 28,604 synthesised | 016 | d9242e5 |

## 4 Open items

Every miss and every check not yet run is a row in `signoff/pending`, which
sign-off reads. The open items of this commit are:

- a slice layout of the frozen RTL whose detailed route converges (run
  024: a congested window of comparison logic), then the final stages,
  views, sign-off and own checks of both levels on this RTL;
- the top's clock slew on one register and its deck DRC (run 023), whose
  causes are fixed in the flow and not yet measured;
- clock insertion (595 ps) and skew (100 ps) on final layouts: last
  measured at 791.0 ps and 168.1 ps on the old tree (run 016); the rebuilt
  tree met both at the tree stage (run 021);
- flat timing: -11.3 ps into one partition copy's scan input on run 023's
  layouts;
- the partition utilisation target (54%) after three attempts;
- the bench time (40 s) and the open point of the resynchronisation rules
  (`duplicate_strands_slot`);
- the join of clock pins that the tree builder leaves without a net is in
  the hold stage; it belongs after the tree, and moves there with the next
  layout;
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
