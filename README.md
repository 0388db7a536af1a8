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

FIGURES_COMMIT

The block is not signed off. Both levels are synthesised at full size and
placed on the designed floorplan; no clock tree, routing, GDS or hand-off view
beyond the slice's placed abstract exists yet.

STATUS_TABLE

## Tools

The project needs, on PATH: `signoff` (the sign-off command, 1.6d; only its
SIGNOFF PASS signs the design off), OpenROAD-flow-scripts in `$FLOW_HOME`
(`/opt/orfs/flow`) with the asap7 platform, `openroad`, Yosys with `read_slang`,
Verilator 5, `make`, `python3`, and for `make model` the Debian package `rumur`
and `gcc`.

## Use

| Command | What it does |
|---|---|
| `make ci` | landing checks, as run by `.ci/run` (the test command) |
| `make function` | `signoff run --only lock,design,bench,mutants` on both levels |
| `make slice-place`, `make slice-views` | slice synthesis to placement, and its LEF and Liberty views |
| `make top-place` | top synthesis to placement, with the slice as a hardened block |
| `make early` | `signoff run --early` on the slice's placed database and the top's netlist |
| `make floorplan-check` | the floorplan and scan target checks of both levels |
| `make model` | the two Murphi models with rumur (outside CI) |
| `make cases` | the directed resynchronisation cases from the models (outside CI) |

`build/` holds every output; make it a link to a cache folder if wanted. Each
stage is redone only when the contents of its inputs change.
