Bench, coverage and mutants at M = 3
====================================

The derivative builds release 1.0's frozen RTL (394fb9a) with ``M = 3``
alone, from the package that ``make m3-package`` writes into ``build/m3``.
The eleven slice runs had last passed at ``M = 3`` on 8bae599, six RTL commits
before the freeze, and coverage and mutants had never run at that value. This
record is the first full pass of the bench, coverage and mutants on the frozen
RTL at ``M = 3``. Every figure below comes from the runs at f209979, each at
five threads:

- ``make m3-bench NUM_CORES=5`` (``signoff run signoff/svr_slice_m3.toml
  --only lock,design,bench,mutants``);
- ``make m3-coverage NUM_CORES=5`` (the saturation bounds, then ``--only
  coverage`` on each level);
- ``signoff run signoff/<level>_m3.toml --only mutants`` for the engine and
  the transform.

An earlier pass at b6bf5aa, with release 1.0's coverage exclusions, drew the
same mutants and gave the same scores and survivors.

Cases
-----

``model/make_cases.py --package build/m3/rtl/svr_pkg.sv --out tests/cases_m3``
(``make m3-cases``) builds the same eleven cases for the derivative's package,
and the bench reads them through ``+case_dir=tests/cases_m3``. Without
``--package`` the generator writes release 1.0's 33 case files byte for byte
as committed (regenerated into a scratch folder and compared). The model's 25
tests pass on both packages (``make model-tests``, ``make m3-model-tests``),
and the committed-cases test fails when one word of ``tests/cases_m3`` is
changed.

Bench
-----

All eleven runs pass bit-exact, with the workload at one block every 64
cycles on three multipliers:

=======================  =======  ======  =======  ==========
Run                      samples  starts  outputs  result
=======================  =======  ======  =======  ==========
``workload``             2560     40      1280     BENCH PASS
``gaps``                 1408     22      704      BENCH PASS
``framing``              1594     27      608      BENCH PASS
``saturation``           512      8       256      BENCH PASS
``stop_restart``         7616     119     608      BENCH PASS
``weight_access``        512      8       256      BENCH PASS
``reset_clk``            1216     18      385      BENCH PASS
``reset_apb``            1856     29      928      BENCH PASS
``reset_both``           1152     17      353      BENCH PASS
``reset_in_transfer``    192      3       96       BENCH PASS
``monitor``              6208     97      3104     BENCH PASS
=======================  =======  ======  =======  ==========

::

    figures: bench_block_cycles=64 bench_multipliers=3 rtl_simulation_s=10.204
    pass multiplier_cycles_per_block: 192 (at most 192)
    pass bench_block_cycles: 64 (at most 64)

The two goal lines are from ``--only bench,goals`` on the same commit, since
the goals are not among the bench lane's checks.

Coverage
--------

``tests/coverage/saturation_bounds.py`` proves every saturation and twiddle
table exclusion of the derivative's coverage files. Its bounds depend on the
word lengths and the twiddle table alone, which ``M`` does not change, so
they are release 1.0's bounds. The transform's schedule exclusion holds at
``M = 3`` too (store and split times 50, 82 and 107 fall on frame cycles 50,
18 and 43).

With release 1.0's exclusions alone, three arms were left that ``M = 3``
cannot reach. Each now has an exclusion in the derivative's coverage files,
with the schedule figures that rule it out:

- ``svr_engine_mac.sv:156``, the held products. ``product_phase(i)`` is
  ``i / 3``, zero for every input, so every apply product is summed straight
  from its multiplier.
- ``svr_engine_xform.sv:602``, the even point read straight from the array.
  The error-spectrum reads take every odd frame cycle in every frame, valid
  or not, and the 16 pair reads fall on odd cycles 7 to 37, so every pair read
  is moved a cycle early into ``z_current``.
- ``svr_xform_frame.sv:139``, the full-buffer drop. A block's slot is busy for
  at most 132 cycles and blocks complete at least 64 cycles apart, so at most
  three of the four slots are busy when a block starts.

Each exclusion matches both arms of its line, so one reached arm per line is
left out with it.

==================  ====================  ====================  =======================
Level               lines                 branches              before the exclusions
==================  ====================  ====================  =======================
``svr_bin_engine``  100% (740 of 740)     100% (267 of 267)     99.2% and 99.3%
``svr_transform``   100% (544 of 544)     100% (237 of 237)     99.5% and 99.6%
``svr_slice``       99.4% (1477 of 1486)  98.6% (567 of 575)    98.8% and 98.1%
==================  ====================  ====================  =======================

