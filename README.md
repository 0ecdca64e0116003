# Chinquapin-SVR slice

One slice of a Stokes-vector direct-detection receiver's frequency-domain MIMO
equalizer. Each block of 64 samples of the three Stokes components is
transformed to 32 bins, weighted per bin for four real tributaries (XI, XQ,
YI, YQ), transformed back, sliced to PAM-4 and returned as 32 soft samples per
tributary, while the weights adapt by decision-directed block LMS. The slice
is built in ASAP7 at 1.0625 GHz (941 ps) in three levels: the top
`svr_slice`, the transform partition `svr_transform` and the bin engine
`svr_bin_engine`, hardened once and placed four times, with 21 register-file
arrays.

<img src="runs/svr_slice_route.jpg" width="560" alt="Routed slice: the transform on the west, four engines around the spine">

Release 1.0 runs at `M = 2` (one block every 96 cycles, 48 slices a chip) in
two steppings: A on the base rules and B, an ECO of A's routed databases on
the tightened hold and transition rules. Release 2.0 is the same RTL at
`M = 3` (one block every 64 cycles, 32 slices a chip), built once on
stepping B's rules. The release history is in the release notes
(`doc/release_notes.rst`).

## Targets and results

Releases 1.0.2 and 2.0.1 are signed off, and so is the RTL after them, whose
engine's weight-access check (daa0730) synthesizes to the same netlists.
Every configuration (engine, transform and slice of stepping A, stepping B
and release 2.0) is SIGNOFF PASS in its whole `signoff run` on databases
built again from an empty build at daa0730, with the twelve bench runs of
the mended RTL, and every own check passes on the same databases. Every
figure that `runs/signoff.csv` records came out as the earlier builds gave
it. The letters name the run behind each figure (run record *Weight access
at the rise of STOPPED, and the hold-buffer count*):

- **S**: release 1.0's partitions, whole runs with `--record` on that
  build: stepping A's at daa0730 (the transform's again at ad11929), and
  stepping B's ECO rounds and runs at ad11929.
- **D**: release 2.0's partitions, whole runs of `make m3-signoff` on that
  build at daa0730.
- **T**: the slices' whole runs at ad11929 (`svr_slice`, `svr_slice_b`,
  `svr_slice_m3`), with `scan_en` held by case analysis in shift.
- **O**: the own checks on the same databases at ad11929 (`make
  signoff-own`, `make signoff-own-b`, `make m3-own`).
- **R**: `signoff run --release` on that build at ad11929 for every
  configuration but `svr_slice_m3`, each with every recorded figure;
  `svr_slice_m3` under `--release` on the earlier build, at 40e91da, since
  its run on this build did not end.

The commits after ad11929 change documents only.

