Release 3.0: bench, coverage and mutants at every level
=======================================================

Release 3.0 builds release 2.0's three levels with the units of ``rtl_v3/``
in place of their namesakes in ``rtl/`` and the ``M = 3`` package that
``make v3-package`` writes into ``build/v3``. This record is the first pass
of the locked slice bench, coverage and mutants on that RTL at every level.
The configurations are ``signoff/svr_bin_engine_v3.toml``,
``signoff/svr_transform_v3.toml`` and ``signoff/svr_slice_v3.toml``. Each
includes its level's locked limits and its own coverage file, and each names
results under ``build/v3``, where no netlist or database exists yet. The
partitions are tested where they stand, by the slice bench
(``dut.u_engine_0`` and ``dut.u_transform``) as in release 2.0, and every
bench reads the release 3.0 cases through ``+case_dir=tests/cases_v3``.

Every figure below comes from the working tree on top of 40e91da, at two
threads, with each run's ``--out`` in a scratch folder of its own:

- ``signoff run signoff/<level>_v3.toml --only lock,design,bench -j 2``;
- ``signoff run signoff/<level>_v3.toml --only coverage -j 2``;
- ``signoff run signoff/<level>_v3.toml --only mutants -j 2``;
- ``python3 tests/coverage_v3/saturation_bounds.py`` on the three coverage
  files.

``make v3-bench``, ``make v3-coverage`` and ``make v3-mutants``
(``flow/v3.mk``) give the same commands with ``build/signoff-ci/v3`` as the
output folder. They were checked with ``make -n`` only.

Bench
-----

All eleven runs pass bit-exact against the release 3.0 model at each level,
33 runs in all, with the workload at one block every 64 cycles on three
multipliers. Each run checks release 2.0's number of outputs:

=======================  =======  ==========  ==========  ==========
Run                      outputs  slice       engine      transform
=======================  =======  ==========  ==========  ==========
``workload``             1280     BENCH PASS  BENCH PASS  BENCH PASS
``gaps``                 704      BENCH PASS  BENCH PASS  BENCH PASS
``framing``              608      BENCH PASS  BENCH PASS  BENCH PASS
``saturation``           256      BENCH PASS  BENCH PASS  BENCH PASS
``stop_restart``         608      BENCH PASS  BENCH PASS  BENCH PASS
``weight_access``        256      BENCH PASS  BENCH PASS  BENCH PASS
``reset_clk``            385      BENCH PASS  BENCH PASS  BENCH PASS
``reset_apb``            928      BENCH PASS  BENCH PASS  BENCH PASS
``reset_both``           353      BENCH PASS  BENCH PASS  BENCH PASS
``reset_in_transfer``    96       BENCH PASS  BENCH PASS  BENCH PASS
``monitor``              3104     BENCH PASS  BENCH PASS  BENCH PASS
=======================  =======  ==========  ==========  ==========

Each level's verdict was ``SIGNOFF PARTIAL`` with lock (3 items), design
(14) and bench (15 at the slice, 14 at each partition) passed. The goal
lines are from ``--only bench,goals`` on the slice, since the goals are not
among the bench lane's checks::

    figures: bench_block_cycles=64 bench_multipliers=3 multiplier_cycles_per_block=192
    pass multiplier_cycles_per_block: 192 (at most 192)
    pass bench_block_cycles: 64 (at most 64)

These are release 2.0's figures, as the ``svr_slice_m3`` rows of
``runs/signoff.csv`` hold them (64, 3 and 192). No row was written for
release 3.0, since none of these runs used ``--record``.

Coverage
--------

Release 2.0's exclusions were taken over and corrected for the radix-2^2
order. Each saturation and table exclusion is proved by
``tests/coverage_v3/saturation_bounds.py``, which reads the three release
3.0 coverage files by default and which ``make v3-coverage`` runs ahead of
the coverage runs, as ``make m3-coverage`` runs release 2.0's proof. It passed
(``PASS: every exclusion proved``) with these bounds at every one of the 32
scale masks:

