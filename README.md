# Chinquapin-SVR slice

One slice of a Stokes-vector direct-detection receiver's frequency-domain MIMO
equalizer. Each block of 64 samples of the three Stokes components is
transformed to 32 bins, weighted per bin for four real tributaries (XI, XQ,
YI, YQ), transformed back, sliced to PAM-4 and returned as 32 soft samples per
tributary, while the weights adapt by decision-directed block LMS. The slice
is built in ASAP7 at 1.0625 GHz (941 ps) in three levels: the top
`svr_slice`, the transform partition `svr_transform` and the bin engine
`svr_bin_engine`, hardened once and placed four times.

![Routed slice: the transform on the west, four engines around the spine](runs/svr_slice_route.jpg)

The routed slice, drawn by the flow's final report. The partitions' routed
pictures are beside it in `runs/`.

## Releases

Release 1.0 is both steppings of every level as `make signoff` builds them
at f1dcf51, with every configuration at SIGNOFF PASS under the release bars.
The hand-off views of both steppings (`make views`) and the pin orders in
`doc/pins/` come from the same databases.

Release 1.0.1 (commit 9b56825) keeps every layout, view and pin order
of release 1.0 and corrects its checks and documents:

- The slice's `scan_en` is timed in shift, at sign-off and in flat timing,
  as a port on both shift clocks with the slice's budgets
  (`constraints/svr_slice_shift.sdc`, read only by the shift mode, so no
  stage stamp changed). Its worst hold in shift is 4.3 ps at FF in stepping
  B's sign-off run and 26.2 ps in flat timing (stepping A). The sign-off
  command counts the enable's pairs across the two clocks as crossings
  without a bound, so both slice configurations now end SIGNOFF OPEN on that
  one item, a `tool:` row in `signoff/pending`, and `make release` fails on
  them. Flat timing, which reports the enable's own worst setup and hold,
  stands in (run record *Release 1.0.1: the scan enable timed in shift*).
- `make signoff` and `make release` look for every tool they use before
  their first step (`scripts/check_tools.sh`).
- The IR split fails when a level's sign-off report was made on another
  database than the one it judges, and stepping B's own checks hold every
  array and partition to stepping A's location and orientation.
- The flow's fast corner and sign-off's FF load the same Liberty files, and
  hold and slew agree on both partitions (run record *Flow and sign-off
  Liberty at FF*).
- Power is given per level with the arrays' share, below and in the
  integration notes; the review record and the plan's verification section
  name the release build's runs.

## Release 2.0, the derivative at M = 3 (not signed off)

Release 2.0 builds the same frozen RTL with `svr_pkg::M = 3`, one block every
64 cycles, so that the chip needs 32 slices in rotation instead of 48. It is
built beside release 1.0 (`make m3-signoff`, folders `build/m3`), from a
package that `make m3-package` generates; release 1.0's 27 stage digests are
the same at 720b649, at 99bf9cb, at 6cc02e1, at 0669157 and at 054358c. Its outline is fixed at 464.40 x 232.20 um
(plan, *Derivative at M = 3*, Closure and the fixed outline), a goal on
`die_area_um2` in `signoff/svr_slice_m3.toml`.

Release 2.0 is not signed off, on the one `tool:` row that release 1.0.1's
slice has too:

- `make m3-signoff NUM_CORES=7 SIGNOFF_JOBS=3` ran from an empty build on a
  clean clone of 054358c in 209 minutes (run record *Derivative at M = 3:
  closure of the partitions and the slice*, Seventh build). Every build
  step, both partitions' runs, the own checks and the hand-off views passed;
  the slice's run step counts as failed, since its verdict is SIGNOFF OPEN.
- Both partitions are SIGNOFF PASS, whole and with `--release`. The slice's
  whole run is SIGNOFF OPEN on the `tool:` row on `constrained`
  crossings/shift, with every other check (28) passing, so `make m3-release`
  fails on the slice, as `make release` does on release 1.0.1's slice.
- Every own check passes on that build (`make m3-own`, the step `own-m3`):
  the whole slice reads 71.5 ps of skew and 578.6 ps of insertion at SS
  (100 ps and 595 ps), the transform 34.0 ps and the engine 37.2 ps (40 ps
  share). The top's register trees are balanced branch by branch before the
  latency balance (`flow/m3/slice_cts_post.tcl`) and the transform's tree at
  its leaves (`flow/m3/cts_post_balanced.tcl`); an earlier empty-build run
  without them (81c3fcf, the fourth build) read 107.6 ps on the whole slice.