| Target | Specification | 1.0, stepping A | 1.0, stepping B | 2.0 (`M = 3`) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS, whole and `--release` | every level (S, T, R) | every level (S, T, R) | every level (D, T, R) |
| Setup at SS | 941 ps, 28 ps uncertainty, no negative slack | engine +7.9 ps, transform +1.9 ps (S), slice +11.4 ps (T); flat +11.4 ps (O) | +7.2 ps, +2.0 ps (S), +6.8 ps (T); flat +6.8 ps (O) | +8.3 ps, +8.9 ps (D), +1.6 ps (T); flat +1.6 ps (O) |
| Hold at SS and FF | no negative slack with 6 ps uncertainty (10 ps in B and 2.0) | engine +6.1 ps, transform +5.6 ps (S), slice +8.8 ps (T); flat +5.9 ps (O) | +2.1 ps, +1.4 ps (S), +8.4 ps (T); flat +2.0 ps (O) | +2.6 ps, +4.0 ps (D), +11.5 ps (T); flat +7.2 ps (O) |
| `scan_en` in shift, flat | no negative slack on either shift clock | hold +66.2, +42.3, +26.2 ps at SS, TT, FF; setup at least +8.6 ns (O) | +54.4, +33.6, +14.7 ps; at least +8.6 ns (O) | +44.0, +28.5, +19.3 ps; at least +8.6 ns (O) |
| Transition | 120 ps (90 ps in B and 2.0), 80 ps on clock paths | every level passes (S, T) | every level passes (S, T) | every level passes (D, T) |
| Insertion and skew, whole slice at SS | 595 ps, 100 ps | 504.8 ps, 75.2 ps (O) | 504.5 ps, 74.0 ps (O) | 578.6 ps, 71.5 ps (O) |
| Clock-tree slew, every tree pin and corner | 80 ps | at most 74.4 ps (O) | at most 74.3 ps (O) | at most 76.9 ps (O) |
| Static IR drop | 3% per rail, of which 1.0% in a partition and 2.0% in the top | engine 0.66%, transform 0.63% (S), top 1.77% (T), sum 2.38% (O) | 0.66%, 0.72% (S), 1.77% (T), 2.38% (O) | 0.65%, 0.64% (D), 1.74% (T), 2.40% (O) |
| Logic cells, buffers and ties aside | estimates 23,000, 21,000 and 10,000; the limits plan 124,000 (134,000 in 2.0), 134,000 and 20,000, and allow 1.5 times that | engine 59,508, transform 63,422 (S), top 7,023 (T) | same netlists | 62,386, 63,155 (D), 6,899 (T) |
| Placed cells | about 123,000 planned | engine 65,382, transform 69,134, top 10,543, whole slice 341,205 (O) | 65,904, 69,745, 10,674, 344,035 (O) | 70,684, 72,660, 12,687, 368,083 (O) |
| Utilization at floorplan | engine 50%, transform 52% | 49.91%, 51.19% (O) | floorplan of A | 49.89%, 51.87% (O) |
| Channels | at most 12 um | 9.456 to 11.61 um (O) | as A | 9.450 to 11.61 um (O) |
| SLVT share | at most 28% | engine 25.27%, transform 24.85%, whole slice 24.84% (O) | 25.07%, 24.64%, 24.65% (O) | 22.48%, 23.03%, 22.31% (O) |
| Hold-buffer area | under 10% of cell area after ECO | engine 1.33%, transform 1.58%, top 3.82% (O) | 1.75%, 2.03%, 4.41% (O) | 1.88%, 2.73%, 8.24% (O) |
| ECO changes | at most 6% of a level's instances | | engine 522 added and 192 resized (1.06%), transform 611 and 245 (1.19%) (S), top 131 and 67 (1.14%) (T) | no ECO |
| Router DRC, DRC deck, LVS | no error beyond a stock block's | clean at every level (S, T) | clean (S, T) | clean (D, T) |
| Throughput | at most 192 multiplier-cycles a block | 96 cycles x 2 = 192 (T) | 96 x 2 = 192 (T) | 64 x 3 = 192 (T) |
| Testbench | every run passes, bit-exact to the model | 12 of 12 at every level (S, T) | 12 of 12 (S, T) | 12 of 12 (D, T) |
| Coverage | 90% of lines and of branches | engine and transform 100% (S), slice 99.4% and 98.6% (T) | as A (S, T) | engine and transform 100% (D), slice 99.4% and 98.6% (T) |
| Mutants | 85% of all, 70% of control | engine 29 of 30 and 18 of 20, transform 28 and 18 (S), slice 26 and 16 (T) | as A (S, T) | 29 and 18, 28 and 16 (D), 26 and 16 (T) |
| Scan shift | every chain flushes | 22 chains at every level (O) | 22 chains (O) | 22 chains (O) |
| Reset, four-state | no control output unknown after reset | passes (O) | RTL of A | passes (O) |
| Power, workload at TT | no limit; each array at its model's power plus the 2 or 4 mW that the specification assumes | slice 291.4 mW (T) | 291.5 mW (T) | 298.2 mW (T) |
| Outline | twice as wide as tall, fixed | 457.92 x 228.96 um (T) | as A | 464.40 x 232.20 um, in the specification's limits (T) |

The arrays have a typical-only timing model, so every path through them is
an estimate. The integration notes split power and IR by level.

## Closed and open

Closed:

- The specification (the slice plan), the interface specification, the
  integration notes with the pin orders of both neighbours (`doc/pins/`),
  the review record, the bit-true model and its cases, and the full RTL of
  all three levels, frozen at 394fb9a but for the engine's weight-access
  check (daa0730), which synthesizes to the same netlists. The check lets
  an access act in the first cycle that `STATUS.STOPPED` reads 1, and the
  bench's twelfth run, `stop_access`, sweeps accesses across that cycle.