The slice misses the same points as release 1.0's slice: the register map's
``default`` arm, the stage 2 saturation of the engines (reached only by the
engine's own saturation bench), the test-mode arm of the reset synchronizer,
one arm of the APB acknowledge wait and the monitor's 32-bit saturation.

Mutants
-------

==================  ===============  ================  ============================
Level               all drawn        control           release 1.0 (stepping B)
==================  ===============  ================  ============================
``svr_bin_engine``  29 of 30 (2 eq)  18 of 20 (4 eq)   29 of 30, 18 of 20
``svr_transform``   28 of 30 (3 eq)  16 of 20 (2 eq)   28 of 30, 18 of 20
``svr_slice``       26 of 30 (1 eq)  16 of 20          26 of 30, 16 of 20
==================  ===============  ================  ============================

"eq" counts the mutants that sign-off proved equivalent and replaced. Every
level passes its bars (26 of 30 and 14 of 20), and the slice is at its bar
for all drawn mutants, as in release 1.0. The draw differs from release 1.0's
where the logic differs with ``M``.

We checked every survivor for a test that could catch it. Each mutant of the
sign-off run's mutated netlist was simulated on the slice bench beside the
unmutated one, and every slice output and APB response was compared in every
``clk`` and ``pclk`` cycle. The runs were the eleven cases and four scratch
cases that sweep the ``rst_n`` fall over all 64 frame cycles in mid-traffic
(16 pulses each, at the 48-cycle minimum). This comparison is scratch work
and is not kept in the repository. Fifteen survivors changed no pin in any
cycle. Two (slice 23 and engine 99) changed only ``out_data`` while
``out_valid`` was low, which the interface specification leaves without
meaning (slice 23: 42 cycles after the first reset of each run, up to 1,057
in a sweep; engine 99: 20 to 68 cycles in three sweeps). No case can make
any of them change a valid output or a read, so no case was added and the
bench is unchanged.

==============  ===========================  ===================================================
Survivor        Place                        Why no output changes
==============  ===========================  ===================================================
slice 10        ``svr_top_regs.sv:266``      ``wacc_input`` resets to 1, but every weight
                                             access loads it with its request
slice 16        ``svr_xform_split.sv:44``    a split cut by ``rst_n`` runs on to its end
                                             before frame 0 of the new count, into a slot that
                                             is written again before it is read
slice 23        ``svr_ifft_pre.sv:37``       one spurious valid in engine 1 after each reset,
                                             seen only in idle ``out_data``
slice 24        ``svr_xform_feed.sv:85``     pipeline A of the transform sees extra valid
                                             points, which the working store never takes
slice 97        ``svr_engine_mac.sv:67``     the delayed spectrum and error load in both phases;
                                             at ``M = 3`` the update products read them only in
                                             phase 1, and the extra load shows only in phase 0
slice 101       ``svr_xform_split.sv:78``    ``read_second`` misses its reset and drains in
                                             three cycles, inside the reset
slice 102       ``svr_engine_xform.sv:509``  one stage of the soft store's write valid keeps
                                             its value through ``rst_n``, so a stale pair may
                                             be written after the reset; every entry is written
                                             again before it is read
slice 109       ``svr_xform_bcast.sv:122``   array 0 is also read with array 1's delayed reads,
                                             in cycles with no current read, and the read is
                                             never selected
engine 27       ``svr_fft_stage.sv:126``     the stage 3 flush direction follows the held
                                             direction, which changes only after both flush
                                             cycles when the error transform follows the inverse
engine 99       ``svr_fft_stage.sv:58``      stage 2 flushes in idle cycles, seen only in idle
                                             ``out_data`` after some resets
engine 111      ``svr_bin_engine.sv:116``    bit 4 of the grid slot is wrong in one phase of
                                             each slot, never where a bin 0 flag is decoded
transform 5     ``svr_xform_split.sv:255``   ``second_bin`` loads in phases 0 and 1 of the same
                                             pair instead of phase 2
transform 6     ``svr_xform_frame.sv:70``    a slot is freed early, which matters only when the
                                             buffer is full, never at ``M = 3``
transform 98    ``svr_fft_stage.sv:58``      as engine 99, in pipeline B of the transform
transform 101   ``svr_xform_split.sv:255``   ``second_bin`` loads in every cycle and holds the
                                             pair's bin when it is used
transform 104   ``svr_xform_bcast.sv:70``    the delayed stream's active flag falls a cycle
                                             early, in a cycle with no delayed read
transform 108   ``svr_xform_bcast.sv:64``    the delayed stream's active flag stays high; at
                                             ``M = 3`` the stream fills every frame anyway
==============  ===========================  ===================================================

Slice 97, engine 111 and transform 104 and 108 are new at ``M = 3``. Each one
is in logic whose effect ``M = 3`` takes away (the hold phase, the grid slot's
bin 0 decode at two cycles a slot, the delayed stream that now fills the
frame), and sign-off's equivalence proof did not decide any of them within
its time limit, so they stand as survivors under the bars. Release 1.0's
slice survivor in ``svr_xform_feed.sv:41`` is not drawn at ``M = 3``.

Run times
---------

=====================================  ==========  ===========================
Run                                    wall time   sign-off's own time
=====================================  ==========  ===========================
``make m3-bench`` (slice)              527 s       bench 22 s, mutants 525 s
``make m3-coverage`` (three levels)    71 s        24 s, 21 s and 21 s
engine mutants                         186 s       185 s
transform mutants                      159 s       158 s
=====================================  ==========  ===========================

Not run here: gate-level simulation, equivalence and every layout check,
since the derivative has no netlist yet. The pin comparison behind the
survivor table is a scratch run, not a kept test.
