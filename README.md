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

## Targets and results

The RTL is frozen at commit 394fb9a (`M = 2`). The freeze moved from 96b7e4a
because the engine missed setup by 29.2 ps at SS on its split's twiddle
product, and every general twiddle product of both partitions now takes three
register stages. The outline is 457.92 x 228.96 um, twice as wide as tall
(plan, Floorplan). Layout figures come from the second closure pass (run
record *Second closure pass*): the engine was built at 4412cd9, the slice at
2cff54a on the engine's new views, and the transform's database is the
closure pass's (flow of b44cb13). Stepping B's ECOs of the partitions ran at
fecc8a5 and the slice's at 6eef783, with its GDS merged again at 98f7a00.
Each level and revision was judged by a whole `signoff run` (figures in
`runs/signoff.csv`), and the own checks ran on the same databases. The arrays
have a typical-only timing model, so every path through them is an estimate.

Stepping A signs off at every level. Stepping B signs off for the transform
only, so no release is made yet.

| Level | Stepping A (base) | Stepping B (ECO) |
|---|---|---|
| `svr_bin_engine` | SIGNOFF PASS | SIGNOFF OPEN: 6 pins at FF up to 92.6 ps against 90 ps |
| `svr_transform` | SIGNOFF PASS | SIGNOFF PASS |
| `svr_slice` | SIGNOFF PASS | SIGNOFF OPEN: 8 pins up to 146.4 ps on the pclk chain's port nets; levels open while the engine is |

| Target | Specification | Stepping A | Stepping B | Source |
|---|---|---|---|---|
| Setup at SS | 941 ps, no negative slack | engine +8.0 ps, transform +5.1 ps, slice +3.3 ps on the views; flat +3.3 ps at SS, +242.6 ps at TT, +302.7 ps at FF (func), +43.3 ps at SS (shift) | engine +7.2 ps, transform +1.7 ps, slice +26.2 ps | sign-off, `make flat-timing` |
| Hold | 6 ps uncertainty (10 ps in stepping B), no negative slack | engine +5.8 ps, transform +5.6 ps, slice +8.0 ps; flat +5.3 ps at FF, passing at every corner in both modes | engine +1.9 ps, transform +1.4 ps, slice +9.1 ps | sign-off, `make flat-timing` |
| Transition | 120 ps (90 ps in stepping B), 80 ps on clock paths | every level passes | transform passes; engine 6 pins at FF up to 92.6 ps; slice 8 pins at SS up to 146.4 ps (`scan_in[21]` and `scan_out[21]` nets) | sign-off electrical |
| Insertion, skew | 595 ps, 100 ps (partition share 320 ps, 40 ps) | engine 200.3 ps and 28.9 ps, transform 196.3 ps and 36.0 ps (sign-off, SS); whole slice 485.3 ps and 63.3 ps at SS, 388.5 ps and 59.9 ps at TT (flat) | not run flat | sign-off clocks, `make clock-tree` |
| Clock-tree transition | 80 ps at every tree pin and corner; 60 ps at clock pins at TT | every clock pin passes sign-off's 60 ps at TT; flat, one tree pin of the slice is over 80 ps (`clkbuf_tree_clk_regs_47/A`, 95.7 ps at SS) | clock pins pass at every level | sign-off clocks, `make clock-tree` |
| Static IR drop | partition 1.0%, top 2.0%, 3% in all | engine 0.58% / 0.66%, transform 0.63% / 0.54% (VDD / VSS); slice 1.77% / 1.72% at the partitions' pins; at most 2.38% in all (VSS through `u_engine_2`) | transform 0.72% / 0.54% | sign-off ir, `scripts/ir_split.py` |
| Size | 124,000 (engine) and 134,000 (transform) planned, 1.5 times that at most | engine 59,508 logic cells, transform 63,422 | unchanged | sign-off size |
| Utilization (floorplan) | engine 50%, transform 52% | 49.91% and 51.19% (51.87% and 52.78% routed) | | `scripts/own_checks.sh` |
| SLVT share | at most 28% | engine 25.27%, transform 24.85%; slice top 14.37%, whole slice 24.84% | | `scripts/own_checks.sh` |
| Hold-buffer area | under 10% of cell area | engine 1.33%, transform 1.58%, slice 4.93% | engine 1.75%, transform 2.03%, slice 5.33% | `scripts/own_checks.sh` |
| ECO changes | at most 6% of each level's instances | | engine 505 added and 193 resized of 67,353 (1.04%), transform 586 and 250 of 72,004 (1.16%), slice 98 and 39 of 17,696 (0.77%) | sign-off frozen |
| Channels | at most 12 um | 9.456 to 11.61 um | unchanged | `scripts/own_checks.sh` |
| Router DRC, DRC deck, LVS | none | clean at every level | clean at every level | sign-off routing, drc, lvs |
| Throughput | at most 192 multiplier-cycles a block | 96 cycles x 2 multipliers = 192 | | bench run `workload` |
| Testbench | every run passes, bit-exact to the model | 11 of 11 runs | | sign-off bench |
| Coverage | 90% of lines and branches | engine and transform 100%, slice 99.4% / 98.6% | | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | slice 26 of 30 and 16 of 20 (at the bar; the survivors change no pin, or only idle `out_data`), engine 29 of 30 and 18 of 20, transform 28 and 18 | | sign-off mutants |
| Scan shift | every chain flushes | 22 chains pass on the routed netlists of every level (30,969 flops in the slice) | | `scripts/scan_shift.py` |
| Reset, four-state | no control output unknown after reset | passes | | `scripts/reset_x.sh` |

