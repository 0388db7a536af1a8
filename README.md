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

| Slice, routed (run 010) | Slice, congestion | Top, routed (run 011) | Top, congestion |
|---|---|---|---|
| ![slice](runs/rsq_slice_routed.png) | ![slice congestion](runs/rsq_slice_congestion.png) | ![top](runs/rsq_top_routed.png) | ![top congestion](runs/rsq_top_congestion.png) |

## Status

The block is not signed off. The figures below come from the runs named in
the last column, on the RTL of commit b041684, which is frozen (RTL freeze,
below); the repository state that made them is commit 7dbb074 and after.

Both levels are routed with no overflow and no DRC marker and reach GDS
(runs 010, 011), and each has had a whole sign-off run (run 013, not
recorded): SIGNOFF FAIL on both. The slice passes 23 checks, DRC and LVS
among them, and fails rtl, slack, clocks, electrical and record; the top
passes 20 and has ir, slack, clocks, electrical and levels open and record
failed. `make check-clock-tree` and `make check-flat-timing` have not run on
the final data.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, top (setup WNS, SS, sign-off) | 1.25 ns, slack >= 0 | -38.2 ps (54 gate enables), -24.2 ps (9 `scan_out` ports) | run 013 |
| Hold, top (FF, sign-off) | >= 0 | -5.4 ps (19 scan links) | run 013 |
| Clock, slice (sign-off) | slack >= 0 | setup -25.1 ps (544 endpoints), hold -5.3 ps | run 013 |
| Clock insertion from the corner pin | <= 595 ps | 711 ps at the partition registers (flow), 766 ps at the top's reference register (sign-off) | runs 011, 012 |
| Skew across both levels | <= 100 ps | not measured on final data (`make check-clock-tree`) | |
| Ingress and egress throughput | >= 500 cells/kcycle | 500 and 500 | `+test=workload` |
| Latency per slice | <= 6 cycles each way, equal | 4 to 6 (port to bank write), 5 (pick to egress), equal in all four | run 006 |
| Four-state reset | no unknown control output | none from 3 cycles after `rst_n` falls | run 006 |
| Scan chains | every chain flushes | slice 4 x 2,803, top 16 x 2,803 and 4 x 1,889, on the final netlists | runs 009, 013 |
| Coverage (lines, branches) | 90% | top 99.8%, 99.5%; slice 99.6%, 99.0% | run 007 |
| Mutants | 85% and 70% | top 29/30 and 19/20; slice 30/30 and 20/20, 29/30 by the top bench alone | runs 004, 007 |
| Slice size | sign-off bar 66,000 synthesised | 47,513 synthesised, 49,404 placed | runs 001, 010 |
| Top size | sign-off bar 48,000 synthesised | 28,604 synthesised (sign-off size PASS) | runs 003, 012 |
| Partition utilisation | 54% | 54.6% placed, 57.9% final on 136 x 194 um | runs 010, 013 |
| Channels between partitions | <= 12 um | 9.9 um (middle), 8.1 um (south) | run 008 |
| SLVT share | <= 32% | 10.1% slice, 3.0% top, 8.9% chip (final) | run 013 |
| Static IR drop | 1% slice, 2% top | slice passes; top 5.43% VDD, 4.98% VSS | run 013 |
| Function checks (lock, design, bench, coverage, mutants) | SIGNOFF | pass on both levels | CI |

Every miss and every check not yet run is a row in signoff/pending. Beside
them: the message model fails on restart marks reordered across planes,
five of the seven directed resynchronisation cases fail (`make cases`), and
both levels are about twice the plan's cell estimate.

### RTL freeze

The RTL is frozen at commit b041684 (rtl/ and models/ unchanged since).
After freeze an RTL change needs a reason from a report, a review or a
failing test, written in its commit and in runs/. The outline is fixed
from the placed utilisation of the frozen RTL (Specification, Table 8a):

| Level | Die | Core |
|---|---|---|
| rsq_slice | 136.0 x 194.0 um | 134.352 x 192.780 um, from (0.54, 0.54) |
| rsq_top | 362.0 x 420.0 um | 360.882 x 418.770 um, from (0.54, 0.54) |

Runs 011 and 012 call for changes that would touch the RTL: a retiming
flop on the top's `scan_out` ports, and earlier enables for the merge's
clock gates. Neither is made.

## Tools

The project needs, on PATH: `signoff` (the sign-off command, 1.6d; only its
SIGNOFF PASS signs the design off), OpenROAD-flow-scripts in `$FLOW_HOME`
(`/opt/orfs/flow`) with the asap7 platform, `openroad`, Yosys with `read_slang`,
Verilator 5, Icarus Verilog 12 or later (`iverilog`, for `make fourstate`),
KLayout, ImageMagick's `convert` (for the run pictures), `make`, `python3`,
and for `make model` the Debian package `rumur` and `gcc`.

## Use

| Command | What it does |
|---|---|
| `make ci` | landing checks, as run by `.ci/run` (the test command; about 16 minutes on 15 cores) |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` on both levels |
| `make layout` | both levels to GDS: the slice, its clock-tree views, the top on them |
| `make views` | hand-off views of both levels: GDS, LEF, Liberty (one corner a session), netlist, SPEF, SDC by mode |
| `make signoff` | whole `signoff run` of the slice, then the top, then the project's own checks (`make own-checks`); fails if any failed |
| `make latency`, `make fourstate`, `make scan-flush`, `make checks` | the project's own checks (Specification, section 9.4) |
| `make slice-place`, `make top-place` | synthesis to placement of each level |
| `make early` | `signoff run --early` on the slice's placed database and the top's netlist |
| `make floorplan-check` | the floorplan and scan target checks of both levels |
| `make model`, `make cases` | the Murphi models and the directed resynchronisation cases (outside CI) |

`build/` holds every output; make it a link to a cache folder if wanted. Each
stage is redone only when the contents of its inputs change.