=======================================  =================  ============
Place                                    Bound              Limit
=======================================  =================  ============
forward stage 1 product, any data        725.2              16 bits
forward stage 2 product, any data        1,451.9            16 bits
forward stage 0 negation input           255.0              above -2^15
spectrum split, any two points           -512 to 511        10 bits
inverse pre-processing, any two results  8,679              16 bits
inverse stage 0 negation input           16,043.6           above -2^15
inverse stage 1 product                  31,463.7           16 bits
inverse stage 2 product                  46,336.5           can saturate
inverse stage 3 negation input           -32,768 to 32,767  can saturate
error stage 1 product, any data          725.2              16 bits
error stage 2 product, any data          1,451.9            16 bits
error stage 0 negation input             128.0              above -2^15
error split, any two points              -1,024 to 1,024    12 bits
=======================================  =================  ============

The proof failed, as it must, on release 2.0's three coverage files (entry
42 of the table can be reached, three exclusions not proved) and on a scratch
copy of the engine's file with two exclusions added, one on the stage 2
product and one on ``svr_fft_stage`` naming stage 3 (two not proved).

The exclusions that changed are these:

- Twiddle table. Stage 0 no longer reads the table. Stage 1 reads index
  ``2 m (g + 2b)``, at most 42, and stage 2 reads multiples of 8. Entry 42
  is now read and entries 44, 52 and 60 are not, so the list is 33 to 35,
  37 to 39, 41, 43 to 47, 49 to 55 and 57 to 63. The slice's raw counts agree
  (entry 42 read 188,262 times over the eleven runs, 44, 52 and 60 never).
- ``svr_twiddle_mult``. Only stage 1 saturates its product, since the split
  and the pre-processing keep the full width. The reasons give its bounds,
  725.2 in the forward and error transforms and 31,463.7 in the inverse one.
- ``svr_twiddle_eighth`` in the transform. The bound is 1,451.9.
- The transform's schedule constant. ``STORE_A_TIME``, ``STORE_B_TIME`` and
  ``SPLIT_TIME`` are 48, 80 and 105, on frame cycles 48, 16 and 41.
- ``svr_engine_xform``. The error-spectrum reads now fall on even frame
  cycles (from cycle 246 of the job, frame cycle 54) and the 16 pair reads
  of the inverse transform on odd cycles 7 to 37, so ``z_early`` never fires
  and every even point comes straight from the array. The exclusion now
  names the two ``z_early ?`` selects and the ``else`` arm of
  ``else if (tag_z[READ_LATENCY-1])``, which were the three points left in
  the slice's first coverage run.

The proof also shows that stage 0's negation never sees ``-2^15`` in any
transform. Sign-off does not count the arms of the stage's ``negate()`` and
``saturate()`` functions, and ``uncovered.txt`` lists neither, so no
exclusion was written for them. The raw counts show the saturating arm of
``negate()`` at zero in every instance, stage 3 included.

Release 2.0's engine saturation bench reads a case of release 2.0's
arithmetic. On release 3.0's engine it fails with 28 mismatches, so release
3.0 has its own: ``tests/coverage_v3/make_engine_saturation_v3.py`` writes
``tests/cases_v3/engine_saturation.hex`` from the release 3.0 model, and
``tests/coverage_v3/engine_saturation_tb.sv`` reads it. The four blocks
reach all four saturation arms of the inverse transform's stage 2 products,
and 51 of the 96 weights are updated. The bench passes on release 3.0's
engine and fails when one soft word of the case is changed (scratch copies,
built with Verilator outside sign-off).

==================  ====================  ====================  ====================  ====================
Level               lines                 branches              release 2.0 lines     release 2.0 branches
==================  ====================  ====================  ====================  ====================
``svr_bin_engine``  100% (760 of 760)     100% (272 of 272)     100% (740 of 740)     100% (267 of 267)
``svr_transform``   100% (571 of 571)     100% (245 of 245)     100% (544 of 544)     100% (237 of 237)
``svr_slice``       99.4% (1497 of 1506)  98.6% (572 of 580)    99.4% (1477 of 1486)  98.6% (567 of 575)
==================  ====================  ====================  ====================  ====================