- The hold-buffer check counts the buffers of both hold repairs of the
  flow, the resizer's and the port hold pass's, and fails on an inserted
  buffer that no pass of the flow names. The port hold buffers are in
  release 2.0's partitions only (7 in the engine, 5 in the transform).
- Releases 1.0.2 and 2.0.1 as above, with the hand-off views of stepping A,
  stepping B and release 2.0 from the databases that were signed off.

Open:

- Release 3.0, the area recovery at `M = 3` (plan, *Release 3.0: the lean
  transform*), is not released. Its specification, model,
  RTL (`rtl_v3/`), unit benches and sign-off configurations are in, the
  slice bench, coverage and mutants pass at every level, and synthesis
  passed the area gate: engine 56,922 cells (-14.1%) and transform 51,590
  (-23.2%) against release 2.0's 66,277 and 67,138 (run record *Release
  3.0: synthesis counts at the area gate*). Layout, sign-off, CI lanes and
  hand-off are not done.
- The least margins: the transform's setup of +1.9 ps (A) and +2.0 ps (B),
  and release 2.0's slice setup of +1.6 ps on the bounded APB crossing
  `u_apb.hold_addr[1]` to `u_regs.hold_rdata[31]`.
- Sign-off does not time `scan_en` in shift; flat timing does (row above,
  `constraints/svr_slice_shift.sdc`), because a crossing bound that fits the
  10 ns shift period lies above the specification's 0.941 ns ceiling on
  every `set_max_delay`.

## Building and testing

| Command | What it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it): lock, design and bench of the slice at every landing, release 1.0's flow, coverage and synthesis lanes when an input that they hash has changed since the pass in `.ci/recorded_inputs`, and release 2.0's bench, flow and early lanes |
| `make signoff NUM_CORES=7 SIGNOFF_JOBS=3` | release 1.0, both steppings of every level from RTL to GDS, a `signoff run --record` of each, the own checks and the hand-off views (hours, outside CI) |
| `make m3-signoff NUM_CORES=7 SIGNOFF_JOBS=3` | the same for release 2.0, in `build/m3` |
| `make release`, `make m3-release` | every configuration again with the release bars, against the record in `runs/signoff.csv` (`RELEASE_JOBS` side by side) |
| `make signoff-own`, `make signoff-own-b`, `make m3-own` | the own checks: scan shift, four-state reset, flat timing, clock tree, physical targets, unit benches and model tests |
| `make views`, `make m3-views` | hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) under `build/views` |
| `make pin-orders`, `make m3-pin-orders` | the distributor's and the merge's pin orders from the slice's layout (`doc/pins/`) |
| `make <level>-place`, `make m3-<level>-place` | one level through placement, rerunning from the first stage whose inputs' content changed |

A partition's detailed route and its repair round's reroute each take about
20 GB at seven threads, so `make signoff` and `make m3-signoff` do not fit
side by side in 48 GB. Within `make signoff`, three steps side by side can
route at once (the slice's build and both partitions' ECO rounds), which is
more than 48 GB holds; `SIGNOFF_JOBS=2` keeps it to two.

`.ci/run` passed on a clean clone of ad11929 with an empty HOME, in 29
minutes. The commits after it change documents and run records only. Since
the mended RTL, the new case and the design files reopened every gate, CI
runs all its steps until `make ci-record` is run and committed.

Tools: OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys,
Verilator, Icarus Verilog 13 (first on the path), KLayout with its Python
module (`$PYTHON_EXE`), ImageMagick, Python 3 with NumPy and pytest
(`python3 -m pip install pytest numpy`), and the `signoff` command, which is
the project's sign-off: only its SIGNOFF PASS signs a level off, and the
items it has not passed stand in `signoff/pending`. `make check-tools` looks
for all of them, and `make signoff` and `make release` run it first.
`build/` holds every generated file and is not committed.

In `doc/`: the slice plan (the specification, with floorplan and clocking),
the slice interface, the integration notes, the design review record and the
release notes. In `runs/`: the table of runs (`runs.csv`), the sign-off
record (`signoff.csv`), a record of each run that decided something and the
layout pictures.
