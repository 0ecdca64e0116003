Design review record
====================

The plan was reviewed against the requirements before any design work. Each
finding below comes with a case that fails on the unrevised plan. The plan
was changed for every finding, and no requirement was eased. S1 and S2 came
up later, while the plan and the interface were completed, and were handled
the same way. S3 and S4 are later RTL changes. S3 was read against both
schedules before it was made, and that reading already covered the engine
with all four of its twiddle products at three stages, which is the change
of S4. The last column names the runs and checks that cover a finding. Its
figures come from the release build, the ``make signoff`` from an empty
build that finished at f1dcf51 on the RTL of 394fb9a (run record *Sign-off
from an empty build*), unless the column names another commit. There, the
own checks are the project's scripts, gate level is the sign-off run's
simulation of the synthesized and final netlists, and a figure in
parentheses is stepping B's. Where a finding is covered only in part, the
column says what is missing.

D1 to D4 come from the review of the derivative at ``M = 3`` (the plan,
Derivative at M = 3), which read the requirements, the plan with that
section and release 1.0's specification and records. The derivative has
no routed build yet, so their figures name their own runs and commits.

V1 to V5 come from the review of the area recovery (the plan, Release 3.0:
the lean transform), which read the requirements, the plan with its
area-recovery section, the released specification, the engine's schedule
functions, the saturation-bounds proof and the numerics model, and ran
copies of the schedule, the proof and a radix-2^2 transform beside the
model. Release 3.0 has no layout yet, so their figures come from the model,
bench and synthesis runs on top of 40e91da that the run records name.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back blocks at M = 3: the last S3 point enters a transform
       pipeline near cycle 65 of its frame, but bin 0 and every pair
       (k, 32 - k) depend on it, and the broadcast must read bin 0 about
       60 cycles into the frame. One frame cannot hold the transform.
     - high
     - The forward transforms take two frames (F0, F1) and the broadcast
       moves to F2. Spectrum arrays keep a block for eight frames. Output
       latency grows by one frame, and the weight loop does not change.
     - Run ``workload``, bit-exact against the model, passes in the bench
       of every sign-off run and at gate level (1,280 outputs checked). It
       gives 96 cycles a block with two multipliers, 192 multiplier-cycles
       against the bar of 192. The transform's unit bench checks every
       broadcast word at both ``M`` and passes in the own checks. Partly
       covered at ``M = 3``, the case of the finding: the slice runs there
       last passed on 8bae599, before the freeze.
   * - R2
     - Five blocks back to back, then a block with a missing sample, so one
       frame is idle. A model that counts blocks applies updates one block
       early from then on, and outputs and weights differ.
     - medium
     - The update rule is stated in frames: the update of the block whose
       F2 is in frame f is used from frame f + 5. The model tracks each
       block's frame. Full-rate traffic still gives the fifth block.
     - Run ``gaps`` (gaps inside blocks and idle frames), bit-exact, passes
       in every sign-off bench and at gate level (704 outputs checked). The
       model's test of the rule with an idle frame passes among its 25
       tests in the own checks.
   * - R3
     - The update of bin 31 reads at edge 61 and cannot write before edge 64,
       one cycle past the frame, so the weight loop grows to 320 cycles or
       more.
     - medium
     - The update reads three cycles before the apply read of the same bin
       and writes one cycle after it, so the loop is 319 cycles and the
       apply still sees the old weight. At ``M = 2`` the loop is 480 cycles,
       five 96-cycle frames.
     - Assertions in the engine on the read and write cycles of every
       weight array and on the loop bound of five frames. Verilator
       evaluates them in every RTL run of the sign-off benches, which all
       pass. The engine's unit bench passes at ``M = 2`` in the own checks
       and passed at ``M = 3`` on 394fb9a outside the release build. With
       the bound one cycle tighter the unit bench fails at ``M = 2``.
   * - R4
     - A ``clk`` reset during a pending APB access either hangs the bus for
       the whole reset, lets the access land after it, or returns zero read
       data without an error.
     - high
     - ``rst_n`` lasts at least three ``pclk`` periods plus the
       synchronizers. The ``pclk`` side ends a waiting access with
       ``pslverr`` when its synchronized reset flag rises. After reset the
       ``clk`` side acts only on a request that it has first seen low.
       Holding registers have no reset.
     - Run ``reset_in_transfer`` (``rst_n`` asserted in each cycle of an
       APB transfer, at its minimum length, with an access in the first
       cycle after it ends) passes in every sign-off bench and at gate
       level (829 control operations checked). The top's unit bench of the
       crossing passes in the own checks (1,099 checks), and was seen
       failing without the seen-low arming and without the abort when the
       flag falls.
   * - R5
     - Software stops the slice and loads a weight while F6 writes are still
       pending, and a late update writes the old value back. Blocks that
       arrive while stopped fill the buffer and the backlog never drains.
     - high
     - Run and stop act at frame starts, blocks are dropped at ``in_start``
       while stopped, ``STOPPED`` rises after the last F6 write and gates
       weight access, and a restart empties the block buffer.
     - Runs ``stop_restart`` (stop, load, read back and restart in
       mid-traffic) and ``weight_access`` pass in every sign-off bench and
       at gate level (608 and 256 outputs checked). Run ``stop_access``
       takes a weight write and a read in every cycle of one ``pclk`` period
       around the rise of ``STOPPED`` (2,208 outputs checked).
   * - R6
     - At M = 2 a bin's three cycles carry delayed, current and delayed
       spectra, so the apply multiplies by the wrong spectrum. The sizing
       rule could also pick M = 4, which the RTL does not support.
     - medium
     - Each bin has a slot of 6/M cycles with the current spectrum and the
       delayed one at fixed offsets in it. M is chosen between 2 and 3.
     - The run record *Multiplier count*: the choice of ``M = 2`` after the
       first synthesis. The release build runs the eleven testbench runs at
       ``M = 2`` and the transform's unit bench at ``M = 3`` and ``M = 2``
       (nine cases each), and all pass. Partly covered at ``M = 3``: the
       eleven runs last passed there on 8bae599, before the freeze, and the
       engine's unit bench on 394fb9a, outside the release build.
   * - R7
     - A monitor that is switched off has its clock gate closed during
       ``rst_n``, so its flops miss the synchronous reset. Four-state
       simulation hides it, because an unknown enable gives an unknown edge.
     - medium
     - The clock-gate wrapper ORs the local reset into the enable.
     - Run ``monitor`` (3,008 outputs checked) and the runs ``reset_clk``,
       ``reset_apb``, ``reset_both`` and ``reset_in_transfer`` pass in
       every sign-off bench. Gate-level simulation from random starts:
       every run passes on the synthesized and the final netlist of each
       level, from three random starts and from all ones, and the monitors
       are in the top's netlist. The monitor's unit bench passes in the own
       checks (2,504 checks) and was seen failing with a wrapper that stays
       closed in reset. The four-state reset simulation passes.
   * - R8
     - Every sink is balanced to about 550 ps of insertion, so an output
       register's data leaves at about 664 ps against a required 538 ps if
       the output delay counts from the ideal edge.
     - high
     - Slice port budgets count from the mean clock arrival at the
       registers, because the distributor, the merge and the neighbouring
       slices are balanced to the same insertion.
     - Sign-off timing of the top on the partitions' views in both modes at
       SS, TT and FF: setup +11.4 ps at SS (+6.8 ps in stepping B) and hold
       +8.8 ps at FF (+8.4 ps). With the budgets counted from the mean
       arrival the worst output keeps +357.4 ps at SS (``out_data[22]``),
       and the port registers lie within 19.6 ps of the mean ``clk``
       arrival against 47.05 ps. The flat timing run passes at every corner
       in both modes, with +11.4 ps of setup at SS and +5.9 ps of hold at
       FF (+6.8 ps and +2.0 ps).
   * - R9
     - A transform output register at its pin is clocked at about 336 ps,
       so an ideal-edge partition budget fails every registered output by
       about 136 ps.
     - medium
     - Partition budgets also count from the partition's own mean register
       arrival, and the top's timing views include the internal latency
       that the top tree balances.
     - Each partition's sign-off timing in both modes at SS, TT and FF. The
       engine's worst setup is an input, +7.9 ps at SS (``wacc_wdata[1]``),
       its outputs keep +16.1 ps, and its port registers lie within 10.5 ps
       of its mean arrival. The transform's worst is an input too, +1.9 ps
       (``scan_in[0]``), with +22.7 ps on its outputs and 13.7 ps at its
       port registers. In stepping B they read +7.2 ps and +2.0 ps, the
       transform's on the output ``spec_data[13]``. The flat timing run
       passes as in R8. Partly covered: the flat run and the partitions'
       runs both pass, but their port paths were not compared one by one.
       An earlier build's flat run found 7.7 ps of hold missing that the
       views did not show (run record *Partition views against flat hold*).
   * - R10
     - Two registers that share 80 ps of clock path pick up 47 ps of derate
       on the other 940 ps, so the skew read from the derated timer
       exceeds 100 ps.
     - medium
     - Skew is the spread of propagated arrivals at one corner and mode
       without the derate, which acts in the slack checks. The top tree
       keeps a common trunk and branches late.
     - The project's insertion and skew script at every corner and mode of
       the flat slice: 504.8 ps and 75.2 ps at SS, 403.1 ps and 75.2 ps at
       TT, 347.4 ps and 76.9 ps at FF, the same in both modes (504.5 and
       74.0 ps, 403.3 and 74.7 ps, 347.5 and 76.4 ps in stepping B). Each
       partition's tree alone at SS reads 226.5 ps and 33.6 ps (engine) and
       222.2 ps and 39.0 ps (transform) against 320 ps and 40 ps (226.4 and
       33.5 ps, 222.5 and 39.3 ps). The definition is in the slice plan,
       Clocks.
   * - R11
     - The transform's 716 driven array inputs need about five hold buffers
       each, 9.4% of its cell area, and chains that end in a delay cell
       fail the 90 ps transition of stepping B, so the ECO would use up its
       cell allowance.
     - medium
     - Write masks are tied high where words are written whole. Hold chains
       on array inputs end in an ordinary buffer. Hold-buffer area is
       counted from the base revision.
     - The project's hold-buffer area script at each level: 1.33% of the
       cell area in the engine, 1.58% in the transform and 3.82% in the top
       (1.75%, 2.03% and 4.41% in stepping B) against 10%. Every hold
       buffer is a plain buffer (``BUFx2``, one ``BUFx3`` in the top). In
       stepping A 252 of the engine's and 356 of the transform's drive an
       array or partition input. Stepping B's frozen check counts 522 added
       and 192 resized cells of 67,354 in the engine (1.06%), 611 and 245
       of 72,006 in the transform (1.19%) and 131 and 67 of 17,399 in the
       top (1.14%) against 6%. Every data pin of stepping B stays under 90
       ps (worst at SS 83.3 ps in the engine, 88.4 ps in the transform,
       85.6 ps in the top).
   * - S1
     - The base trees are built to the 120 ps transition limit. A clock net
       at 112 ps in the base passes, but stepping B needs 90 ps and may
       only resize clock buffers, which does not cure a slew set by the
       wire or the sink load.
     - high
     - Every base clock tree is built to at most 80 ps at the slow corner,
       and every clock-tree pin is checked against it before the base
       database is frozen.
     - The project's clock-tree slew script on the routed base databases at
       every corner and mode: the worst tree pin reads 74.4 ps in the top
       (``pclk`` tree, SS), 74.1 ps in the engine and 71.1 ps in the
       transform, and 74.3 ps in stepping B, against 80 ps. Sign-off reads
       every clock pin at TT at most 19.6 ps in the top and the engine and
       32.7 ps in the transform, against 60 ps.
   * - S2
     - A weight write reaches the array, then ``rst_n`` falls before the
       acknowledge crosses to ``pclk``. The access ends with ``pslverr``,
       but the array, which is not reset, keeps the new weight.
     - medium
     - The interface specification states that such a weight holds its old
       or its new value and must be written again. An access that starts
       during reset still has no effect.
     - Run ``reset_in_transfer``: weight writes cut by ``rst_n`` in each
       cycle, read back as either value. It passes in every sign-off bench
       and at gate level.
   * - S3
     - After routing, the transform misses setup by 27 ps at SS on twiddle
       products (worst in ``u_fft_a`` stage 0, then the split), with a
       two-stage 16 x 12 or 17 x 12 product. About one point of the SLVT
       share is left, which does not buy 27 ps after repair.
     - high
     - Go, with conditions. The transform's six general twiddle products
       take a third register stage (half products, sums, then rounding and
       saturation), so ``svr_fft32`` takes 45 cycles and ``svr_fft_split``
       6. Stage 2's eighth-turn products keep two stages. No port, interface
       latency, weight-loop figure or same-word rule moves. The conditions:
       change only the two latencies and the stage count, keep the
       saturation texts that the coverage exclusions match, form the low
       half product as a signed multiply by the zero-extended six bits, and
       show the stage delays before the flows run again. At ``M = 3`` the
       spectrum write margin falls from 11 to 8 cycles, and the split
       sequence can take one more cycle but not two. The engine keeps two
       stages. With a third there, its soft store would keep one cycle of
       margin at ``M = 3`` (two today), and a later change that cost two
       more cycles before its inverse transform would need a new
       ``OUT_LATENCY``.
     - The numerics bench at two and at three product stages and the
       transform's unit bench at both ``M`` pass in the own checks. The
       eleven testbench runs, with the store and split assertions on every
       block, pass in every sign-off bench, the transform's coverage reads
       100% of lines and branches, and its mutants 28 of 30 and 18 of 20.
       The transform signs off with +1.9 ps at SS (+2.0 ps in stepping B).
       On commit 96b7e4a the numerics bench also ran on a copy whose
       default is three stages, where an unsigned low operand fails it, and
       the transform's unit bench fails if the old latencies are kept.
   * - S4
     - After routing in the closure pass, on the RTL of S3, the engine
       misses setup by 29.2 ps at SS on its split's two-stage 17 x 12
       twiddle product (``u_xform/u_split/u_mult``). Its other two-stage
       products are close behind: at global route the inverse
       pre-processing's 18 x 12 product misses by 13.8 ps, and the products
       of its transform's stages 0 and 1 pass by 1.0 and 4.2 ps.
     - high
     - All four general twiddle products of the engine (its transform's
       stages 0 and 1, its split and its inverse pre-processing) take the
       three-stage product of S3, whose reading had already checked this
       engine schedule at both ``M``. In the engine ``svr_fft32`` takes 45
       cycles and ``svr_ifft_pre`` and ``svr_fft_split`` 6. No port,
       interface latency, weight-loop figure or same-word rule moves, and
       ``STORE_DELAY`` falls from 8 to 6. At ``M = 3`` the soft store keeps
       one cycle of slack (two before) and the error spectrum read six
       cycles (ten before). At ``M = 2`` they keep 32 and 71. The engine's
       die grows to 168.912 x 107.46 um with one more row and with width
       taken from the two column channels, which narrow to 9.45 um, so that
       it reads 49.91% at floorplan against its 50%. The event decoder's distance is 7
       bits, which is exact for every input and avoids an ABC assertion
       abort in the synthesis of the split call decoder. The abort depends
       on net order, so a later engine change must be synthesized before it
       lands.
     - The numerics bench at two and at three product stages passes in the
       own checks. The engine's unit bench passes there at ``M = 2``, and
       passed at ``M = 3`` on 394fb9a outside the release build, where it
       failed on scratch copies with the old latencies, with the
       transform's latency at 43 and with a corrupted expected sample.
       ``SCHEDULE_OK`` and the latency assertions hold on every block of
       every sign-off bench run. The engine's coverage reads 100% of lines
       and branches (98.9% and 98.5% by the slice bench alone) and its
       mutants 29 of 30 and 18 of 20. The engine signs off with +7.9 ps at
       SS (+7.2 ps in stepping B) at 49.91% utilization at floorplan. An
       earlier layout of the same RTL signed off with +8.0 ps (run record
       *Second closure pass*).
   * - D1
     - Release 1.0 reads 1.77% of drop in the top and 2.38% summed through a
       partition at 291.4 mW. At 25% to 33% more power and a 3.6% larger
       outline the top reads 2.14% to 2.28% against its 2.0% share and the
       sum 2.87% to 3.06%. Release 1.0's grid already uses M8 at its
       densest, a wider M9 gained 0.03%, and most of the drop is on the M8
       run to bump sites 15 um away. Release 1.0's reports count each array
       at its model's 5.85 mW, nearly all of it on the clock pin, plus the
       specification's 2 or 4 mW (183 mW of the 291 mW). If only the
       datapath scales, the slice reads about 330 mW and the top about 1.9%,
       so the fault stands at the upper estimate of about 390 mW.
     - high
     - The derivative's power is measured on its first trial with the
       workload's activity, and the drop is estimated at that power before
       the outline is fixed. The levers, in order, are the top and partition
       grids, the flow's power recovery (clock tree, sizing, threshold mix)
       and last a denser bump pattern. Such a pattern is derived from the
       measured power density, shown with the drop at both patterns and
       stated in the integration notes as a requirement on the chip.
     - Sign-off's IR item in the derivative's configurations of all three
       levels, the slice's with bump sites on its own outline
       (``scripts/bump_sources.py --die 464.40 232.20``), and the project's
       IR split on those runs (``make m3-own-physical``). Measured on the
       partitions' first routed trial (engine 56.0 mW and 0.65%, transform
       71.2 mW and 0.64%), and the slice estimated on release 1.0's
       database at that power (298.4 mW, top 1.83% at release 1.0's bump
       pattern, 1.70% at sites every 25 um); no denser pattern is needed
       (run record *Derivative at M = 3: power and IR drop before the
       outline is fixed*). The derivative's own routed slice has not been
       measured.
   * - D2
     - ``svr_pkg::M`` is a package localparam, so no define or parameter
       override reaches it. A second package file in ``rtl/`` is a
       redefinition in release 1.0's top synthesis and changes every
       synthesis stamp of release 1.0, which hashes the whole folder.
     - medium
     - ``make m3-package`` writes the ``M = 3`` package at build time from
       ``rtl/svr_pkg.sv`` with only the ``M`` line changed, into
       ``build/m3/rtl`` (``scripts/derive_package.py``, which stops unless
       it finds exactly one such line). The derivative's design files, flow
       configurations and stage stamps name that copy.
     - Release 1.0's 27 stage digests (nine stages of each level), printed
       by ``scripts/stage_stamp.py --digest`` with each level's stage
       inputs as make expands them, are identical at 720b649, before the
       derivative, and at b921d5d, both checkouts reading the release build.
       The script of b921d5d was used for both, since 720b649 predates
       ``--digest``. The generated package differs from ``rtl/svr_pkg.sv``
       in its header line and the ``M`` line alone, and the derivative's
       bench reads it and passes (run record *Bench, coverage and mutants
       at M = 3*). Of the 27 digests, 23 equal the release build's stamps at
       both commits. The partitions' repair and final stamps differ, because
       their repair rounds ran before the round's scripts changed in 06387c6
       and f1dcf51 (run record *Sign-off from an empty build*). A rebuild
       of release 1.0 on that build therefore repeats those stages at
       either commit, and the slice's from its floorplan if the partitions'
       views change.
   * - D3
     - ``make ci`` takes 12 minutes at eight threads in three lanes. The
       derivative adds its bench with mutants, coverage of three levels, a
       larger engine through global placement and three early runs, about 24
       minutes at eight threads and 34 at four.
     - medium
     - Release 1.0's flow, coverage and synthesis steps fall in three gates.
       A gate is skipped while every input that it reads has the content of
       its recorded pass in ``.ci/recorded_inputs``, which ``make
       ci-record`` writes only after every step has passed and ``make
       ci-gates`` reads. Release 1.0's lock, design and bench and the
       derivative's lanes run at every landing.
     - ``make ci`` runs the derivative's bench with mutants and coverage,
       its engine through detailed placement with the flow gate and the
       floorplan check, and its three early runs after release 1.0's steps
       in the same lanes. The record holds the pass of all three gates at
       60d2e0c. At b921d5d ``make ci-gates`` skips the flow gate and runs
       the coverage and synthesis gates, whose inputs have changed since
       that pass (the slice's configuration and shift constraints of
       release 1.0.1, and the saturation bounds script, which now also
       reads the derivative's coverage files). Those two gates run at every
       landing until ``make ci-record`` passes again and its record is
       committed. Not covered yet: CI's time with the derivative's lanes
       has not been measured from a clean clone.
   * - D4
     - The eleven slice runs last passed at ``M = 3`` on 8bae599, six RTL
       commits before the freeze, and latencies, the store delay and a port
       register's reset have changed since. Coverage and mutants never ran
       at ``M = 3``, the slice's mutant score is exactly at its bar, and
       logic used only at ``M = 2`` is not elaborated at ``M = 3``.
     - medium
     - The derivative's first step runs the whole bench, coverage and
       mutants at ``M = 3`` on the frozen RTL and records them. Survivors
       get better tests before the derivative's freeze, and neither the
       design nor the draw changes for one.
     - Run record *Bench, coverage and mutants at M = 3*, at f209979 on the
       RTL of 394fb9a. The eleven runs pass bit-exact, the workload at 64
       cycles a block on three multipliers (192 multiplier-cycles against
       192). Coverage reads 100% of lines and branches at both partitions
       and 99.4% and 98.6% at the slice, with three arms that ``M = 3``
       cannot reach excluded, each with its schedule figures. Mutants read
       29 of 30 and 18 of 20 (engine), 28 of 30 and 16 of 20 (transform)
       and 26 of 30 and 16 of 20 (slice) against 26 and 14. Each of the 17
       survivors was simulated beside the unmutated netlist on the eleven
       cases and four ``rst_n`` sweeps, and none changes a valid output or
       an APB response (a scratch comparison, not kept), so no case was
       added. The slice's score for all drawn mutants is still at its bar.
       Not run at ``M = 3`` yet: gate-level simulation and equivalence,
       which the derivative's whole sign-off runs make.
   * - V1
     - At ``M = 3`` the soft store's slack depends only on the latency ahead
       of the inverse transform, because the error transform starts 96
       cycles after it and the store delay takes up what the transform
       saves. One pre-add cycle in the inverse pre-processing takes the
       soft store to 0, one more in the weight product to -1, and the
       schedule check fails. The weight product's cycle also moves the
       update write, taking the loop to 320 or 321 of 320.
     - high
     - The pre-processing stays at 6 cycles and the weight product at 3,
       each with its pre-adds in the operand stage. A pre-add cycle is
       taken only inside the 32-point transform (43 cycles, from 45) and
       in the split (7, from 6). The plan states store delay 8, soft store
       slack 1, error-spectrum read margin 7 and the loop at 319 of 320
       before the RTL.
     - The engine's schedule check at elaboration passes on ``rtl_v3/``
       with those figures, which ``model_v3/schedule_v3.py`` computes and
       checks (run record *Release 3.0: model, word lengths and bounds of
       the lean transform*; it fails with the pre-processing at 8 cycles).
       The slice bench at release 3.0 passes its eleven runs with the loop
       assertion (run record *Release 3.0: bench, coverage and mutants at
       every level*). Not covered yet: the partitions' timing with the
       pre-adds in the operand stages, which waits for layout.
   * - V2
     - The bench lane already holds release 2.0's bench with mutants
       (527 s) and coverage (71 s). Release 3.0's bench, mutants and
       coverage (about 600 s) and its partition mutants (186 s and 159 s)
       land in the same lane, so CI grows to about 26 minutes.
     - medium
     - Release 2.0's mutants and coverage are gated on their inputs too,
       and release 3.0's partition mutants run in its sign-off target
       (``make v3-mutants``), not in CI.
     - Not covered yet: release 3.0's lanes are not in CI, release 2.0's
       lanes are not gated, and CI's time with them has not been measured.
   * - V3
     - The stage stamps expand a folder input to every file under it, and
       the synthesis inputs of release 1.0's and 2.0's six levels name the
       whole ``rtl`` folder, so ``rtl/v3/...`` would rerun all six from
       synthesis and reopen release 1.0's CI gates. Cases or a proof under
       ``tests/cases`` or ``tests/coverage`` would reopen the gates too.
     - medium
     - Release 3.0's units are in ``rtl_v3/``, its model in ``model_v3/``,
       its cases in ``tests/cases_v3/``, its proof in ``tests/coverage_v3/``
       and its unit benches in ``tests/unit_v3/``. Its own synthesis stamp
       hashes ``rtl/`` and ``rtl_v3/``.
     - Release 1.0's and 2.0's 54 stage digests
       (``scripts/stage_stamp.py --digest``) are the same with release
       3.0's files in the tree as at 4d92878, and release 1.0's three CI
       gate digests the same with them as without them (run record
       *Release 3.0: synthesis counts at the area gate*). Not covered yet: CI skipping those gates after release 3.0
       lands.
   * - V4
     - The radix-2^2 order moves the rounding points. Against the model's
       radix-2 arithmetic, 200 random blocks at unit weight differ in 454
       of 6,400 forward bins and 1,587 of 6,400 soft samples, so a
       chip-level bit-true check built on release 2.0's model fails on the
       first block.
     - low
     - Port timing and protocol stay release 2.0's, and ``out_data``
       follows release 3.0's arithmetic, which the plan states with its
       rounding points. The release 3.0 model is handed off with the
       integration notes.
     - The slice bench passes its eleven runs bit-exact against release
       3.0's own model (run record *Release 3.0: bench, coverage and
       mutants at every level*). On the model, with both transforms in the
       new order, 437 of 6,400 forward bins and 3,487 of 6,400 soft
       samples differ from release 2.0's, and 1,608 with the engines alone
       changed, which matches the review's figure (run record *Release
       3.0: model, word lengths and bounds of the lean transform*). Not
       covered yet: the integration notes of release 3.0.
   * - V5
     - Both operands of a weight product are data, so three
       multiplications need three pre-adds and wider operands: 13 x 10 +
       2 x (12 x 11) = 394 partial-product bits against 480, at most 18%
       fewer before the adders and selects. The plan had counted a quarter.
     - low
     - The weight products count at most 18% of their multiplier cells,
       and the three-product form is taken only if its synthesized count
       beats the four-product form.
     - The gate's synthesis counts the engine's three weight products at
       11,742 cells in three products against 12,990 in four (-9.6%), so
       release 3.0 takes the three-product form (run record *Release 3.0:
       synthesis counts at the area gate*). The unit bench compares it with
       the four-product form on every product (``tests/unit_v3``).