- The build repeats the sixth build, made from restarts at the tree stage
  and the floorplan, exactly: the same stage reports, final netlists and
  sign-off figures.

The measured figures of release 2.0 below come from that run (the seventh
build, 054358c) and the release runs on its databases; the bench, coverage
and synthesis rows name their own runs.

| Figure | Release 1.0 (A / B) | Release 2.0 | Source of the 2.0 figure |
|---|---|---|---|
| Block period, multipliers | 96 cycles x 2 = 192 | 64 cycles x 3 = 192 | bench at M = 3, f209979 |
| Bench, coverage, mutants | pass; engine and transform 100%, slice 99.4% and 98.6%; slice 26 of 30 and 16 of 20 | pass; engine and transform 100%, slice 99.4% and 98.6%; engine 29/30 and 18/20, transform 28/30 and 16/20, slice 26/30 and 16/20 | run record *Bench, coverage and mutants at M = 3* |
| Logic cells (synthesis) | engine 59,508, transform 63,422, top 7,023 | engine 62,386, transform 63,155, top 6,899 | `make m3-<level>-synth`, 775fa60 |
| Placed cells | stepping B: engine 67,354, transform 72,006, slice 17,399 | engine 70,684, transform 72,660, slice top 12,687 | sign-off, 054358c |
| Utilization at floorplan | 49.91%, 51.19% | 49.89%, 51.87% | own checks, 054358c |
| Setup at SS | +7.9 / +7.2 ps engine, +1.9 / +2.0 ps transform, +11.4 / +6.8 ps slice | engine +8.3 ps, transform +8.9 ps, slice +1.6 ps (the bounded APB crossing); flat +1.6 ps in both modes | sign-off, `make m3-flat-timing` |
| Hold at FF (10 ps in B and 2.0) | +6.1 / +2.1 ps engine, +5.6 / +1.4 ps transform, +8.8 / +8.4 ps slice | engine +2.6 ps, transform +4.0 ps, slice +11.5 ps; flat +7.2 ps | sign-off, `make m3-flat-timing` |
| Transition (90 ps in B and 2.0) | pass | pass at every level; clock-tree slew at most 76.9 ps (80 ps) | sign-off, own clock-tree check |
| Insertion, skew (595 ps, 100 ps) | slice 504.8 / 504.5 ps and 75.2 / 74.0 ps at SS (flat) | slice 578.6 ps and 71.5 ps at SS (flat; 556.7 ps and 107.6 ps on the fourth build); partitions' own skew 37.2 ps (engine) and 34.0 ps (transform) against a 40 ps share | `scripts/clock_tree.sh --revision m3` |
| Power, workload at TT | engine 54.3 mW, transform 70.9 mW, slice 291.4 mW | engine 55.2 mW, transform 73.5 mW, slice 298.2 mW (top cells 3.96 mW, four engines and the transform) | sign-off power |
| Static IR drop | engine 0.66%, transform 0.63%, top 1.77%, sum 2.38% | engine 0.65%, transform 0.64%, top 1.74%, sum at most 2.40% (VSS through `u_engine_2`) | sign-off ir, own IR split |

## Targets and results

The RTL is frozen at commit 394fb9a (`M = 2`). The freeze moved from 96b7e4a
because the engine missed setup by 29.2 ps at SS on its split's twiddle
product, and every general twiddle product of both partitions now takes three
register stages. The outline is 457.92 x 228.96 um, twice as wide as tall
(plan, Floorplan).

Every figure below comes from the `make signoff NUM_CORES=7 SIGNOFF_JOBS=3`
that started from an empty `build/` at 8bd71a2 and was continued, with the
steps that had passed kept, up to f1dcf51, the commit whose flow builds these
databases (run record *Sign-off from an empty build* lists each stop). Each level and
stepping was judged by a whole `signoff run` (figures in
`runs/signoff.csv`), and the own checks ran on the same databases. The
figures marked 1.0.1 come from the slice's two sign-off runs and flat timing
with release 1.0.1's constraints (9b56825) on the same databases. The
arrays have a typical-only timing model, so every path through them is an
estimate.

In release 1.0 both steppings signed off at every level, and every
configuration passed `signoff run --release` (`make release`) on the same
databases. Release 1.0.1's runs of the slice, on the same databases with the
enable timed in shift, end SIGNOFF OPEN on the one `tool:` row:

