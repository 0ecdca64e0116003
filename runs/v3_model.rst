Release 3.0: model, word lengths and bounds of the lean transform
=================================================================

Release 3.0 puts every 32-point transform in radix-2^2 order and builds the
remaining general twiddle products from three real products (plan,
Release 3.0: the lean transform). This record gives the reference model of
that arithmetic, the schedule figures with the new latencies, the
word-length study and the saturation bounds on the new order, each beside
release 2.0's. Every run below was made on the working tree on top of
34690f4, with ``rtl_v3/`` as it stood then (its ``svr_engine_xform``,
``svr_transform`` and ``svr_twiddle_rom``), at two threads at most. The
``M = 3`` package is the one that ``make m3-package`` writes
(``scripts/derive_package.py rtl/svr_pkg.sv <build>/rtl/svr_pkg.sv --set
M=3``), written into a scratch folder. It is byte for byte the package of
release 2.0's build.

Model
-----

``model_v3/svr_numerics_v3.py`` takes every function of
``model/svr_numerics.py`` that the transforms do not touch and gives the new
``fft32_bitrev`` and ``fft32``, the three-product forms ``product3`` and
``twiddle3`` with the table of ``c``, ``c - s`` and ``c + s``, the split and
the inverse pre-processing in three products, and ``forward_spectrum``,
``inverse_samples`` and ``error_spectrum`` on the new transform.
``model_v3/svr_model_v3.py`` is release 2.0's slice model with those three
steps replaced. It reads a generated ``M = 3`` package, or derives one by
the same command when given none, and refuses any other ``M``.

``python3 -m pytest -q tests/model_v3`` passes its 82 tests, both with the
derived package and with ``SVR_PACKAGE`` naming the scratch copy:

- ``product3`` equals ``a c + b s`` and ``b c - a s`` exactly at all 64
  table indices in both directions, for 3,000 random operands of 18 bits and
  every pair of 16 extreme values (``-2^16`` to ``2^16 - 1``) per index, and
  ``twiddle3`` equals ``twiddle()`` bit for bit at all 32 exponents in both
  directions on 16-bit operands.
- The new split and pre-processing give release 2.0's results, and the
  quarter turn saturates ``-2^15`` and equals ``twiddle(p, 8)``.
- The new order without rounding equals the DFT (within 1e-6).
- At each of the 32 scale masks, forward and inverse, 14 blocks of points
  below 600 stay within a rounding bound carried point by point through the
  stages (a halving adds half an LSB a part, a rounded twiddle ``w'`` adds
  ``|w' - w| |x|`` and half an LSB a part).
- The inverse inverts within the two bounds, unit weights return the input
  within 8 LSB, and the forward spectrum is within 2 LSB of the DFT.
- The committed cases are current, and they keep release 2.0's stimulus.

The tests were seen to fail on two broken copies of the model in a scratch
tree: with ``g`` and ``b`` swapped in the stage 1 exponent, 72 of the 82 fail
(the DFT, the bounds, the cases), and with the inverse's swap of ``c - s``
and ``c + s`` left out, 39 fail.

The three-product form is exact, so it moves no rounding. The radix-2^2
order does. ``python3 model_v3/compare_releases.py`` runs 200 random 8-bit
blocks (uniform, seed 1) through the transform partition, a unit weight,
the inverse transform and the soft output of both releases:

=============================================  ======================
Figure                                         Release 3.0 against 2.0
=============================================  ======================
forward bins that differ                       437 of 6,400
soft samples that differ                       3,487 of 6,400 (54.5%)
soft samples that differ, per block            3 to 25 of 32
largest soft difference                        4 codes
soft samples that differ, engines alone        1,608 of 6,400
=============================================  ======================

The last row feeds release 2.0's spectra to release 3.0's engines. It is
close to the 1,587 of 6,400 that the design review record quotes under V4,
so that figure counts the change of the inverse transform alone. With both
transforms changed, as release 3.0 builds them, about half of the soft
samples differ from release 2.0's model.

The same script measures the transforms against the DFT at mask 0, on 2,000
transforms of random points. The new order rounds fewer products and is
closer:

==========================  =============  =============
Transform, parts below      Release 2.0    Release 3.0
==========================  =============  =============
forward, 128                5.90 (1.366)   3.71 (1.008)
forward, 500                6.92 (1.466)   4.96 (1.148)
inverse, 128                5.64 (1.368)   3.86 (1.010)
inverse, 500                6.31 (1.466)   4.38 (1.152)
==========================  =============  =============

Each entry is the largest distance from the DFT in LSB, with the RMS
distance in parentheses.

Cases
-----

``python3 model_v3/make_cases_v3.py --out tests/cases_v3`` runs release
2.0's case builders (``model/make_cases.py``) on release 3.0's slice model
and writes the same eleven cases in the same formats. The builders reach
the model through their module's ``sm``, which the wrapper replaces with a
copy of ``svr_model`` that holds the new ``SliceModel``, so release 2.0's
generator is used unchanged. Without ``--package`` the wrapper derives the
``M = 3`` package itself, and the first line of every file names the
command. The run takes 2 s. Every ``.in.hex`` is release 2.0's
(``tests/cases_m3``), every output keeps release 2.0's cycle and start bit,
and each run has release 2.0's number of soft outputs (plan, Derivative at
M = 3, Verification). Only the output data and the read data differ.

