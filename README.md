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
below). The final layouts that they measure were built by the flow of
commit d9242e5 (runs 010, 011). From run 015 on, the flow splits clock gates
into compact groups at the tree stage; that flow has been run to global
route on the slice only, so `make layout` now builds layouts that differ
from the measured ones from the clock tree on.

Both levels are routed with no overflow and no DRC marker and reach GDS
(runs 010, 011). `make signoff` has run to its end on them (run 016): the
whole sign-off run of each level with `--record` (figures in
`runs/signoff.csv`), then every own check on the final data. Both levels
are SIGNOFF FAIL. The slice passes 23 checks, DRC and LVS among them, and
has rtl, slack, clocks and electrical open; the top passes 24 and has ir,
slack, clocks, electrical and levels open. The own clock tree and flat
timing checks fail on the final data; latency, four-state reset, scan
flush and layout figures pass. An ECO round on the routed levels
(`make slice-eco`, `make top-eco`) repaired timing and clock slew in the
flow but its detailed route did not converge, so no final layout includes
it (run 014).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, top (setup WNS, SS, sign-off) | 1.25 ns, slack >= 0 | -38.2 ps (54 gate enables), -24.2 ps (9 `scan_out` ports) | run 016 |
| Hold, top (FF, sign-off) | >= 0 | -5.4 ps (19 scan links) | run 016 |
| Clock, slice (sign-off) | slack >= 0 | setup -25.1 ps (544 endpoints), hold -5.3 ps | run 016 |
| Flat timing, both levels (`make check-flat-timing`) | slack >= 0 | func SS setup -40.1 ps; FF hold -5.4 ps; shift SS passes | run 016 |
| Clock insertion from the corner pin (`make check-clock-tree`) | <= 595 ps | 791.0 ps (SS), 542.5 ps (FF) | run 016 |
| Skew across both levels (`make check-clock-tree`) | <= 100 ps | 168.1 ps (SS), 152.7 ps (FF) | run 016 |
| Clock slew (sign-off, TT) | <= 60 ps | 182.6 ps slice, 180.5 ps top (final); 53.7 ps slice at the tree stage with compact gate groups (SS) | runs 016, 015 |
| Ingress and egress throughput | >= 500 cells/kcycle | 500 and 500 | run 016 |
| Latency per slice | <= 6 cycles each way, equal | 4 to 6 (port to bank write), 5 (pick to egress), equal in all four | run 016 |
| Four-state reset | no unknown control output | none from 3 cycles after `rst_n` falls | run 016 |
| Scan chains | every chain flushes | slice 4 x 2,803, top 16 x 2,803 and 4 x 1,889, on the final netlists | run 016 |
| Coverage (lines, branches) | 90% | top 99.8%, 99.5%; slice 99.6%, 99.0% | run 016 |
| Mutants | 85% and 70% | top 29/30 and 19/20; slice 30/30 and 20/20, 29/30 by the top bench alone | runs 007, 016 |
| Slice size | sign-off bar 66,000 synthesised | 47,208 synthesised, 59,101 placed | run 016 |
| Top size | sign-off bar 48,000 synthesised | 28,604 synthesised (sign-off size PASS) | run 016 |
| Partition utilisation | 54% | 54.6% placed, 57.9% final on 136 x 194 um | runs 010, 016 |
| Channels between partitions | <= 12 um | 9.9 um (middle), 8.1 um (south) | run 016 |
| SLVT share | <= 32% | 10.1% slice, 3.0% top, 8.9% chip (final) | run 016 |
| Static IR drop | 1% slice, 2% top | slice 0.51%; top 5.43% VDD, 4.98% VSS | run 016 |
| Power (TT, workload) | | slice 33.1 mW, top 203.0 mW with four slices | run 016 |
| Function checks (lock, design, bench, coverage, mutants) | SIGNOFF | pass on both levels | CI |

Every miss and every check not yet run is a row in signoff/pending. Beside
them: the message model fails on restart marks reordered across planes,
five of the seven directed resynchronisation cases fail (`make cases`), and
both levels are about twice the plan's cell estimate. The slice's rtl check
fails on register names, not on function: synthesis names an unpacked array
of the release stage in another shape, so the check cannot pair 416
registers (run 016); equiv and gatesim pass.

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
| `make layout` | both levels to GDS: the slice, its clock-tree views, the top on them (one level's detailed route at a time on a 48 GB machine) |
| `make slice-eco`, `make top-eco` | the ECO round on a routed level (`flow/common/9_eco.tcl`); not part of `make layout` (run 014) |
| `make views` | hand-off views of both levels: GDS, LEF, Liberty (one corner a session), netlist, SPEF, SDC by mode |
| `make signoff` | whole `signoff run` of the slice, then the top, then the project's own checks (`make own-checks`); fails if any failed |
| `make latency`, `make fourstate`, `make scan-flush`, `make checks` | the project's own checks (Specification, section 9.4) |
| `make slice-place`, `make top-place` | synthesis to placement of each level |
| `make early` | `signoff run --early` on the slice's placed database and the top's netlist |
| `make floorplan-check` | the floorplan and scan target checks of both levels |
| `make model`, `make cases` | the Murphi models and the directed resynchronisation cases (outside CI) |

`build/` holds every output; make it a link to a cache folder if wanted. Each
stage is redone only when the contents of its inputs change.
