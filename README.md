# Haguenau-RSQ

Haguenau-RSQ is the cell sprayer and resequencer of a four-plane switch-fabric
interface chip, in ASAP7 at 800 MHz. The sprayer stamps each 64-byte cell from
the packet processor with its flow's next sequence number and sends it on plane
(sequence mod 4). On the receive side, cells from the four planes are steered
to the reorder slice that owns their source card, put back into sequence order
per context, and merged onto one egress stream. Each direction carries one cell
every two cycles.

The design has two levels: the top `rsq_top` (spine logic and nine SRAMs) and
the hardened reorder slice `rsq_slice` (four SRAMs), placed four times from one
layout. The Haguenau-RSQ Specification, Interface, Design Review and
Integration Notes are in doc/, and the run records in runs/.

| Slice, placed (run 002) | Top, placed (run 003) |
|---|---|
| ![slice](runs/rsq_slice_placed.png) | ![top](runs/rsq_top_placed.png) |

## Status

The figures below come from commit 9730af7 (RTL unchanged since b041684),
from the runs named in the last column (records in runs/). Placed timing uses
placement parasitics and ideal clocks.

The block is not signed off. Both levels are synthesised at full size and
placed on the designed floorplan; no clock tree, routing, GDS or hand-off view
beyond the slice's placed abstract exists yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, slice (setup WNS, slow corner, 5% OCV, 30 ps) | 1.25 ns, slack >= 0 | -0.2 ps placed (TNS -1.0 ps) | run 002 |
| Clock, top (setup WNS, slow corner) | 1.25 ns, slack >= 0 | +32.9 ps placed | run 003 |
| Hold, fast corner | >= 0 | -9.5 ps slice, -15.9 ps top (not repaired before the clock tree) | runs 002, 003 |
| Ingress throughput (workload run) | >= 500 cells/kcycle | 500 | `+test=workload` |
| Egress throughput (workload run) | >= 500 cells/kcycle | 500 | `+test=workload` |
| Slice size | plan 22,000 cells; sign-off bar 66,000 synthesised | 47,513 synthesised, 48,531 placed | runs 001, 002 |
| Top size | plan 12,000; sign-off bar 48,000 synthesised | 28,604 synthesised, 31,219 placed | run 003 |
| Partition utilisation | 54% | 54.3% on 136 x 194 um | run 002 |
| Channels between partitions | <= 12 um | 9.9 um (middle), 8 um (south) | run 003 |
| SLVT share | <= 32% | 12.0% slice, 4.0% top | runs 002, 003 |
| Clock insertion, skew | <= 595 ps, <= 100 ps | not measured (no clock tree) | |
| Static IR drop | 1% slice, 2% top | not measured | |
| Latency per slice | <= 6 cycles each way | not measured per slice | |
| Function checks (lock, design, bench, mutants) | SIGNOFF | all pass; mutants caught 29 of 30 (top) and 30 of 30 (slice), control 19 of 20 and 20 of 20 | run 004 |
| Early checks (lock, sdc, constrained, exceptions, taps) | SIGNOFF PARTIAL | pass on both levels | run 004 |

Open items are listed in signoff/pending: the message model fails on restart
marks reordered across planes, five of the seven directed resynchronisation
cases fail (`make cases`), both levels are about twice the plan's cell
estimate, and the latency measurement per slice is not built. The full
sign-off (`make signoff`: scan chains, clock trees, routing, GDS, views,
whole signoff runs, flat timing) is not built yet. At a release only the
design's own bench counts for the slice's mutants, and it catches 83.3% of
them (bar 85%); the slice bench's cases must move into the top bench first.

## Tools

The project needs, on PATH: `signoff` (the sign-off command, 1.6d; only its
SIGNOFF PASS signs the design off), OpenROAD-flow-scripts in `$FLOW_HOME`
(`/opt/orfs/flow`) with the asap7 platform, `openroad`, Yosys with `read_slang`,
Verilator 5, `make`, `python3`, and for `make model` the Debian package `rumur`
and `gcc`.

## Use

| Command | What it does |
|---|---|
| `make ci` | landing checks, as run by `.ci/run` (the test command; about 17 minutes on 15 cores) |
| `make function` | `signoff run --only lock,design,bench,mutants` on both levels |
| `make slice-place`, `make slice-views` | slice synthesis to placement, and its LEF and Liberty views |
| `make top-place` | top synthesis to placement, with the slice as a hardened block |
| `make early` | `signoff run --early` on the slice's placed database and the top's netlist |
| `make floorplan-check` | the floorplan and scan target checks of both levels |
| `make model` | the two Murphi models with rumur (outside CI) |
| `make cases` | the directed resynchronisation cases from the models (outside CI) |

`build/` holds every output; make it a link to a cache folder if wanted. Each
stage is redone only when the contents of its inputs change.