Schedule
--------

``python3 model_v3/schedule_v3.py --package <scratch>/rtl/svr_pkg.sv``
transcribes the schedule functions of ``svr_pkg``, ``svr_engine_xform``,
``svr_engine_weights`` and ``svr_transform`` and evaluates them with the
latencies that it reads from ``rtl/`` and ``rtl_v3/`` (engine 45, 6 and 6
against 43, 6 and 7, transform 45 and 6 against 43 and 7). On release 2.0's
latencies it repeats every figure of the plan's engine margin table and
weight loop and of its transform schedule, at ``M = 3`` and at ``M = 2``.
It exits non-zero when a rule breaks, which it was seen to do with the
split at 8 cycles (the transform's split sequence takes 64 cycles of 64)
and with the pre-processing at 8 (soft store slack -1).

============================================  ===========  ===========
Engine at ``M = 3``                           Release 2.0  Release 3.0
============================================  ===========  ===========
``STORE_DELAY``                               6            8
soft store slack                              1            1
soft read before the next store write         25           25
error transform read after its store write    36           36
error transform read before the next write    0            0
error spectrum read after its write           6            7
error spectrum kept until its last read       46           45
``Z`` region free before the next block       45           45
``INV_OUT``, ``ERR_OUT``                      119, 215     117, 213
``SPLIT_CALL``, ``ESPEC_READ``                252, 247     251, 246
weight loop                                   319 of 320   319 of 320
``SCHEDULE_OK``                               true         true
============================================  ===========  ===========

=============================================  ===========  ===========
Transform partition at ``M = 3``               Release 2.0  Release 3.0
=============================================  ===========  ===========
``STORE_A_TIME``, ``STORE_B_TIME``             50, 82       48, 80
``SPLIT_TIME``                                 107          105
first spectrum write from its store read       12           13
split sequence, cycles of 64                   62           63
least write margin before the current read     8 (slot 2)   9 (slot 2)
=============================================  ===========  ===========

Every figure is the intended one: store delay 8, soft store slack 1, error
spectrum read 7 and the loop at 319 of 320. The error spectrum reads move to
the even cycles, so the engine's ``Z`` reads are no longer moved a cycle
early. The transform's split has no cycle of latency left.

Word-length study
-----------------

``python3 model_v3/wordlength_study_v3.py --package
<scratch>/rtl/svr_pkg.sv --seeds 10 --jobs 2`` runs release 2.0's study
(``model/wordlength_study.py``, run record *Word-length study*) on both
arithmetics in one run: the same channel, 600 blocks a point with the second
half counted (28,800 symbols), one width varied at a time, and in addition
the package widths on ten channel seeds (7 to 16). It took 165 s for 156
points. Release 2.0's rows at seed 7 are the ones of the earlier study.

At the package widths (``FFT_W`` 16, ``WMUL_W`` 12, ``ESPEC_W`` 12), mean
over the ten seeds with the standard deviation in parentheses:

=====  ==================  ==================  =============  =============
SNR    SER, 2.0            SER, 3.0            MER, 2.0       MER, 3.0
=====  ==================  ==================  =============  =============
18 dB  2.98e-3 (4.4e-4)    2.76e-3 (2.8e-4)    16.36 (0.06)   16.38 (0.05)
22 dB  1.0e-5 (1.7e-5)     1.0e-5 (1.7e-5)     19.93 (0.04)   19.97 (0.04)
30 dB  0                   0                   25.22 (0.05)   25.34 (0.07)
=====  ==================  ==================  =============  =============

On the same channels release 3.0 changes the SER by -2.2e-4 at 18 dB
(-7.6e-4 to +6.3e-4 over the seeds) and by 0 at 22 dB (one symbol either
way), and raises the mean MER by 0.03, 0.03 and 0.12 dB. The MER change of
one seed lies between -0.01 and +0.06 dB at 18 dB and is positive on every
seed at 22 and 30 dB. So release 3.0 is no worse
than release 2.0 within the spread over seeds at any SNR, and the script,
which fails when the mean change is worse than one standard deviation of
release 2.0, passes.

The sweep at seed 7, SER at 18 and 22 dB and MER at 30 dB:

============  ======================  ======================
Width         Release 2.0             Release 3.0
============  ======================  ======================
FFT_W 10      2.1e-2, 5.2e-3, 17.43   2.1e-2, 5.4e-3, 17.45
FFT_W 11      2.8e-3, 0, 25.19        3.1e-3, 3.5e-5, 25.37
FFT_W 12      3.0e-3, 0, 25.31        2.8e-3, 0, 25.34
FFT_W 16      3.0e-3, 0, 25.31        2.8e-3, 0, 25.34
WMUL_W 8      3.2e-3, 3.5e-5, 25.03   3.0e-3, 3.5e-5, 25.09
WMUL_W 10     2.8e-3, 0, 25.25        2.8e-3, 3.5e-5, 25.33
WMUL_W 12     3.0e-3, 0, 25.31        2.8e-3, 0, 25.34
WMUL_W 16     2.9e-3, 3.5e-5, 25.23   3.2e-3, 0, 25.41
ESPEC_W 8     5.1e-3, 1.0e-4, 24.26   5.8e-3, 0, 24.30
ESPEC_W 10    3.4e-3, 3.5e-5, 24.93   3.5e-3, 3.5e-5, 25.02
ESPEC_W 12    3.0e-3, 0, 25.31        2.8e-3, 0, 25.34
ESPEC_W 14    2.5e-3, 0, 25.26        3.0e-3, 0, 25.36
============  ======================  ======================

The widths stay where they are. ``FFT_W`` is flat from 11 bits, ``WMUL_W``
from 10 and ``ESPEC_W`` from 12 in both releases, and a single error at
22 dB (3.5e-5) is within the noise of one seed. Only the study's one
channel was simulated.

Saturation bounds
-----------------

``python3 tests/coverage_v3/saturation_bounds.py`` proves release 3.0's
exclusions as release 2.0's proof does, on the new order and at all 32
scale masks of each transform (the mask that ``svr_fft32`` samples with its
first point). It reads the table from ``rtl_v3/svr_twiddle_rom.sv``, whose
64 entries of ``c``, ``c - s`` and ``c + s`` equal the model's, and without
that file it takes the model's table. Its any-data bounds take, at every
stage, the larger of the halved and the plain butterfly, because two
transforms with different masks can meet in a stage. It also bounds the
input of the quarter turns' negation, which saturates only at ``-2^15``.

Release 3.0's coverage files do not exist yet, so the proof was run on
release 2.0's (``signoff/*_m3.coverage.toml``). Bounds per stage beside
release 2.0's proof on the same files:

============================================  ======================  ======================
Site                                          Release 2.0             Release 3.0, every mask
============================================  ======================  ======================
forward, stage 0 product, any data            363.0                   none
forward, stage 0 negation, whole transform    none                    255 (never -2^15)
forward, stage 1 product, any data            727.0                   725.2
forward, stage 2 product, any data            1,455.6                 1,451.9
spectrum split, any two points                -512 to 511             -512 to 511
inverse pre-processing, any two results       8,679                   8,679
inverse, stage 0 product                      16,040.1                none
inverse, stage 0 negation                     none                    16,043.6 (never -2^15)
inverse, stage 1 product                      31,463.7                31,463.7
inverse, stage 2 product                      46,336.5 (saturates)    46,336.5 (saturates)
error, stage 1 product, any data              727.0                   725.2
error, stage 2 product, any data              1,455.6                 1,451.9
error split, any two points                   -1,024 to 1,024         -1,024 to 1,024
============================================  ======================  ======================

Every bound of release 3.0 is widest at mask 0, the package's. The inverse
transform's stage 1 product keeps release 2.0's 31,463.7 against 32,767,
and its stage 2 products can still saturate, as the engine's saturation
bench shows in release 2.0. The quarter turn of stage 3 of the inverse
transform sees values that earlier saturations may leave at ``-2^15``, in
both releases.

The table indices that release 3.0 reaches differ. No stage 0 reads the
table, stage 1 reads ``2 m (g + 2b)`` (up to 42, with 36 and 42 above 32)
and stage 2 reads the multiples of 8 as before. Entries 33 to 35, 37 to 39, 41, 43 to 47, 49
to 55 and 57 to 63 are never read, which adds 44, 52 and 60 to release
2.0's list and takes 42 out. On release 2.0's files the proof therefore
fails, as it must:

::

    signoff/svr_bin_engine_m3.coverage.toml: twiddle table entry "6'd42:" can be reached
    signoff/svr_transform_m3.coverage.toml: twiddle table entry "6'd42:" can be reached
    signoff/svr_slice_m3.coverage.toml: twiddle table entry "6'd42:" can be reached
    FAIL: 3 exclusions not proved

With ``6'd42:`` taken out of copies of the three files (in a scratch folder),
it passes. It also exits non-zero on a copy of ``rtl_v3/svr_twiddle_rom.sv``
with ``c + s`` of entry 8 raised to 2047 (the entry differs from the
model's), on an engine file that excludes the saturation of
``svr_twiddle_eighth``, and on a coverage file that does not exist, which is
its default until release 3.0's files are written.

Not done
--------

- Release 3.0's coverage files, and the regeneration of the engine's
  saturation bench (``tests/coverage/make_engine_saturation.py``), whose
  expected outputs come from release 2.0's model. Its stimulus aims at the
  stage 2 products through the same exact functional, which the new order
  keeps, but it has not been run on release 3.0.
- No RTL was simulated against the model here.