Without the saturation bench the engine reads 98.9% and 98.5%, short by the
four stage 2 arms. The slice misses release 2.0's points: the register map's
``default`` arm, the stage 2 saturation of the engines, the test-mode arm of
the reset synchronizer, one arm of the APB acknowledge wait and the
monitor's 32-bit saturation.

Mutants
-------

==================  ===============  ================  ==========================
Level               all drawn        control           release 2.0
==================  ===============  ================  ==========================
``svr_bin_engine``  26 of 30 (3 eq)  17 of 20 (5 eq)   29 of 30, 18 of 20
``svr_transform``   28 of 30 (3 eq)  15 of 20 (2 eq)   28 of 30, 16 of 20
``svr_slice``       26 of 30 (1 eq)  18 of 20          26 of 30, 16 of 20
==================  ===============  ================  ==========================

"eq" counts the mutants that sign-off proved equivalent and replaced. Every
level passes its bars (26 of 30 and 14 of 20). The slice is at release 2.0's
score for all drawn mutants and two above it in control logic. The draw
follows each expression's text, so it differs from release 2.0's wherever
``rtl_v3/`` differs. The engine's saturation bench caught no mutant that the
slice bench missed. The slice's mutant run was made before the last change
of its coverage file (the ``svr_engine_xform`` exclusion), which the mutant
check does not read.

Every survivor was checked for a test that could catch it. Each was
simulated on a copy of the slice bench, built from the sign-off run's
mutated netlist, beside the same build with no mutant, and every slice
output and APB response was compared in every ``clk`` and ``pclk`` cycle.
The runs were the eleven cases and four scratch cases from the release 3.0
model that move the ``rst_n`` fall over all 64 frame cycles in mid-traffic
(16 pulses each, at the 48-cycle minimum), which pass the unmutated design.
This comparison is scratch work and is not kept in the repository.

No survivor changed a valid output or an APB response in any run, and
every run passed. Eighteen changed no pin in any cycle. Two changed only
``out_data`` while ``out_valid`` was low and ``rst_n`` high, which the
interface specification leaves without meaning. Slice 23 does so 98 to 161
cycles after each rise of ``rst_n`` (44 to 124 cycles in each of the eleven
runs and 1,010 to 1,060 in each sweep), and engine 98 in 8 cycles of one
sweep, 40 to 45 cycles after a rise. So no case can catch them at the ports,
and no case was added. The comparison was seen to work on two mutants that
sign-off caught (slice 0 and 1), which changed valid outputs and failed all
eleven runs.

Two engine survivors are exactly equivalent, which sign-off's proof did not
decide within its time limit. Yosys proved each with ``equiv_make``,
``equiv_simple -seq 2`` and ``equiv_induct`` on ``svr_twiddle_mult`` against
a scratch copy with the mutation typed in (155 of 155 equivalence cells), and
the same script failed on a copy that saturates at half the range (14 cells
unproven). Engine 8 clears bit 9 of ``round_re`` in ``round_re > MAX``, and a
19-bit value exceeds ``2^15 - 1`` only through a bit of 15 or above. Engine
25 compares ``round_im`` with ``2^15 - 2``, and at ``2^15 - 1`` both arms
give the same output.

=============  ==================================  ====================================================
Survivor       Place                               Why no output changes
=============  ==================================  ====================================================
slice 10       ``svr_top_regs.sv:266``             ``wacc_input`` resets to 1, but every weight access
                                                   loads it with its request
slice 16       ``svr_xform_split.sv:44``           a split cut by ``rst_n`` runs on to its end before
                                                   frame 0 of the new count, into a slot that is
                                                   written again before it is read
