# Chinquapin-SVR slice

One slice of a Stokes-vector direct-detection receiver's frequency-domain MIMO
equalizer. Each block of 64 samples of the three Stokes components is
transformed to 32 bins, weighted per bin for four real tributaries (XI, XQ,
YI, YQ), transformed back, sliced to PAM-4 and returned as 32 soft samples per
tributary, while the weights adapt by decision-directed block LMS. The slice
is built in ASAP7 at 1.0625 GHz (941 ps) in three levels: the top
`svr_slice`, the transform partition `svr_transform` and the bin engine
`svr_bin_engine`, hardened once and placed four times.

![Placed slice: the transform on the west, four engines around the spine](runs/svr_slice_place.png)

The slice placed on its partitions' views (top cells grey, along the spine and
the middle channel). The partitions' own placement pictures are beside it in `runs/`.

## Targets and results

Figures come from commit 948da95 (RTL frozen at 4219d37, `M = 2`). Placement
figures use ideal clocks and parasitics estimated from placement, and the
arrays have a typical-only timing model, so every timing figure is an
estimate. Nothing has been routed or run through the full `signoff` yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS, placed | 941 ps, WNS no worse than -47 ps | engine -4.1 ps, transform -2.7 ps, slice +5.5 ps | run records Placement of the partitions, First placement of the slice |
| Throughput | at most 192 multiplier-cycles a block | 96 cycles x 2 multipliers = 192 | bench run `workload` |
| Size (engine) | estimate 23,000 cells, limit 46,000 | 62,381 synthesized, 63,573 placed | run records Multiplier count, Placement of the partitions |
| Size (transform) | estimate 21,000 cells, limit 42,000 | 66,669 synthesized, 68,107 placed | Placement of the partitions |
| Size (top) | estimate 10,000 cells, limit 20,000 | 8,852 placed | First placement of the slice |
| Utilization | engine 50%, transform 52% | 50.6%, 52.3% at floorplan | Placement of the partitions |
| SLVT share | at most 28% | engine 25.7%, transform 27.1% after placement | Placement of the partitions |
| Channels | at most 12 um | 11.61 to 11.79 um | First placement of the slice |
| Testbench | every run passes, bit-exact to the model | 11 of 11 runs | `signoff run ... --only design,bench` |
| Coverage | 90% of lines and branches | slice 96.4% lines, 92.9% branches; partitions' branches open | `signoff run ... --only coverage` at 8e08380 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | `make ci` at ee1d4f7 |
| Insertion, skew | 595 ps, 100 ps | not built (no clock tree yet) | |
| Hold, transition | 6 ps and 120 ps (stepping B: 10 ps, 90 ps) | not closed (no clock tree yet) | |
| Static IR drop | 3% per rail | not measured | |

## What is closed and what is open

Closed:

- Specification, interface specification, integration notes and the review
  record (`doc/`).
- Bit-true reference model with its word-length study, and the testbench's
  eleven cases generated from it (`model/`, `tests/cases/`).
- Full RTL of all three levels, pipelined for 941 ps, with `M = 2` chosen by
  the sizing rule (run record Multiplier count); the RTL also runs at `M = 3`.
- Every level synthesized at full size and placed at 941 ps within 5% of the
  period at SS, with scan flops stitched into their chains.
- CI: the bench with mutants, unit benches, model tests, the bin engine's
  flow through global placement with its gate, early sign-off of every level
  and the floorplan check.

Open:

- Cell counts are well over the estimates. The sign-off size check, which
  allows 1.5 times the planned size with buffers and ties aside, passes on the
  engine (58,894 logic cells against 69,000) and fails on the transform by 29
  cells (63,029 against 63,000), at commit 006735c. Most of the area is the
  twiddle multipliers of the transforms (about 5,800 cells each, eight in the
  transform, five in an engine). The design was neither padded nor cut.
- `M = 2` makes the block period 96 cycles, so the chip needs 48 slices in
  rotation instead of 32.
- Clock trees, routing, GDS, full sign-off, flat timing, the scan-shift and
  four-state simulations, and the stepping B ECO are not done. Every open
  sign-off item is listed in `signoff/pending` with its reason.
- The partitions' branch coverage is 87% to 88%: saturation arms that the
  arithmetic cannot reach at the present scaling.
- The outline follows the current partition sizes and is not yet frozen.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: bench with mutants, unit benches, model tests, the bin engine through global placement with its flow gate, the transform through global placement and the top's synthesis, early sign-off of every level, and the floorplan check on the bin engine's detailed placement |
| `make svr_bin_engine-place`, `make svr_transform-place`, `make svr_slice-place` | one level through placement, restarting from the first stage whose inputs changed |
| `make signoff` | every level to GDS, then `signoff run` on each level (hours; outside CI) |
| `make views` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) from the final databases |
| `python3 model/make_cases.py` | regenerates the testbench's cases from the reference model |

Tools that the project needs, all installed on the `chip` machine kind:
OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy and pytest, and the `signoff`
command. `signoff` is the project's sign-off: only its SIGNOFF PASS signs a
level off, and the items it has not passed yet stand in `signoff/pending`.
`build/` holds every generated file and is not committed.

## Documents

In `doc/`: the Chinquapin-SVR slice plan (the specification, with floorplan
and clocking), the slice interface (ports, registers and the outcome of every
collision), the integration notes, and the design review record. In `runs/`:
the table of runs (`runs.csv`), a record of each run that decided something
and the layout pictures.