| Level | Stepping A (base) | Stepping B (ECO) |
|---|---|---|
| `svr_bin_engine` | SIGNOFF PASS (1.0) | SIGNOFF PASS (1.0) |
| `svr_transform` | SIGNOFF PASS (1.0) | SIGNOFF PASS (1.0) |
| `svr_slice` | SIGNOFF PASS (1.0); SIGNOFF OPEN (1.0.1), `constrained` crossings in shift | SIGNOFF PASS (1.0); SIGNOFF OPEN (1.0.1), the same item |

| Target | Specification | Stepping A | Stepping B | Source |
|---|---|---|---|---|
| Setup at SS | 941 ps, no negative slack | engine +7.9 ps, transform +1.9 ps, slice +11.4 ps on the views; flat +11.4 ps at SS, +246.6 ps at TT, +297.7 ps at FF (func), +11.4 ps at SS (shift) | engine +7.2 ps, transform +2.0 ps, slice +6.8 ps; flat +6.8 ps at SS, +247.6 ps at TT, +298.4 ps at FF (func), +13.6 ps at SS (shift) | sign-off, `make flat-timing`, `make flat-timing-b` |
| Hold | 6 ps uncertainty (10 ps in stepping B), no negative slack | engine +6.1 ps, transform +5.6 ps, slice +8.8 ps; flat +5.9 ps at FF, passing at every corner in both modes; `scan_en` in shift (1.0.1) at least +26.2 ps flat | engine +2.1 ps, transform +1.4 ps, slice +8.4 ps (+4.3 ps in shift at FF from `scan_en`, 1.0.1); flat +2.0 ps at FF, passing at every corner in both modes; `scan_en` in shift at least +14.7 ps flat | sign-off, flat timing |
| Transition | 120 ps (90 ps in stepping B), 80 ps on clock paths | every level passes | every level passes | sign-off electrical |
| Insertion, skew | 595 ps, 100 ps (partition share 320 ps, 40 ps) | engine 200.3 ps and 28.9 ps, transform 196.4 ps and 36.0 ps (sign-off, SS); whole slice 504.8 ps and 75.2 ps at SS, 403.1 ps and 75.2 ps at TT, 347.4 ps and 76.9 ps at FF (flat) | engine and transform as in A within 0.2 ps (sign-off); whole slice 504.5 ps and 74.0 ps at SS, 403.3 ps and 74.7 ps at TT, 347.5 ps and 76.4 ps at FF (flat) | sign-off clocks, `make clock-tree`, `make clock-tree-b` |
| Clock-tree transition | 80 ps at every tree pin and corner; 60 ps at clock pins at TT | every tree pin of the flat slice at most 74.4 ps (SS), 72.9 ps (TT), 74.1 ps (FF); every clock pin passes sign-off at TT | every tree pin of the flat slice at most 74.3 ps (SS), 72.8 ps (TT), 74.0 ps (FF) | sign-off clocks, clock-tree scripts |
| Static IR drop | engine 0.66%, transform 0.63%, top 1.77%, sum 2.38% | engine 0.65%, transform 0.64%, top 1.74%, sum at most 2.40% (VSS through `u_engine_2`) | sign-off ir, own IR split |
| Size | 124,000 (engine) and 134,000 (transform) planned, 1.5 times that at most | engine 59,508 logic cells, transform 63,422 | unchanged | sign-off size |
| Utilization (floorplan) | engine 50%, transform 52% | 49.91% and 51.19% (51.87% and 52.78% routed) | floorplan unchanged | own checks |
| SLVT share | at most 28% | engine 25.27%, transform 24.85%; slice top 14.18%, whole slice 24.84% | engine 25.07%, transform 24.64%; slice top 14.17%, whole slice 24.65% | own checks |
| Hold-buffer area | under 10% of cell area | engine 1.33%, transform 1.58%, slice 3.82% | engine 1.75%, transform 2.03%, slice 4.41% | own checks |
| ECO changes | at most 6% of each level's instances | | engine 522 added and 192 resized of 67,354 (1.06%), transform 611 and 245 of 72,006 (1.19%), slice 131 and 67 of 17,399 (1.14%) | sign-off frozen |
| Channels | at most 12 um | 9.456 to 11.61 um | unchanged | own checks |
| Router DRC, DRC deck, LVS | none | clean at every level | clean at every level | sign-off routing, drc, lvs |
| Throughput | at most 192 multiplier-cycles a block | 96 cycles x 2 multipliers = 192 | | bench run `workload` |
| Testbench | every run passes, bit-exact to the model | every run passes | | sign-off bench |
| Coverage | 90% of lines and branches | engine and transform 100% (engine 98.9% and 98.5% under the release bars, which leave out its extra saturation bench), slice 99.4% and 98.6% | | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | engine 96.7% and 90.0%, transform 93.3% and 90.0%, slice 86.7% (26 of 30) and 80.0% (16 of 20), at the bar | | sign-off mutants |
| Scan shift | every chain flushes | 22 chains pass on the routed netlists of every level | 22 chains pass on the ECO netlists of every level | `scripts/scan_shift.py` |
| Reset, four-state | no control output unknown after reset | passes | RTL unchanged | `scripts/reset_x.sh` |