## What is closed and what is open

Closed:

- Specification, interface specification, integration notes with the pin
  orders of both neighbours (`doc/pins/`), the review record, the bit-true
  model and its cases, and the full RTL of all three levels, frozen at
  394fb9a.
- Both partitions sign off in stepping A, and the transform in stepping B.
- The engine's twiddle products take three register stages, with its die
  widened from the column channels (9.45 um now) so that it stays at 50%.
- The slice's scan ports sit at the feet of the channels and strips beside
  their partitions' scan pins, every top net over 60 um gets repeaters, and
  the tree hook splits wide leaves and moves stray leaf buffers to their
  registers.
- The repair round sizes drivers before it buffers, puts strong buffers at
  ports, keeps a 10% margin, swaps threshold flavours for the last transition
  and setup misses after its route, and recovers SLVT cells with slack.
- Stepping B has its own sign-off configuration per level, its constraint
  overlay, the ECO targets and `make views` rules for both revisions.
- CI (`make ci`) passed 8 of 8 steps in a clean clone of 9667123 with an
  empty HOME in 11 minutes on this machine.

Open (each stands in `signoff/pending` or in the run record):

- Stepping B of the engine is open on 6 pins at FF up to 92.6 ps against
  90 ps, all loads of one `BUFx16f` net of 27 loads over 34 um, which the
  round read under its 81 ps target before the route of its changed nets.
  Splitting that net needs another round with its own route.
- Stepping B of the slice is open on 8 pins at SS up to 146.4 ps against
  90 ps: `scan_in[21]` and `scan_out[21]` sit at the east strip's foot while
  the pclk chain's first and last flops are the APB port registers at the
  middle channel's foot, so both nets run 172 um under `u_engine_3`, where
  the top has no rows. They pass 120 ps in stepping A. The fix moves chain
  21's ports beside the APB pins, which needs a new stepping A. Its levels
  item stays open while the engine's stepping B is open.
- The own clock-tree check finds one pin of the slice's tree over 80 ps
  (`clkbuf_tree_clk_regs_47/A`, 95.7 ps at SS): a repeater of the tree hook
  whose planned place fell inside `u_engine_2` was moved to the engine's
  nearest edge, off its leg. Every register's clock pin passes.
- No single `make signoff` run from a clean checkout was made. The
  transform's database is the closure pass's, whose repair round predates
  this pass's, and the engine's and the slice's rounds are a few commits
  older than the final one (run record *Second closure pass*).
- Stepping B was not timed flat, and its clock-tree and IR split scripts were
  not run. The hand-off views of either revision were not built, and no
  release is made, since stepping B does not sign off at every level.
- `M = 2` makes the block period 96 cycles, so the chip needs 48 slices in
  rotation instead of 32.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: bench with mutants and coverage of every level; the bin engine through global placement with its flow gate and the floorplan check; the transform's and the top's synthesis and early sign-off of every level, in three lanes |
| `make svr_bin_engine-place`, `make svr_transform-place`, `make svr_slice-place` | one level through placement, rerunning from the first stage whose inputs' content changed |
| `make signoff NUM_CORES=7 SIGNOFF_JOBS=3` | both steppings of every level from RTL to GDS, a `signoff run` of each, the own checks of both and the hand-off views, as a graph of steps that runs three at a time; each step's log is in `build/signoff-steps` and the summary lists every step (hours; outside CI) |
| `make flat-timing`, `make clock-tree`, `make scan-shift`, `make reset-x`, `make own-physical`, `make unit-benches`, `make model-tests` | the own checks, one at a time, on sign-off's outputs |
| `make signoff-own-b` | the own checks on stepping B's ECO databases and sign-off outputs with its constraint overlay (`flat-timing-b`, `clock-tree-b`, `scan-shift-b`, `own-physical-b`), results under `build/sta_b`, `build/phys_b` and `build/scan_b` |
| `make <level>-repair` | the repair round on a level's routed database, which `make <level>-final` runs before the final report |
| `make <level>-eco` | stepping B's ECO on a level's final database, in the flow variant `eco` |
| `make views` | hand-off views of both revisions (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) under `build/views` |
| `make pin-orders` | the distributor's and the merge's pin orders from the slice's final database (`doc/pins/`) |
| `make route-images` | the routed pictures for `runs/` from the flow's final reports |
| `python3 model/make_cases.py` | regenerates the testbench's cases from the reference model |

Tools that the project needs, all installed on the `chip` machine kind:
OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys, Verilator,
Icarus Verilog 13 (the reset simulation needs it first on the path), KLayout,
ImageMagick (route pictures), Python 3 with NumPy and pytest, and the
`signoff` command. `signoff` is the project's sign-off: only its SIGNOFF PASS
signs a level off, and the items it has not passed yet stand in
`signoff/pending`. `build/` holds every generated file and is not committed.

## Documents

In `doc/`: the Chinquapin-SVR slice plan (the specification, with floorplan
and clocking), the slice interface (ports, registers and the outcome of every
collision), the integration notes, and the design review record. In `runs/`:
the table of runs (`runs.csv`), a record of each run that decided something
and the layout pictures.