slice 23       ``rtl_v3/svr_ifft_pre.sv:37``       one spurious valid in engine 1 after each reset,
                                                   seen only in idle ``out_data``
slice 24       ``svr_xform_feed.sv:85``            pipeline A of the transform sees extra valid points,
                                                   which the working store never takes
slice 98       ``svr_engine_mac.sv:67``            the delayed spectrum and error load in both phases,
                                                   and at ``M = 3`` the update products read them only
                                                   in phase 1
slice 103      ``svr_xform_split.sv:78``           ``read_second`` misses its reset and drains in three
                                                   cycles, inside the reset
engine 6       ``svr_bin_engine.sv:101``           every event takes its parity from ``frame_par``, so
                                                   all of them swap together and each job uses the
                                                   other half of the buffers from write to read
engine 8       ``rtl_v3/svr_twiddle_mult.sv:127``  equivalent, proved above
engine 24      ``rtl_v3/svr_fft_stage.sv:126``     the stage 3 flush direction follows the held
                                                   direction, which changes only after both flush
                                                   cycles when the error transform follows the inverse
engine 25      ``rtl_v3/svr_twiddle_mult.sv:135``  equivalent, proved above
engine 98      ``rtl_v3/svr_fft_stage.sv:58``      stage 2 flushes in idle cycles, seen only in idle
                                                   ``out_data`` after some resets
engine 109     ``svr_bin_engine.sv:116``           bit 4 of the grid slot is wrong in one phase of each
                                                   slot, never where a bin 0 flag is decoded
engine 112     ``rtl_v3/svr_engine_xform.sv:466``  ``tag_e`` misses its reset, so the error spectrum
                                                   hold registers may load once in the reset, and every
                                                   valid update reads them only after a later load
transform 4    ``svr_xform_split.sv:255``          ``second_bin`` loads in phases 0 and 1 of the same
                                                   pair instead of phase 2
transform 6    ``svr_xform_frame.sv:70``           a slot is freed early, which matters only when the
                                                   buffer is full, never at ``M = 3``
transform 90   ``rtl_v3/svr_fft_stage.sv:170``     stage 0 of pipeline A puts out one spurious valid
                                                   point after each reset, the later stages restart
                                                   their counts on the next transform's first point,
                                                   and the store takes results at the sequencer's times
transform 100  ``rtl_v3/svr_fft_stage.sv:58``      stage 2 of pipeline B ends its group on every
                                                   butterfly, and the group's last butterfly restarts
                                                   the flush in its own cycle
transform 103  ``svr_xform_split.sv:255``          ``second_bin`` loads in every cycle and holds the
                                                   pair's bin when it is used
transform 106  ``svr_xform_bcast.sv:70``           the delayed stream's active flag falls a cycle
                                                   early, in a cycle with no delayed read
transform 110  ``svr_xform_bcast.sv:64``           the delayed stream's active flag stays high, and at
                                                   ``M = 3`` the stream fills every frame anyway
=============  ==================================  ====================================================

Run times
---------

===============================  ==========  =========================
Run                              wall time   sign-off's own time
===============================  ==========  =========================
slice bench                      27 s        design 10 s, bench 26 s
engine and transform bench       28 s each   design 10 s, bench 26 s
coverage, each level             32 to 42 s  30 to 40 s
slice mutants                    693 s       691 s
engine mutants                   395 s       394 s
transform mutants                270 s       268 s
===============================  ==========  =========================

These are at two threads, against five for release 2.0's figures.

Not run
-------

Gate-level simulation, equivalence and every layout and timing check, since
release 3.0 has no netlist or database in ``build/v3`` yet. The partitions'
goals on ``synth_cells``, which need that netlist. The unit benches of
``tests/unit_v3`` as a whole. The pin comparison and the reset sweeps behind
the survivor table are scratch runs, not kept tests. CI does not run the
release 3.0 lanes yet, since ``CI_BENCH_STEPS`` does not name them.