Power on the testbench's workload at TT comes from the sign-off runs
`svr_slice` and `svr_slice_b` at f1dcf51, with each partition at the power of
its own run. Each of the 21 arrays counts at its model's power, nearly all on
its clock pins, plus the 2 or 4 mW that the specification assumes. The
integration notes split it by level and say how to put a memory's own power
in place of the model's.

| Slice power (mW) | Stepping A | Stepping B |
|---|---|---|
| Arrays at the model's power | 122.9 | 122.9 |
| Arrays, the specification's 2 or 4 mW each | 60.0 | 60.0 |
| Clock network | 42.4 | 42.4 |
| Other logic | 66.1 | 66.2 |
| Total, leakage (4.1) included | 291.4 | 291.5 |

## What is closed and what is open

Closed:

- Specification, interface specification, integration notes with the pin
  orders of both neighbours (`doc/pins/`), the review record, the bit-true
  model and its cases, and the full RTL of all three levels, frozen at
  394fb9a.
- Both steppings of every level sign off from one `make signoff` on an empty
  `build/`, and every own check of both passes.
- The repair round sizes drivers before it buffers (output ports counted),
  puts strong buffers at ports, keeps a 10% margin, swaps threshold flavours
  for the last transition and setup misses after its route, recovers SLVT
  cells with slack, and runs once more if a transition miss is left.
- The slice's tree moves a repeater off a partition to the edge on its leg,
  adds repeaters where one buffer would drive more than 100 um of legs, and
  stops when a clock pin is not reached from a clock port.
- The pclk scan chain's ports sit beside the APB pins.
- Stepping B has its own sign-off configuration per level, its constraint
  overlay, the ECO targets, its own checks and hand-off views.
- CI (`make ci`, called by `.ci/run`) passed in a clean clone of b921d5d
  with an empty HOME at four threads beside other runs: 14 steps passed and
  release 1.0's flow gate was skipped, in 34 minutes, with the coverage and
  synthesis gates running because release 1.0.1 had changed their inputs.
  `make ci-record` then ran every step of every gate at 4301269 (17 of 17
  passed) and its record is committed, so those gates are skipped again and
  CI runs release 1.0's lock, design and bench and the derivative's lanes:
  a clean clone of 694965d with an empty HOME passed 9 steps with 8 skipped
  in 12 minutes at eight threads. The later commits change records,
  documents and the derivative's pending rows and flow script, none of which
  a gate or a CI step reads.
  The newest pass is a clean clone of f3c7c79 with an empty HOME: 9 steps
  passed and 8 skipped in 11 minutes at eight threads; the commit after it
  changes only the README and a run record.

Open:

- Both slice configurations end SIGNOFF OPEN on `constrained` crossings in
  shift, a `tool:` row: the sign-off command wants a bound on the scan
  enable's pairs across the two clocks, which carry no transfer, and no bound
  of one clk period can be met from the enable's input delay. Flat timing
  stands in, and `make release` fails on the two slice configurations.
  `signoff run --only constrained` with signoff 1.6d at f3c7c79 leaves the
  item open on both, as the derivative's whole runs do.
- The transform has the least room: 1.9 ps of setup at SS (2.0 ps in stepping
  B) and 39.0 ps of skew inside it against its 40 ps share (39.3 ps in B).
- `M = 2` makes the block period 96 cycles, so the chip needs 48 slices in
  rotation instead of 32. Release 2.0 (`M = 3`) is built beside it and is not
  signed off (see Release 2.0 above): `make m3-signoff` ran from an empty
  build at 054358c; both partitions pass sign-off whole and with
  `--release`, the slice's whole run is SIGNOFF OPEN on the `tool:` row
  alone, and every own check passes on that build.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command, in three lanes: the slice's lock, design and bench checks run every time, and release 1.0's other steps form three gates (the bin engine's flow with its flow gate, floorplan check and early sign-off; the slice's mutants with coverage of every level; the transform's and the top's synthesis with their early sign-off). A gate is skipped, with a line that names its recorded pass, while every input that it reads has the content recorded in `.ci/recorded_inputs`; the derivative's bench with mutants and coverage, its engine through placement with the flow gate and floorplan check, and its early runs follow in the same lanes at every landing |
| `make ci-gates` | each gate's decision alone, with the hashed inputs listed in `build/signoff-ci/steps/<gate>.digest` |
| `make ci-record` | every CI step on a committed checkout, then the gates' digests written to `.ci/recorded_inputs` if all passed; commit the file to let CI skip those gates |
| `make svr_bin_engine-place`, `make svr_transform-place`, `make svr_slice-place` | one level through placement, rerunning from the first stage whose inputs' content changed |
| `make signoff NUM_CORES=7 SIGNOFF_JOBS=3` | both steppings of every level from RTL to GDS, a `signoff run` of each, the own checks of both and the hand-off views, as a graph of steps that runs three at a time; each step's log is in `build/signoff-steps` and the summary lists every step (hours; outside CI) |
| `make flat-timing`, `make clock-tree`, `make scan-shift`, `make reset-x`, `make own-physical`, `make unit-benches`, `make model-tests` | the own checks, one at a time, on sign-off's outputs |
| `make release` | every configuration again with the release bars, against the record that `make signoff` wrote |
| `make signoff-own-b` | the own checks on stepping B's ECO databases and sign-off outputs with its constraint overlay (`flat-timing-b`, `clock-tree-b`, `scan-shift-b`, `own-physical-b`), results under `build/sta_b`, `build/phys_b` and `build/scan_b` |
| `make <level>-repair` | the repair round on a level's routed database, which `make <level>-final` runs before the final report |
| `make <level>-eco` | stepping B's ECO on a level's final database, in the flow variant `eco` |
| `make views` | hand-off views of both revisions (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) under `build/views` |
| `make pin-orders` | the distributor's and the merge's pin orders from the slice's final database (`doc/pins/`) |
| `make route-images` | the routed pictures for `runs/` from the flow's final reports |
| `python3 model/make_cases.py` | regenerates the testbench's cases from the reference model |
| `make m3-cases`, `make m3-model-tests`, `make m3-bench`, `make m3-coverage` | the derivative at `M = 3`: its cases in `tests/cases_m3` (`model/make_cases.py --package build/m3/rtl/svr_pkg.sv --out tests/cases_m3`, from the package that `make m3-package` writes), the model's tests on that package, and its bench with mutants and the coverage of every level |
| `make m3-signoff NUM_CORES=7 SIGNOFF_JOBS=3` | the derivative at `M = 3` as `make signoff` builds release 1.0: every level from RTL to GDS and views in `build/m3`, a `signoff run --record` of each `_m3` configuration, its own checks and hand-off views, with step logs in `build/signoff-steps-m3` (hours; outside CI) |
| `make m3-release` | the derivative's three configurations with the release bars, partitions first, into `build/signoff-release` |
| `make m3-own` | the own checks on the derivative's databases and sign-off outputs (`m3-flat-timing`, `m3-clock-tree`, `m3-scan-shift`, `m3-reset-x`, `m3-own-physical`, `m3-model-tests`), results under `build/sta_m3`, `build/phys_m3`, `build/scan_m3` and `build/resetx_m3` |
| `make m3-views` | the derivative's hand-off views under `build/views/release_2_0` |
| `make m3-pin-orders` | the derivative's pin orders for the distributor and the merge, from its slice's final database (`doc/pins/m3/`) |

Tools that the project needs, all installed on the `chip` machine kind:
OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys, Verilator,
Icarus Verilog 13 (the reset simulation needs it first on the path), KLayout,
ImageMagick (route pictures), Python 3 with NumPy and pytest, and the
`signoff` command. `signoff` is the project's sign-off: only its SIGNOFF PASS
signs a level off, and the items it has not passed yet stand in
`signoff/pending`. `build/` holds every generated file and is not committed.

### Setup

The model's tests and the word-length study import pytest and NumPy, which are
installed with:

```
python3 -m pip install pytest numpy
```

`make signoff` and `make release` first run `scripts/check_tools.sh`
(`make check-tools` runs it alone). It looks for every tool above, Icarus
Verilog 13 first on the path, pytest and NumPy in `$PYTHON` and the `klayout`
module in `$PYTHON_EXE`, and stops before the first step with the name of each
one that is missing.

## Documents

In `doc/`: the Chinquapin-SVR slice plan (the specification, with floorplan
and clocking), the slice interface (ports, registers and the outcome of every
collision), the integration notes, and the design review record. In `runs/`:
the table of runs (`runs.csv`), a record of each run that decided something
and the layout pictures.
