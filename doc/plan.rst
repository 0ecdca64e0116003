Chinquapin-SVR slice plan
=========================

The slice is one of the identical equalizer slices of a Stokes-vector
direct-detection receiver. The chip hands the slices overlap-save blocks in
rotation, each with 32 new samples. For each block the slice
transforms the three Stokes components (S1, S2, S3) to 32 frequency bins,
applies a three-input complex weight per bin for each of four real tributaries
(XI, XQ, YI, YQ), returns 32 equalized samples of each tributary and adapts
the weights by decision-directed block LMS. It is built in ASAP7 with
OpenROAD-flow-scripts at 1.0625 GHz (941 ps, the 17 GS/s sample rate divided
by 16).

The fixed-point sizing method and the LMS update follow the reference thesis,
*Implantation en technologie ITGE (VLSI) d'un filtre adaptatif basé sur la
logique floue pour l'égalisation de canaux non linéaires*, sections 4.2 and
3.5.4. Its fuzzy filter is not used.

Levels
------

=====================  ===================  =================================  =============
Level                  Module               Instances                          Estimate
=====================  ===================  =================================  =============
Top                    ``svr_slice``        1                                  10,000 cells
Transform partition    ``svr_transform``    ``u_transform``                    21,000 cells
Bin engine partition   ``svr_bin_engine``   ``u_engine_0`` to ``u_engine_3``   23,000 cells
=====================  ===================  =================================  =============

The engine is hardened once and placed four times, so the estimates give
54,000 unique and about 123,000 placed cells. The partitions came out close to
three times larger (see Partition shapes), about 330,000 placed cells in
all. Engine ``t`` serves tributary ``t``: 0 XI, 1 XQ, 2 YI, 3 YQ. Every
partition port is registered inside the partition at its pin, on both sides.

Data flow
---------

- The transform partition frames the input stream into blocks, keeps up to
  four complete blocks in its block buffer, runs three packed real-input
  64-point forward transforms per block and writes the spectra to its two
  spectrum arrays, where they stay for eight frames.
- The top broadcasts each block's spectra twice on one 60-bit bus, once for
  the apply and once, four frames later, for the update.
- Each engine multiplies the current spectra by its weights, runs the inverse
  transform, keeps the last 32 samples, slices them to PAM-4, sends the soft
  samples and errors to the top, transforms the error and updates its weights
  from the error spectrum and the delayed input spectra.
- The top merges the four soft outputs onto ``out_data``, sums the squared
  errors in four monitors and holds the APB registers.

The frame is ``FRAME_CYCLES = 192/M`` cycles, where ``M`` is the number of
complex multipliers per engine (``svr_pkg::M``). An engine needs 96 products
per block to apply its weights (32 bins by three inputs) and 96 more to update
them, so ``M = 3`` gives a 64-cycle frame, which matches the input rate of one
sample triple a cycle. The RTL supports ``M = 3`` and ``M = 2``. ``M = 4``
would leave a quarter of the multipliers idle, because no frame can be shorter
than the 64 cycles that a block takes to arrive. ``M`` is chosen after the
first synthesis, between 2 and 3, to bring the cell count nearest the
estimate.

The package sets ``M = 2``, which takes one complex multiplier (about 4,400
cells) out of each engine. The run record *Multiplier count* gives the first
synthesis, the decision and the testbench at both values. The frame is then 96
cycles, and a slice takes one block a frame. The chip's slice count follows
from the frame: the 17 GS/s stream brings 32 new samples every 1.88 ns, so 48
slices are needed in rotation at ``M = 2`` (90.4 ns a frame) and 32 at
``M = 3`` (60.2 ns).

Clocks and resets
-----------------

- ``clk`` (941 ps) is the only clock of the partitions.
- ``pclk`` is the APB clock (10 ns), asynchronous to ``clk``. It clocks only
  the APB side of the top.
- ``rst_n`` and ``presetn`` are asynchronous and active low. Each is
  synchronized at the top by ``svr_reset_sync``, which asserts at once and
  releases on the third clock edge. Only these synchronizers have
  asynchronous resets. All other flops have a synchronous reset or none.
- In test mode (``test_mode`` high) the synchronizers pass the pins straight
  through, so that the tester controls both resets.
- Clock gates are the ``svr_icg`` wrapper around the kit's ICG cell. The
  wrapper ORs the local reset into the enable, so a synchronous reset reaches
  the flops behind a closed gate, and its test enable is ``scan_en``.

Modes are ``func`` and ``shift`` (scan shift, every clock at 10 ns).

Frame schedule
--------------

A free-running frame counter at the top starts every frame. ``frame_start``
reaches all five partitions in the same cycle, so one cycle count serves the
whole slice: cycle ``c`` of a frame is the top's ``frame_cycle`` and also the
local frame cycle at every partition port. ``Fn:c`` below is cycle ``c`` of
the block's frame ``Fn``, and a cycle of ``FRAME_CYCLES`` or more falls in the
following frame.

A block moves through seven frames:

=====  ===========  ===========================================================
Frame  Where        Work
=====  ===========  ===========================================================
F0     transform    S1 and S2 into the two transform pipelines, then S3
F1     transform    last transform outputs, split into bins, spectra written
F2     engines      current spectra broadcast, ``Y[k] = sum_i W_i[k] X_i[k]``
F3     engines      inverse transform of ``Y``
F4     engines      overlap-save selection, slicer, soft outputs and errors,
                    error transform
F5     engines      error spectrum ``E[k]``
F6     engines      delayed spectra broadcast, weight update
=====  ===========  ===========================================================

The forward transforms take two frames because bin 0 and every bin pair
(``k``, ``32 - k``) depend on the last input point, and a streaming pipeline
cannot finish and reorder three transforms in the cycles left before the
broadcast. Frames without a complete block are idle. They carry a cleared
valid bit (``frame_valid``) down the same pipeline.

Each bin has a slot of ``SLOT_CYCLES = 6/M`` cycles (2 at ``M = 3``, 3 at
``M = 2``). Bins are processed in pair order, slot ``s`` holding bin
``slot_bin(s)`` (0, 16, 1, 31, 2, 30, and so on to 15, 17), because the split
after the forward transform and the pre-processing before the inverse
transform both combine bins ``k`` and ``32 - k``.

Blocks
~~~~~~

A block is 64 valid samples from the one that carries ``in_start``. Gaps are
allowed. A block whose last sample is on the pins by top frame cycle
``BLOCK_READY_CYCLE`` (``FRAME_CYCLES - 5``, so 59 at ``M = 3`` and 91 at
``M = 2``) can enter F0 in the next frame. At most one block enters F0 in a
frame, oldest first. The interface specification gives the rules for early
starts, a full buffer and a stopped slice.

The transform partition
~~~~~~~~~~~~~~~~~~~~~~~

Times are the transform's local frame cycles of the block's frames. Array
reads are presented in the cycle given and return three cycles later.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Step
     - M = 3
     - M = 2
   * - ``frame_block`` out
     - F0:1
     - F0:1
   * - block buffer reads, words 0 to 31 (S1, S2)
     - F0:1 to F0:32
     - F0:1 to F0:32
   * - block buffer reads, words 0 to 31 (S3)
     - F0:33 to F1:0
     - F0:33 to F0:64
   * - pipeline A input, S1 then S3
     - F0:5 to F0:36, F0:37 to F1:4
     - F0:5 to F0:36, F0:37 to F0:68
   * - pipeline B input, S2
     - F0:5 to F0:36
     - F0:5 to F0:36
   * - store A writes S1 and S2 results, bit-reversed
     - F0:50 to F1:17
     - F0:50 to F0:81
   * - store B writes S3 results, bit-reversed
     - F1:18 to F1:49
     - F0:82 to F1:17
   * - store reads, two per pair in three cycles (both stores)
     - F1:43 to F2:28
     - F1:11 to F1:60
   * - split operations (17 pairs, three components each)
     - F1:47 to F2:33
     - F1:15 to F1:65
   * - spectrum writes, slots 0 and 1
     - F1:55, F1:58
     - F1:23, F1:26
   * - spectrum writes, slots ``2j`` and ``2j+1`` (``j >= 1``)
     - F1:58+3j, F1:59+3j
     - F1:26+3j, F1:27+3j
   * - current read, slot ``s``
     - F2:1+2s
     - F2:1+3s
   * - ``spec_data`` current, slot ``s``
     - F2:5+2s
     - F2:5+3s
   * - delayed read, slot ``s``
     - F5:58+2s
     - F5:90+3s
   * - ``spec_data`` delayed, slot ``s``
     - F5:62+2s
     - F5:94+3s

The split takes the bins in pairs in slot order: pair 0 is bin 0 (``k = 0``
and ``k = 32``, whose real parts are packed), pair 1 is bin 16 and pair
``p > 1`` is bins ``p - 1`` and ``33 - p``. A pair takes three cycles, one
component each, on two split units, one for ``X[k]`` and one for
``X[32-k]``. The store reads wait 25 cycles after the first S3 result,
because pair 2 needs ``Z[31]``, the last result in bit-reversed order.

At ``M = 3`` every slot is written at least 8 cycles before its current read
(slot 2 is the closest, slots 0 and 1 have 10 and 9), and the margin grows by
about half a cycle a slot after that, because the writes come every 1.5 cycles
and the reads every 2. The split sequence takes 62 cycles of the 64-cycle
frame, so it can take one more cycle of latency but not two. At ``M = 2``
every slot is written at least 74 cycles before its current read. The
schedule is checked at elaboration, and the pipeline latencies by assertions
on every block.

The transform's twiddle products in stages 0 and 1 and in the split take
three register stages (``MULT_STAGES = 3``): the half products of the
twiddle's low six and high six bits, their sums with the rounding constant,
then rounding and saturation. So ``svr_fft32`` takes 45 cycles and
``svr_fft_split`` 6. The eighth-turn products of stage 2 keep two stages. The
engine's instances of these modules and its ``svr_ifft_pre`` take three
stages as well (``PAIR_MULT_STAGES``), so there ``svr_fft32`` also takes 45
cycles and ``svr_fft_split`` and ``svr_ifft_pre`` 6 each.

Broadcast timing
~~~~~~~~~~~~~~~~

The top has ``SPEC_TOP_STAGES = 3`` registers between the transform's
``spec_data`` output and the ``spec_data`` input of every engine, on one chain
placed along the spine. At an engine's port:

- the current spectrum of slot ``s`` (block in F2) is in cycle
  ``SLOT_CYCLES*s + SPEC_CUR_CYCLE``, with ``SPEC_CUR_CYCLE = 8``, so the last
  slots fall in the first cycles of the next frame (slots 28 to 31 at ``M = 3``,
  30 and 31 at ``M = 2``);
- the delayed spectrum of slot ``s`` (block in F6) is in cycle
  ``SLOT_CYCLES*s + SPEC_DEL_CYCLE``, with ``SPEC_DEL_CYCLE = 1``.

At ``M = 3`` every cycle carries a word, current on even and delayed on odd
cycles. At ``M = 2`` one cycle in three carries no read and the bus is zero
then. Idle blocks are still read and broadcast, with stale array contents and
``frame_valid`` low. At ``M = 2`` the engine holds the delayed spectrum and
the error spectrum over the three cycles that load a slot's update operands.

The bin engine
~~~~~~~~~~~~~~

Times are cycles of the block's frames at the engine's ports, for slot ``s``
(or word ``i``, point ``n``, output position ``p``, soft sample ``m``).

.. list-table:: Engine schedule at M = 3
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Cycle
   * - current spectrum at ``spec_data``
     - F2:8+2s
   * - apply read, arrays 0 to 2
     - F2:7+2s
   * - apply operands into multipliers 0 to 2
     - F2:10+2s (products in F2:13+2s)
   * - ``Y`` registered
     - F2:14+2s
   * - inverse pre-processing call
     - F2:16+2s
   * - ``Z`` write (half word, buffer words 0 to 31)
     - F2:22+2s, one cycle later while error spectra are written (even
       cycles 24 to 54)
   * - ``Z`` read, word ``i`` (natural pairs)
     - F3:6+2i, one cycle ahead of its nominal cycle, because the error
       spectrum reads take every odd cycle
   * - inverse transform input, point ``n``
     - F3:10+n
   * - inverse output (bit-reversed), position ``p``
     - F3:55+p
   * - ``soft_data`` and ``err_data``, sample ``m``
     - F4:20+m
   * - error transform input, point ``n`` (zero for ``n < 16``)
     - F4:42+n
   * - error transform output, position ``p``
     - F5:23+p, word pairs written on odd ``p``
   * - error spectrum read
     - F5:55+2s
   * - error split call (``X[32]`` of bin 0 one cycle earlier)
     - F5:60+2s
   * - ``E`` into the multiplier hold register
     - F6:2+2s
   * - delayed spectrum at ``spec_data``
     - F6:1+2s
   * - update operands into multipliers 0 to 2
     - F6:3+2s
   * - update read, arrays 0 to 2
     - F6:4+2s
   * - update write, arrays 0 to 2
     - F6:8+2s

One transform pipeline per engine takes 64 input points a frame: the inverse
transform in cycles 10 to 41 and the error transform in cycles 42 to 9 of the
next frame.

At ``M = 2`` the products are dealt to the two multipliers as (apply 0,
apply 1), (apply 2, update 0), (update 1, update 2) in the three cycles of a
slot, so the arrays differ in their cycles:

.. list-table:: Weight array cycles at M = 2
   :header-rows: 1
   :widths: 28 24 24 24

   * - Step
     - Array 0
     - Array 1
     - Array 2
   * - apply read
     - F2:7+3s
     - F2:7+3s
     - F2:8+3s
   * - apply operands
     - F2:10+3s
     - F2:10+3s
     - F2:11+3s
   * - update operands
     - F6:5+3s
     - F6:3+3s
     - F6:3+3s
   * - update read
     - F6:6+3s
     - F6:5+3s
     - F6:6+3s
   * - update write
     - F6:10+3s
     - F6:9+3s
     - F6:10+3s

The other steps at ``M = 2``:

.. list-table:: Engine schedule at M = 2
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Cycle
   * - current spectrum at ``spec_data``
     - F2:8+3s
   * - ``Y`` registered
     - F2:15+3s
   * - inverse pre-processing call
     - F2:18+3s
   * - ``Z`` write
     - F2:24+3s
   * - inverse transform input, point ``n``
     - F3:11+n
   * - inverse output (bit-reversed), position ``p``
     - F3:56+p
   * - ``soft_data`` and ``err_data``, sample ``m``
     - F4:20+m
   * - error transform input, point ``n``
     - F4:43+n
   * - error transform output, position ``p``
     - F4:88+p
   * - error spectrum read
     - F5:86+3s
   * - error split call
     - F5:92+3s
   * - ``E`` into the multiplier hold register
     - F6:2+3s
   * - delayed spectrum at ``spec_data``
     - F6:1+3s

At ``M = 2`` the update products of inputs 1 and 2 for slot ``s`` take the
last cycle of the slot before the one that carries input 0, and their array
reads wait one and two cycles, using the gradient register, which holds a
whole slot. Input 1 then misses its apply read, and input 2 writes after its
apply read, and the loop stays within five frames.

Every engine cycle above is derived in ``svr_engine_xform`` from the
latencies of its three pipelines (45 cycles for ``svr_fft32``, 6 for
``svr_ifft_pre`` and ``svr_fft_split``). The schedule is checked at
elaboration (``SCHEDULE_OK``), and the latencies by assertions on every
block. The soft pairs wait ``STORE_DELAY = 6`` cycles before the soft store at
both ``M``. The margins of the schedule's rules are, in cycles of slack
(0 means that a rule is met exactly):

.. list-table:: Engine schedule margins
   :header-rows: 1
   :widths: 60 20 20

   * - Rule
     - M = 3
     - M = 2
   * - soft output reads a pair after its store write
     - 1
     - 32
   * - soft output reads a pair before the next block's store write
     - 25
     - 26
   * - error transform reads a pair after its store write
     - 36
     - 68
   * - error transform reads a pair before the next block's store write
       (sets ``STORE_DELAY``)
     - 0
     - 0
   * - error spectrum word read after its write
     - 6
     - 71
   * - error spectrum word kept until its last read
     - 46
     - 19
   * - ``Z`` region free before the next block writes it
     - 45
     - 78

At ``M = 3`` the soft store's one cycle means that the steps before the
inverse transform can take one more cycle of latency, but not two without
moving ``SOFT_CYCLE`` and with it ``OUT_LATENCY``. A longer transform
pipeline shortens ``STORE_DELAY`` instead. Every cycle added to the error
transform or to the split comes out of the error spectrum margin.

Update rule and weight loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~

F6 of a block is F2 of the block four frames later. In every slot the update
writes a weight one cycle (``M = 3``) or two to three cycles (``M = 2``)
after the apply read of the same bin, so the apply in F2 sees the weight
before this frame's update. The last write of a frame is presented in cycle 6
(``M = 3``) or 7 (``M = 2``) of the next frame, before that frame's apply
reaches the same bin. The rule is therefore counted in
frames: the update of the block whose F2 is in frame ``f`` is first used by
the block whose F2 is in frame ``f + 5`` or later. At full rate this is the
fifth block after it, as in the reference model. The frame counter runs
through idle frames, so the rule is never counted in blocks.

The weight loop runs from the first apply read of a block to its last update
write:

- ``M = 3``: F2:7 to F6:70, 319 cycles against the bound of 320 (five 64-cycle
  blocks).
- ``M = 2``: F2:7 to F6:103 (arrays 0 and 2), 480 cycles against five 96-cycle
  frames.

The error path is scheduled backward from the update: the split is called
``SPLIT_LATENCY + 1`` cycles before the first update and the error spectrum
is read a slot and three cycles before that. The pipeline latencies
therefore do not enter the loop. The third product stages added one cycle to
the pre-processing, two to each transform and one to the split. The soft
store takes up the inverse transform's two (``STORE_DELAY`` falls from 8 to
6), and the other four come out of the margin between the error transform's
output and the error spectrum read, which falls from 10 to 6 cycles at
``M = 3`` and from 75 to 71 at ``M = 2``. The pre-processing's cycle also
takes the soft store's margin at ``M = 3`` from 2 cycles to 1.

The engine asserts in simulation that the loop is at most five frames.

Number formats
--------------

All values are two's complement integers. ``rnd(v, s)`` is
``(v + 2^(s-1)) >> s`` for ``s > 0`` (arithmetic shift, so halves round up)
and ``v`` for ``s = 0``. ``sat(v, n)`` clamps to ``[-2^(n-1), 2^(n-1) - 1]``.
Complex values are rounded and saturated in the real and imaginary parts
separately. The constants are in the WORD LENGTHS and SCALING sections of
``svr_pkg``.

=====================  ============  ==========================================
Quantity               Bits          Notes
=====================  ============  ==========================================
sample ``x``           8             ``SAMPLE_W``
transform datapath     16            ``FFT_W``, forward, inverse and error
twiddle                12            ``TWIDDLE_W``, ``c = floor(1024 cos(theta) + 0.5)``
spectrum ``X``         10            ``SPEC_W``, real and imaginary
weight ``W``           22            ``WEIGHT_W``, a unit weight is 2^20
multiplier weight      12            ``WMUL_W``, ``wq = W >>> 10`` (floor)
weight step            24            gradient register, clamped
apply output ``Y``     16            ``FFT_W``
soft output            8             ``SAMPLE_W``
slicer error ``e``     10            ``ERR_W``, never saturates
error spectrum ``E``   12            ``ESPEC_W``
monitor sum            32            saturating
=====================  ============  ==========================================

Bin 0 carries DC in its real part and Nyquist (bin 32) in its imaginary part,
in spectra, weights, products and updates. Its product is two real products.

Rounding and saturation points
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model gives the arithmetic bit for bit. These are the points at
which it rounds or saturates, in data-flow order:

1. Forward transform of one component: ``z[n] = x[2n] + j x[2n+1]``, then a
   32-point radix-2 decimation-in-frequency transform. In stage ``s``
   (half size ``h = 16 >> s``) each pair gives
   ``a[j] = sat(rnd(u + v, d), FFT_W)`` and
   ``a[j + h] = twiddle(sat(rnd(u - v, d), FFT_W), (j mod h) << s)``, where
   ``d`` is bit ``s`` of the stage mask (``FWD_SCALE = 0``).
   ``twiddle(p, m)`` multiplies by ``e^(-j 2 pi m / 32)`` (``+`` for the
   inverse) and gives ``sat(rnd(., 10), FFT_W)``. Results leave in
   bit-reversed order.
2. Split, for ``k = 0 .. 32`` with ``Z[32] = Z[0]``:
   ``A = Z[k] + conj(Z[32-k])``, ``B = Z[k] - conj(Z[32-k])``,
   ``T = W64^k (-j B)`` rounded by ``rnd(., 10)`` and not saturated,
   ``X[k] = sat(rnd(A + T, 1 + SPEC_SHIFT), SPEC_W)`` with ``SPEC_SHIFT = 4``.
3. Multiplier weight: ``wq = W >>> (WEIGHT_W - WMUL_W)``, a floor with no
   rounding.
4. Apply: ``Y[k] = sat(rnd(sum_i wq_i X_i, Y_SHIFT), FFT_W)`` with
   ``Y_SHIFT = 10``. The products and the sum are exact.
5. Inverse pre-processing, for ``k = 0 .. 31`` after unpacking bin 0:
   ``A = Y[k] + conj(Y[32-k])``, ``B = Y[k] - conj(Y[32-k])``,
   ``T = e^(+j 2 pi k / 64) (j B)`` rounded by ``rnd(., 10)`` and not
   saturated, ``Z[k] = sat(rnd(A + T, IPRE_SHIFT), FFT_W)`` with
   ``IPRE_SHIFT = 1``.
6. Inverse transform as in step 1, with inverse twiddles and ``INV_SCALE = 0``.
   ``y[2n]`` and ``y[2n+1]`` are the real and imaginary parts of ``z[n]``.
7. Soft output: ``soft[m] = sat(rnd(y[32+m], OUT_SHIFT), SAMPLE_W)`` with
   ``OUT_SHIFT = 1``.
8. Slicer, with the level ``A`` from ``SLICER.LEVEL``: the decision ``d`` is
   3A for ``soft >= 2A``, A for ``0 <= soft < 2A``, -A for
   ``-2A <= soft < 0`` and -3A for ``soft < -2A``. ``e = d - soft`` is exact.
9. Error transform: ``ze[n]`` is zero for ``n < 16`` and
   ``e[2n-32] + j e[2n-31]`` above, transformed as in step 1 with
   ``ERR_SCALE = 0``, then split as in step 2 with ``ESPEC_SHIFT = 2`` and
   saturated to ``ESPEC_W``.
10. Update, with ``mu`` from ``STEP.MU`` and ``X`` the block's own delayed
    spectrum: ``G = E conj(X)`` exact (bin 0 as two real products), then
    ``W = sat(W + rnd(G * 2^UPD_GAIN, mu), WEIGHT_W)`` with ``UPD_GAIN = 10``.
    The step is ``G << (10 - mu)`` for ``mu <= 10`` and ``rnd(G, mu - 10)``
    above. It is clamped to the 24-bit gradient register, which gives exactly
    the saturated weight, because any step of 2^23 or more overflows a 22-bit
    weight either way.
11. Monitor: each soft sample adds ``e^2`` to its tributary's sum, which
    saturates at 2^32 - 1.

Scaling
~~~~~~~

- The forward transform never saturates. An 8-bit block gives at most
  ``32 x 181`` per component at the transform output, well inside
  ``FFT_W``, so no stage halves. After the split, ``X / 2^4`` fits 10 bits:
  the worst sign-matched input reaches -512 only, at DC of an all -128 block.
- ``SPEC_SHIFT``, ``IPRE_SHIFT`` and ``OUT_SHIFT`` (4, 1 and 1) are set so
  that a unit weight (``W = 2^20``, ``wq = 1024``) returns the input scale at
  the soft output. The inverse intermediates stay within about twice the
  output magnitude, so ``INV_SCALE = 0`` is safe.
  The 10-bit spectrum leaves up to about 8 LSB of error per soft sample.
- The slicer error is at most 128 in magnitude for every level, so ``|E|`` is
  at most 4096 before the split. ``ESPEC_SHIFT = 2`` keeps every error
  spectrum inside ``ESPEC_W``. ``ESPEC_SHIFT = 1`` would saturate by 1 LSB,
  only at ``A = 0`` with every error at 128.
- ``UPD_GAIN = 10`` sets the adaptation speed. One update moves a weight error
  ``v`` by ``-alpha v`` with ``alpha = 2^(UPD_GAIN - mu - 21) x 5A^2`` for
  PAM-4 levels of plus or minus A and 3A. The weight that a block uses is five
  frames old, so the loop is stable for ``alpha < 2 sin(pi/18) = 0.35`` and
  does not overshoot below 0.08. With the gain at 10, ``mu = 4`` stays stable
  at full scale (0.24 at ``A = 40``), and ``mu`` from 4 to 6 at ``A = 20`` or
  from 6 to 8 at ``A = 40`` gives ``alpha`` from 0.015 to 0.06. A gain of 11
  would make ``mu = 4`` unstable at ``A = 40``.

Word-length study
~~~~~~~~~~~~~~~~~

The internal widths follow the method of section 4.2 of the reference thesis:
the symbol error rate is simulated against each internal width with the input
fixed at 8 bits, and the shortest width after which it no longer improves is
taken. The run record *Word-length study* gives the channel, the sweep and
the figures. It ran the bit-true model on one PAM-4 Stokes channel at 18, 22
and 30 dB, with ``UPD_GAIN = 10`` so that the weights adapt within the run,
and changed no constant:

- ``WMUL_W = 12``: the modulation error ratio (MER) at 30 dB is flat within
  0.1 dB from 10 bits, and the two more bits leave room for weights that move
  while they adapt.
- ``FFT_W = 16``: the error rate is flat from 11 bits, so the width is set by
  the rule that a full-scale 8-bit block never saturates the forward
  transform (14 bits) and by the growth of the unscaled inverse transform.
- ``ESPEC_W = 12``: the MER at 30 dB rises up to 12 bits and is flat
  beyond.

Only that one channel was simulated.

Memories
--------

All 21 arrays are the kit's two-port register files (one read and one write
port, ``rclk`` and ``wclk`` on ``clk``). Each sits behind ``svr_rf_32x46``,
``svr_rf_64x64`` or ``svr_rf_128x64``, which register every input and the
output beside the macro. A read presented in cycle ``t`` returns data in
cycle ``t + 3``. A write presented in cycle ``t`` is seen by a read presented
in cycle ``t + 1`` or later. A read and a write of one word are never
presented in one cycle, so no design behaviour rests on what the macro returns
then.
The kit gives these arrays a typical Liberty view only, so timing derates
them by 10% and every figure that rests on them is an estimate.

The RTL checks the schedule below in simulation, after the first reset:

- the engine asserts that no weight array and no word of its transform
  buffer is read and written at one word in one cycle, that the apply and the
  update never read in one cycle, that an
  APB weight access meets no block in the engine and that the weight loop is
  at most five frames;
- the transform asserts the same word rule on the block buffer, both
  working stores and both spectrum arrays, and that no port is driven by two
  block sequences in one cycle (a feed, a store write, a split read or a
  spectrum write that starts while the previous one is still active);

.. list-table::
   :header-rows: 1
   :widths: 12 8 22 58

   * - Level
     - Count
     - Macro
     - Use and word
   * - engine
     - 3
     - ``fakeregfile_32x46``
     - weights of input ``i``, word ``k`` for bin ``k``: bits 21:0 real,
       43:22 imaginary, 45:44 written 0
   * - engine
     - 1
     - ``fakeregfile_64x64``
     - transform buffer: words 0 to 31 hold ``Z`` (two regions by block
       parity, word ``i`` holds ``Z[2i]`` low and ``Z[2i+1]`` high, 16-bit
       real and imaginary), words 32 to 63 hold the error spectrum (two
       regions, word ``k`` holds ``Ze[k]`` low and ``Ze[k+16]`` high)
   * - transform
     - 1
     - ``fakeregfile_128x64``
     - block buffer, four slots of 32 words: word ``j`` of a slot holds
       samples ``2j`` (bits 23:0) and ``2j+1`` (bits 47:24) as
       {S3, S2, S1}, bits 63:48 written 0
   * - transform
     - 2
     - ``fakeregfile_64x64``
     - working stores A and B, two regions by block parity, 32 words each
       in bit-reversed order: store A holds ``Z`` of S1 (bits 31:0) and S2
       (bits 63:32), store B ``Z`` of S3 (bits 31:0, upper half 0)
   * - transform
     - 2
     - ``fakeregfile_128x64``
     - spectrum arrays by block parity, four blocks of 32 bins each, eight
       blocks in all: component ``i`` in bits ``20i+19:20i``, real part in
       the low 10 bits, bits 63:60 written 0

Write masks are tied high on every array but the engine's transform buffer,
whose ``Z`` words are written a half at a time.

Accesses per frame
~~~~~~~~~~~~~~~~~~

Every array has one read and one write port. The tables count the accesses
of one frame in steady state at ``M = 3`` (block ``g`` in F0 in frame ``g``
at the transform, and one block in each of F2 to F6 at an engine).

.. list-table:: Engine, M = 3
   :header-rows: 1
   :widths: 22 39 39

   * - Array
     - Reads
     - Writes
   * - each weight array
     - 64: apply of the block in F2 on odd cycles, update of the block in F6
       on even cycles
     - 32: update of the block in F6, even cycles
   * - transform buffer
     - 16 ``Z`` words (block in F3) and 32 error spectrum words (block in F5
       and F6). An error spectrum read keeps its cycle, and a ``Z`` read
       that meets it goes one cycle early.
     - 32 ``Z`` half words (block in F2) and 16 error spectrum words (block in
       F5). An error spectrum write keeps its cycle, and a ``Z`` write that
       meets it waits one cycle.

.. list-table:: Transform, M = 3, frame g
   :header-rows: 1
   :widths: 22 39 39

   * - Array
     - Reads
     - Writes
   * - block buffer
     - c1 to c63: block ``g``. c0: last S3 word of block ``g - 1``
     - filling block, at most every other cycle
   * - store A
     - c43 to c63: block ``g - 1``. c0 to c28: block ``g - 2``
     - c50 to c63: block ``g``. c0 to c17: block ``g - 1``
   * - store B
     - same cycles and words as store A
     - c18 to c49: block ``g - 1``
   * - spectrum array ``g mod 2``
     - odd c1 to c63: current, block ``g - 2``. Even c0 to c56: delayed,
       block ``g - 6``
     - c0 to c40: block ``g - 2``, slots 4 to 31
   * - spectrum array ``(g - 1) mod 2``
     - c58, c60, c62: delayed slots 0 to 2, block ``g - 5``
     - c55 to c62: block ``g - 1``, slots 0 to 3

No array is read and written at one word in one cycle:

- the block buffer reads only complete blocks and writes only the slot being
  filled;
- a store region is written by one block and read by the split. In c43 to
  c49 store B still receives the last S3 results of block ``g - 1`` while the
  split reads that block, but every word is read at least one cycle after its
  write;
- a spectrum word is written once, 8 or more cycles before its first read,
  and rewritten only eight frames after its F0, after its last delayed read
  (F6:56);
- a weight is written one cycle after its apply read and four cycles after
  its update read, while the read port serves other bins;
- an APB weight access reaches an array only while no block is in the engine.

At ``M = 2`` each weight array reads twice and writes once in every
three-cycle slot, and the cycle within the slot (counted from cycle 1, so
that cycle ``c`` is position ``(c - 1) mod 3``) separates the accesses:

=======  ===========  ============  ===========
Array    Apply read   Update read   Write
=======  ===========  ============  ===========
0        0            2             0
1        0            1             2
2        1            2             0
=======  ===========  ============  ===========

The transform and the engine's transform buffer make the same accesses as at
``M = 3``, at the times of the schedule tables, with a third of the read
cycles free.

Resets
------

Each domain has its own reset, and either can be asserted alone. The arrays
are never cleared, so the weights survive every reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every ``clk`` register of the top returns to its reset value: the
       registers of the APB map, the frame counter, the sequencer, the drop
       counters and the monitors. ``STATUS`` reads stopped. The partitions
       clear their framing, valid bits, sequencers and request pipelines,
       and keep their arrays and data registers. Blocks in flight are lost
       and none of their outputs appear after the reset. An F6 cut by the
       reset leaves the bins already written updated and the rest unchanged.
       The APB side stays in operation and answers every access with
       ``pslverr`` until the ``clk`` domain is back.
   * - ``presetn`` alone
     - The APB side returns to idle with ``pready`` and ``pslverr`` low and
       drops its request. An access already taken by the ``clk`` side is
       completed there, so a write in progress takes effect or not. Traffic,
       frames and updates go on.
   * - both
     - Both of the above. The resets may be released in either order.

The frame counter leaves reset eight cycles before frame 0, so frame 0,
cycle 0 begins ``RESET_TO_FRAME = 10`` clk edges after the first edge at
which the synchronizer samples ``rst_n`` high. The partitions leave reset
before their first ``frame_start``. ``CTRL.RUN`` is 0 after the reset, so no
block enters F0 until software sets it.

Minimum lengths
~~~~~~~~~~~~~~~

- ``rst_n``: 48 clk cycles (45.2 ns). The pipelines clear in one cycle, but
  the APB crossing needs more. The ``pclk`` side keeps a flag of the ``clk``
  reset, which falls at most four ``pclk`` edges (40 ns) after ``rst_n``
  falls. A request raised at that edge reaches the ``clk`` side two cycles
  later (1.9 ns), and the ``clk`` side leaves reset three edges after
  ``rst_n`` rises (2.8 ns). The reset must outlast the request, so
  ``rst_n >= 40 + 1.9 - 2.8 = 39.1 ns``, and 48 cycles leave 6 ns. The flag
  also needs at least three ``pclk`` periods (30 ns) to be seen low twice
  when the samples at both ends go metastable.
- ``presetn``: 2 ``pclk`` periods (20 ns). The synchronizer then holds every
  ``pclk`` flop in reset for at least two more edges. A new request cannot
  rise before ``presetn`` length plus three ``pclk`` periods (50 ns), and the
  ``clk`` side finishes and drops an old acknowledge within 10 ns plus
  ``W + 6`` clk cycles, where ``W`` is 8 cycles for a weight access
  (23 ns in all).

Partition resets
~~~~~~~~~~~~~~~~

The top drives each partition's ``rst_n`` from the synchronized ``clk`` reset
through one register on the spine. Each partition registers its ``rst_n`` port
once more before it fans out and uses that copy as a synchronous reset, so a
partition leaves reset one cycle after its ``rst_n`` port rises and two cycles
after the top's own logic. The register keeps the port path short, because a
port that fans out to thousands of reset gates cannot meet its budget.

The transform's input port registers (``in_*``, ``frame_start``,
``frame_run``) take no reset, to keep the reset gate off their port paths.
The sample valid, block start and frame start are cleared behind the
registers by the reset delayed one more cycle, which gives the values that
reset flops would hold. A sample in the first port cycle with ``rst_n`` high
is therefore ignored.

Floorplan
---------

The RTL is frozen at commit 394fb9a. The freeze moved from commit 4219d37 to
96b7e4a because the transform missed setup by 27 ps at SS after routing on
its twiddle products, and from there to 394fb9a because the engine missed it
by 29.2 ps at SS after routing (run record *Closure pass*) on the 17 x 12
twiddle product of its split. Every general twiddle product of both
partitions now takes three register stages (see The transform partition and
Timing corners and margins). The outline is 457.92 x 228.96 um, twice as wide
as tall, derived below from the partitions' measured areas at their
utilization targets. A later RTL change needs a reason from a report, a
review or a failing test.

The data enter on the west, spread to four engines and leave on the east. M7
is vertical and the partitions own M1 to M6, so every east-west signal of the
top runs in a horizontal channel. We therefore put the engines in two rows
around a horizontal spine channel, with the transform in a column to their
west.

::

   +----+---+------------------+---+------------------+----+
   |    |   | engine 0  (R0)   |   | engine 1  (R0)   |    |
   |    | t |  pins on south   |   |  pins on south   |    |
   in ->| r |==================+===+==================|-> out
   |    | a |  spine: broadcast, merge, monitors      |    |
   |    | n |==================+===+==================|    |
   |    | s | engine 2  (MX)   |   | engine 3  (MX)   |    |
   |    |   |  pins on north   |clk|  pins on north   |    |
   +----+---+------------------+---+------------------+----+
                    clk, pclk, APB, scan on south

- The transform's input pins are on its west edge and all its other pins on
  its east edge, at mid-height where the spine meets it.
- Engine pins are on the spine side. The south engines are the same block
  mirrored about x, so all four share one pin order.
- Top cells sit in the channels and in 5 um strips along the west and east
  edges, which hold the port registers.
- Arrays sit at a partition's edge in R0 or MY with their pin edge facing the
  logic, never turned by 90 degrees. In front of each pin edge a 3 um strip is
  held at 50% density for the hold buffers of the array inputs.
- Pins, partitions, arrays, channels and blockages are placed by Tcl scripts
  that find objects by name or master.

Partition shapes
~~~~~~~~~~~~~~~~

Each partition has a one-row margin (1.08 um) between die and core.

- Engine. The three weight arrays (6.08 x 16.8 um) are stacked at mid-height
  on the west edge, pins east. The transform buffer (8.36 x 28.0 um) is on
  the east edge at mid-height, pins west. The multipliers sit between them.
  All 160 pins are on the south edge.
- Transform. The west column holds the block buffer just above the input
  pins, pins east. The east column holds, pins west, the two spectrum arrays
  (8.36 x 33.6 um) above and below the spectrum pins, and the working stores
  just beyond them, store A to the north and store B to the south. The split
  reads the stores and writes the spectrum arrays, so both sit on its way out
  of the transform. With the stores in the west corners (the first full
  pass), their read data ran the length of the west column, which made the
  bundles that the transform's global route could not repair in. The
  transform is as tall as both engine rows and the spine, so its spectrum pins
  meet the spine without a detour.

The core of each partition is its measured area over its utilization target,
where utilization counts cells, taps and arrays over the core. The area is
read from the partition's floorplan database, after the scan swap (0.0729 um2
more a flop, ``DFFHQNx1`` to ``SDFHx1``) and the taps. The shapes are then
chosen so that the width and the height of the outline bind together (see
Outline).

The sizes in the flow come from the floorplan run at ``M = 2`` with 61,005
(engine) and 65,637 (transform) instances, which read 47.7% on both outlines
of that run:

=========  ====================  ======  ====================  ====================
Partition  Cells, taps, arrays   Target  Core                  Die
=========  ====================  ======  ====================  ====================
engine     8,493 um2             50%     161.73 x 105.03 um    163.89 x 107.19 um
transform  9,949 um2             52%     85.374 x 224.10 um    87.534 x 226.26 um
=========  ====================  ======  ====================  ====================

The final placement runs on the RTL of the first freeze (commit 4219d37, run
record *Placement of the partitions*) read 50.6% (engine) and 52.3%
(transform) on these outlines at floorplan, over both targets, while the
strips had 9.5 um of width each against the 5 um they need. The closure pass
(run record *Closure pass*) therefore widened the cores out of the strips'
spare width, by 2.7 um in each engine and 3.51 um in the transform, which
leaves each strip 5.076 um. On the netlists of commit 96b7e4a the floorplan
databases read 49.98% (engine, core 164.43 x 105.03 um) and 51.19%
(transform).

The engine's third product stages (commit 394fb9a) add cells that this core
cannot hold at 50%. The engine's rows and the spine must lie inside the
slice's core (226.80 um high), which leaves room for one more row
(2 x 107.46 + 11.61 = 226.53 um). The engine therefore also takes the width
of the two column channels, which narrow from 11.772 um to 9.45 um, while
the strips stay at 5.076 um (see Outline). The floorplan databases of the
frozen netlists read:

=========  ====================  ====================  ======================  ==========
Partition  Core                  Die                   Utilization, floorplan  Commit
=========  ====================  ====================  ======================  ==========
engine     166.752 x 105.30 um   168.912 x 107.46 um   49.91% (50%)            394fb9a
transform  88.884 x 224.10 um    91.044 x 226.26 um    51.19% (52%)            96b7e4a
=========  ====================  ====================  ======================  ==========

The engine's database has 8,165.4 um2 of cells, 57.4 um2 of taps and
540.5 um2 of arrays over 17,559.0 um2 of core. At 50% it needs
17,526.6 um2, which the one extra row alone (17,320 um2 at most within the
old column channels) does not give. Commit 394fb9a leaves the transform's
RTL as it is, so its figure stands.

The first freeze's placement runs have:

=========  ================  ==================  ======  =====================
Partition  Cells, synthesis  Cells, placed       Flops   Specification's cells
=========  ================  ==================  ======  =====================
engine     62,381            63,573 (8,139 um2)  5,357   46,000
transform  66,669            68,107 (8,764 um2)  5,698   42,000
=========  ================  ==================  ======  =====================

The arrays take 541 um2 of an engine and 1,311 um2 of the transform. The
first synthesis at ``M = 3`` (69,782 and 80,663 cells) had needed
172.8 x 113.4 um and 98.28 x 238.68 um. The partitions are about three times
the estimates of 23,000 and 21,000 cells, and above the specification's cell
settings. Most of it is in the twiddle multipliers (about 5,800 to 6,200
cells each, five in an engine and eight in the transform) and the engine's
complex multipliers (4,300 to 4,500 cells each). The sizes follow the cell
count, and the engine's was refitted for its third product stages (above).

Outline
~~~~~~~

The outline is a rectangle twice as wide as tall. With strip width
``s = 5 um``, column channel width ``c_x``, spine width ``c_y``, engine
``w_E x h_E``, transform ``w_T x h_T`` and the one-row core margin
``r = 1.08 um``:

- the width needs ``W >= 2s + w_T + 2c_x + 2w_E``;
- the height needs ``H >= 2h_E + c_y + 2r`` and
  ``H >= h_T + 2r + 2 x 0.27 um``;
- ``W = 2H``.

The two extra rows (0.27 um each) above the transform are needed because
``place_macro`` moves a block onto its routing tracks. Without them the first
floorplan (228.42 um) pushed the transform out of the core. The channels are
whole sites (0.054 um) and rows (0.27 um), aimed 0.2 um under their figure
for the same move. The spine is aimed under the 12 um limit, which gives
11.61 um (43 rows). The two column channels (transform to west engines, and
between the engine columns) are aimed under 9.7 um, which gives 9.45 um
(175 sites), because the engines take the rest of the width (see Partition
shapes). The floorplan script measures the channels again after the move and
stops if one is wider than 12 um. Width left over goes evenly to the west and
east strips.

==========================  ====================================================
Figure                      Value
==========================  ====================================================
height needed, transform    226.26 + 2 x 1.08 + 2 x 0.27 = 228.96 um
height needed, engines      2 x 107.46 + 11.61 + 2 x 1.08 = 228.69 um
width needed, 5 um strips   2 x 5 + 91.044 + 2 x 9.45 + 2 x 168.912 = 457.77 um
outline                     457.92 x 228.96 um (8,480 sites, 848 rows)
strips                      5.076 um, west and east
==========================  ====================================================

The transform sets the height. Twice the height left 9 um of width to the
strips, which the closure pass gave to the partitions' cores (above), and the
narrower column channels of commit 394fb9a give the engines 2.322 um more
each, so the width now binds as well. The top's first placement, on the
first outlines with 11.772 um column channels, measured:

==========================  =========
Channel                     Width
==========================  =========
transform to west engines   11.772 um
between engine columns      11.790 um
spine                       11.610 um
west strip                  9.558 um
east strip                  9.486 um
==========================  =========

The top's first placement has 8,852 cells and 1,178 um2 of cell area, under
a tenth of the 14,800 um2 of channels, strips and margins that the first
outlines left. The placement on the views of the first freeze's partitions has
the same cell count. The outlines of commit 394fb9a leave 11,641 um2, still
about ten times that cell area. The slice placed with the 9.45 um column
channels routes with no violation and signs off (run record *Second closure
pass*).

The top has no rows under a partition, so a net between the feet of two
channels runs unbuffered along the south edge. Each partition's scan ports
therefore sit at the foot of the channel or strip beside its scan pins, the
test controls beside the reset logic east of ``clk``, and every top net
longer than 60 um gets repeaters after the placement repair.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered at its pin, and partition budgets count
from the partition's own mean register arrival (``at_mean_arrival``). The
top's timing views of a partition include its internal clock latency, which
the top tree balances.

============  ====================  ============================  ==========================
Direction     Partition keeps       Partition SDC                 Top's share
============  ====================  ============================  ==========================
input         150 ps                ``set_input_delay`` 791 ps    763 ps
output        170 ps                ``set_output_delay`` 771 ps   743 ps
============  ====================  ============================  ==========================

The partition keeps 150 ps for the wire from its pin, the input buffer and
the setup of its port register, and 170 ps for the clock to output of its
port register and the wire to its pin. The top's share is the period less
the partition's part and the 28 ps setup uncertainty. Clock skew between the
two registers comes out of the top's share. Long top paths (the broadcast to
the east engines, the outputs of the west engines) get register stages in the
spine, so every top path is one hop of at most one channel length.

On the hold side every output must hold its value for 30 ps after the mean
arrival (``set_output_delay -min -30``), and every input may count on that
(``set_input_delay -min 30``). With a minimum of 0 at both ends, the first
routed engine (run record *First full pass*) left its port registers 18.5 ps
short of hold at FF. The two clock paths behind a port check share no pin,
so the 5% derate acts on the whole latency of both, and the three buffers
that hold needed cost 57 ps of setup at SS in a 150 ps window. The top
reads these figures from the partitions' timing views, and flat timing
checks the real paths.

Outside the shift mode ``scan_en`` and a partition's ``scan_out`` are given
the whole period, because they carry no data there, and repair must not size
cells for them.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The slice budgets are the specification's: 425 ps input delay and 375 ps
output delay, on ``clk`` for the block input and soft output and on ``pclk``
for the APB. They count from the mean clock arrival at the slice's registers,
because the distributor, the merge and the neighbouring slices are balanced to
the same insertion. That leaves ``941 - 425 - 28 = 488 ps`` from a west pin to
its register in the west strip, and ``941 - 375 - 28 = 538 ps`` from an east
strip register's clock to its pin. Counted from the ideal edge instead, an
output register clocked at about 577 ps (derated) would miss by about 126 ps.

Clocks
------

``clk`` enters at the middle of the south edge, climbs the middle channel and
branches along the spine to the five partition clock pins and the top's
registers. The top tree delays each partition pin so that all sinks arrive
together, from the insertion that the partitions' timing views give. Array
clock pins are taken off the tree builder's macro tree. Each is then driven by
its own copy of the leaf buffer that clocks the register driving the array's
read address, on that leaf's input net, because one leaf cannot take the 25 fF
of each array clock pin within 80 ps. In a partition every root buffer is
moved beside its clock pin after the tree is built, so that the pin drives a
short wire.

The top's registers lie along the thin spine, and the tree builder stopped its
H-tree where a level-2 buffer drove eight to ten leaf buffers over 100 to
125 um (168 ps of transition after routing). The top therefore keeps the
builder's leaf buffers and rebuilds every level above them: a buffer beside
each clock pin, groups halved until one holds at most 10 leaves within 70 um,
every leaf at the same depth, and the same number of repeaters on every leg
of a level whose longest leg passes 80 um or one of whose buffers drives more
than 100 um of legs. A repeater that would fall on a partition moves to the
partition's edge that lengthens its leg least. Delay chains in front of the
register tree, the clock gate and each partition pin then match each
partition pin plus its view's mean latency to the mean arrival of the top's
registers (run record *Top clock tree*). Before that, a builder's leaf whose
registers span more than 30 um is split, and a leaf buffer standing more than
10 um from its registers moves to them with its dummy loads, since some pclk
leaf buffers stood 60 um away in the middle channel.

==========================  =========  =====================================
Budget                      Figure     Share
==========================  =========  =====================================
insertion, every corner     595 ps     partition tree 320 ps, top tree
                                       230 ps, 45 ps kept
skew                        100 ps     40 ps inside a partition, 40 ps
                                       between partition pins, 20 ps kept
clock-tree transition       80 ps      at the slow corner, every clock-tree
                                       pin of the base trees
==========================  =========  =====================================

- Insertion is measured from the ``clk`` pin to every flop and array clock
  pin. The 45 ps kept cover corner variation and the ECO's clock buffer
  resizing.
- Skew is the spread of propagated clock arrivals over every flop and array
  of the slice, at one corner and mode, without the OCV derate, which acts in
  the slack checks instead. The top tree keeps a common trunk up the middle
  channel and along the spine and branches late, so the uncommon part of any
  two clock paths stays short.
- The base trees are built to 80 ps of transition at the slow corner, below
  the 120 ps limit of stepping A, because stepping B's 90 ps must then be met
  by resizing clock buffers alone, and resizing cannot cure a slew set by the
  wire or the sink load. Every clock-tree pin is checked against 80 ps before
  the base database is frozen.

Power
-----

- Partitions have M1 and M2 rails, M5 and M6 straps and power pins on M6.
  Over the 32x46 and 64x64 arrays, whose M4 rails of each net are 1.536 um
  apart, 0.12 um M5 straps run every 0.72 um in the engine and every 1.08 um
  in the transform, which routes its signals on M5 too. The 128x64 arrays keep
  their straps every 2.16 um. Beside each array a pair of 0.12 um M5 straps
  runs 1 um into the rows, because the core straps stop at the array's halo
  and the last 5 um of each row were fed from one side.
- The transform fills the slice's height, so the top's nets to the west strip
  (its clock, scan enable, reset and chain, seven nets in all) cross it on M6.
  The transform routes its signals up to M5 only, its abstract has no M6
  obstruction, and the top's M6 straps are laid on the transform's own.
- The top has its own rails and M5 and M6 straps in the channels and strips,
  and M7, M8 and M9 straps across the slice. M7 has a strap of each rail every
  2.16 um, set over each partition from its pins' midline so that every
  crossing with a partition's M6 pin gets V6 cuts. M8 has 1.9 um straps of
  each rail every 5.8 um. The slice's supply pins are its M9 straps.
- The slice is fed by the chip's bumps, which we take as VDD and VSS sites at
  a 50 um pitch for each rail, the rails staggered by 25 um. Under each site
  lies a group of four 1.6 um M9 straps 4 um apart, and the bump's 16 um pad
  feeds each of them at five points 4 um apart. These points are the IR
  sources. M8 and M9 may be at most 2 um wide, so the grid widens by adding
  straps.
- In the first full pass, one 1.6 um M8 strap of each rail every 25 um and
  one M9 strap every 50 um dropped 6.65% (VDD) and 6.81% (VSS) at the
  engines, and the third pass's grid 2.54% and 2.08%. The sign-off analysis
  feeds a partition's current into its M6 pins along the partition's centre
  line, from where it ran sideways on M8 to bump sites 15 um away. The present
  grids are derived in the run record *Power grid and static IR drop* from
  sign-off's own drop scripts on the third pass's databases with only the
  grids rebuilt.

Static IR drop is at most 3% per rail. The drops of the levels add, so the
budget is split as 2.0% in the top (bump sites to the partition pins) and
1.0% inside a partition (its pins to its cells). Each array counts 2 mW
(32x46) or 4 mW (64x64 and 128x64):

=========  =================================  ==========
Level      Arrays                             Power
=========  =================================  ==========
engine     3 x 2 mW + 1 x 4 mW                10 mW
transform  5 x 4 mW                           20 mW
slice      four engines and the transform     60 mW
=========  =================================  ==========

The logic's share comes from the activity of the testbench's workload run.

Timing corners and margins
--------------------------

- Setup at SS (0.63 V, 100 C), hold at SS and FF, with parasitics extracted
  afresh and 5% OCV derate on cells and nets, early and late. The arrays get
  10%, because their view is typical only.
- Setup uncertainty 28 ps. Hold uncertainty 6 ps in stepping A and 10 ps in
  stepping B. The base flow repairs hold to 10 ps of slack.
- Maximum transition 120 ps in stepping A and 90 ps in stepping B.
- SLVT at most 28% of cells. Flops and clock buffers are LVT, logic RVT and
  SLVT.
- Every array input comes from a flop next to the macro and every output goes
  to one. An array input needs about five hold buffers for its 50 ps hold
  time. The chain ends in an ordinary buffer, not a delay cell, so the pin's
  transition stays under 90 ps.

Every level has been routed and judged whole once (run record *First full
pass*). At SS the engine misses setup by 7.3 ps and the transform by 15.5 ps,
the slice meets it on the partitions' views (+14.2 ps), and flat timing reads
-15.5 ps of setup at SS and +0.2 ps of hold at FF. SLVT is 27.1% (engine),
27.3% (transform) and 26.8% over the slice, so about a point is left.

After the repair round the engine misses setup by 3.6 ps on its split's
twiddle product, and the transform by 27 ps on the twiddle products of its
forward transforms (worst in ``u_fft_a`` stage 0) and of its split. The
transform's six general twiddle products therefore take a third register
stage (commit 96b7e4a). The engine kept two stages then, because its miss was
small and its core had no room at 50% for the flops of a third stage.

In the closure pass (run record *Closure pass*), on the RTL of 96b7e4a, the
engine missed setup at SS by 46.9 ps at global route and by 29.2 ps at
sign-off after routing, on four endpoints of its split's 17 x 12 product
(``u_xform/u_split/u_mult``). Its other two-stage products were close behind.
An OpenSTA run outside the flow on the closure pass's global-route database,
which gives the flow's own -46.9 ps, puts 16 of the 21 failing endpoints in
the split's product and 5 in the 18 x 12 product of the inverse
pre-processing (worst -13.8 ps), while the products of the transform's stages
0 and 1 pass with 1.0 and 4.2 ps. All four general twiddle products of the
engine therefore take the third stage as well (commit 394fb9a): stages 0 and
1 of its transform, its split and its inverse pre-processing, with the
schedule above. The engine's die was widened to hold them at 50% (see
Partition shapes).

Each product was synthesized alone with Yosys in the flow's steps (ABC at the
941 ps target) and timed with OpenSTA against the SS libraries, with no wires
and 95 ps of input delay for the launching flop. A stage's figure is the
latest arrival at its flops:

======================================  =======  =======  =======  =====  =======
Product                                 Stage 1  Stage 2  Stage 3  Flops  Area
======================================  =======  =======  =======  =====  =======
16 x 12, two stages                     718 ps   691 ps            144    673 um2
16 x 12, three stages                   596 ps   559 ps   208 ps   250    685 um2
17 x 12 (split), two stages             787 ps   760 ps            156    709 um2
17 x 12 (split), three stages           653 ps   593 ps   62 ps    268    728 um2
18 x 12 (pre-processing), two stages    703 ps   673 ps            162    755 um2
18 x 12 (pre-processing), three stages  666 ps   640 ps   62 ps    280    746 um2
======================================  =======  =======  =======  =====  =======

The worst stage is 122 ps shorter at 16 bits, 134 ps at 17 bits and 37 ps at
18 bits. The third stage of the split and of the pre-processing is wiring
only, because their results are not saturated. Alone, ABC maps the 18-bit
product faster than the 17-bit one, yet in the engine the pre-processing
failed at global route while the 16-bit products passed, so a product timed
alone does not rank the engine's paths. The products were therefore also timed
in the engine's own netlist, from scratch syntheses with the flow's synthesis
step outside its build: one of the RTL of 96b7e4a and one of the RTL of
394fb9a (which differs from the commit in one comment only). The figures are
OpenSTA's latest arrival at each register group, at SS with an ideal clock, no
wires and no input delay:

============================================  ============  ================
Engine instance                               Two stages    Three stages
============================================  ============  ================
``u_xform/u_split/u_mult`` (17 x 12)          826, 787 ps   615, 585, 62 ps
``u_xform/u_pre/u_mult`` (18 x 12)            821, 774 ps   639, 602, 62 ps
``u_xform/u_fft`` stages 0 and 1 (16 x 12)    785, 747 ps   718, 682, 208 ps
============================================  ============  ================

The worst product stage of the engine thus falls from 826 ps to 718 ps before
placement. The two scratch syntheses have 5,419 and 5,911 flops. The engine
built on 394fb9a (run record *Second closure pass*) met setup at global route
(+15.0 ps) and signs off with +8.0 ps at SS, 51.87% routed utilization and
25.27% SLVT.

Test
----

Scan
~~~~

Scan flops replace every flop but the reset synchronizers, which have an
asynchronous reset and no scan twin. The flow swaps the flops after the
floorplan and stitches the chains after global placement, in equal bands
across the longer side of each core, each chain starting at the flop nearest
its ``scan_in`` pin. Chains stay within one clock domain, so no lockup latch
is needed.

=====================  ============  ======================================
Chains                 Clock         Where
=====================  ============  ======================================
0 to 3                 ``clk``       transform
``4t+4`` to ``4t+7``   ``clk``       engine ``t``
20                     ``clk``       top
21                     ``pclk``      top
=====================  ============  ======================================

In ``shift`` mode ``test_mode`` and ``scan_en`` are high, both clocks run at
10 ns and the tester holds both resets high. The clock gates are open while
``scan_en`` is high. In ``func`` mode ``scan_en`` and ``test_mode`` are low.

The flow leaves ``scan_en`` free so that shift paths get hold repair, and the
slice's own SDC holds it at 1 in shift. Sign-off's shift mode reads that SDC
alone, so at sign-off ``scan_en`` and ``test_mode`` are held at 1 by case
analysis in shift, in every slice configuration and in the early runs.

The enable itself is timed by flat timing alone (``scripts/flat_timing.sh``
in shift), which reads ``constraints/svr_slice_shift.sdc`` after the slice's
SDC. That file takes the constant off and times ``scan_en`` from its pin as a
port on both clocks with the slice's 425 ps budget, up to the enables of
every chain, the partitions' ``scan_en`` pins and the top's clock gate. Each
clock's enables are timed against that clock. The two pairs across the
clocks are false paths to the enable pins only, because the tester holds
``scan_en`` for many cycles of both clocks around a switch. Flat timing
reports the enable's worst setup and hold in shift and fails below its
margins. Sign-off does not judge these paths: a crossing there needs a
bound, and the one that would fit shift (a 10 ns period) is above the
specification's 0.941 ns ceiling on every ``set_max_delay``.

Verification
~~~~~~~~~~~~

The reference model (``model/svr_model.py`` with the bit-true arithmetic of
``model/svr_numerics.py``) generates the cases of the slice testbench. The
testbench compares every soft output and every APB read with the model and
runs these cases:

=====================  ===========================================================  ========
Run                    Checks                                                       Finding
=====================  ===========================================================  ========
``workload``           full-rate traffic bit-exact, throughput, activity for power  R1
``gaps``               gaps inside blocks and idle frames, bit-exact                R2
``framing``            early ``in_start``, stopped drops, stray samples, counters
``saturation``         saturating ``Y``, outputs and weights, bit-exact
``stop_restart``       stop in mid-traffic, weight load, read back, restart         R5
``weight_access``      weight access while running, other ``pslverr`` cases
``stop_access``        weight accesses in every cycle around the rise of            R5
                       ``STOPPED``, read back, blocks after
``reset_clk``          ``rst_n`` alone in mid-traffic, access right after           R7
``reset_apb``          ``presetn`` alone in mid-traffic, access right after         R7
``reset_both``         both resets                                                  R7
``reset_in_transfer``  ``rst_n`` in each cycle of an APB transfer                   R4, S2
``monitor``            monitors on, off with the gate closed, reset with it closed  R7
=====================  ===========================================================  ========

Unit testbenches check the transforms, split and inverse pre-processing
against the model bit for bit, with two and with three product stages, the
transform partition (every broadcast word, ``frame_block`` and drop pulse, at
``M = 3`` and ``M = 2``, with a reset in mid-frame), the engine (soft samples,
errors and weights after updates, at both ``M``), the APB crossing with its
register and reset rules, and the monitors. The model has its own tests of the
framing rules, the five-frame rule with an idle frame and the ``pslverr``
cases. The engine and the transform assert their array schedules (see
Memories), which covers R3.

The release build (``make signoff`` from an empty build, finished at f1dcf51,
run record *Sign-off from an empty build*) ran the bench, coverage and
mutants in the sign-off run of every level and stepping, on the RTL of the
freeze commit 394fb9a, which no later commit changes. ``make release`` ran
them again with the release bars. Every level is checked through the slice
testbench, a partition in its place in the slice (``u_engine_0`` to
``u_engine_3``, ``u_transform``). Each of the eleven runs passed in all six
sign-off runs on the RTL, with the RTL's assertions evaluated, and at gate
level on the synthesized and the final netlist of each level, from three
random starts and from all ones. Every run checked the same outputs and APB
operations in each of these simulations:

=====================  ===============  ==================
Run                    Soft outputs     Control operations
=====================  ===============  ==================
``workload``           1,280            802
``gaps``               704              773
``framing``            544              784
``saturation``         256              869
``stop_restart``       608              824
``weight_access``      256              837
``reset_clk``          385              787
``reset_apb``          768              788
``reset_both``         353              786
``reset_in_transfer``  96               829
``monitor``            3,008            808
=====================  ===============  ==================

The build from an empty build folder at daa0730 (run record *Weight access
at the rise of STOPPED, and the hold-buffer count*) ran these eleven runs
and ``stop_access`` (2,208 soft outputs and 971 control operations at
``M = 2``) in the whole sign-off run of every level of both steppings and
of release 2.0, and all twelve passed in each.

The workload takes 96 cycles a block with two multipliers, 192
multiplier-cycles against the slice's bar of 192. All of these runs are at
``M = 2``. The eleven runs last passed at ``M = 3`` on 8bae599, before the
freeze, on a copy with only ``M`` changed and the cases regenerated, and
coverage and mutants have not run at ``M = 3``.

Coverage of the same runs, with the bar of 90% for lines and for branches:

==========  ======================  ====================  ======================
Level       Lines                   Branches              Release run
==========  ======================  ====================  ======================
engine      100% (754 of 754)       100% (271 of 271)     98.9% and 98.5%
transform   100% (550 of 550)       100% (239 of 239)     100% and 100%
slice       99.4% (1,497 of 1,506)  98.6% (573 of 581)    99.4% and 98.6%
==========  ======================  ====================  ======================

Stepping B's runs read the same, since their RTL and bench are stepping A's.
The engine's 100% also counts a second bench of the bin engine, which drives
full-scale weights and spectra into it and saturates the stage 2 twiddle
products, bit-exact against the model. Sign-off does not count that bench at a
release, so the engine's release run reads 98.9% (746 of 754 lines) and 98.5%
(267 of 271 branches), and misses only those saturation arms. The slice misses
them as well, and besides them the test-mode arm of the reset synchronizer,
one arm of the APB side's wait for the acknowledge, the saturation of a
monitor's sum and the default arm of the register decoder. The arms that no
input can reach are excluded, each with its reason: saturation arms whose
inputs are bounded inside the range, 24 twiddle table entries and one arm of
the transform's frame timing, 42 of 427 points in the engine, 43 of 357 in the
transform and 43 of 830 in the slice. ``tests/coverage/saturation_bounds.py``
proves every saturation bound before CI reads the coverage. The split's bound
is exact: its lowest result is -512, the clamp value, so any change to its
rounding or shift will break the proof.

Mutants, with the bars of 26 of 30 drawn over all modules and 14 of 20 in
control logic. A mutant that a proof shows to change no output is replaced
by another draw.

==========  ==================  ==================  ==================
Level       All drawn           Control logic       Proved equivalent
==========  ==================  ==================  ==================
engine      29 of 30 (96.7%)    18 of 20 (90.0%)    2 and 4
transform   28 of 30 (93.3%)    18 of 20 (90.0%)    3 and 2
slice       26 of 30 (86.7%)    16 of 20 (80.0%)    none
==========  ==================  ==================  ==================

The release runs and stepping B's runs read the same. The survivors, with the
reports' lines shortened:

.. list-table::
   :header-rows: 1
   :widths: 10 8 22 38 22

   * - Level
     - Mutant
     - Place
     - Change
     - In the logic of
   * - engine
     - 27, all
     - ``svr_fft_stage.sv:126``
     - ``u_xform.u_fft.g_stage[3].u_stage.group_end`` inverted as the
       condition of ``if (group_end)``
     - ``u_xform.u_fft.g_stage[3].u_stage.flush_inverse``
   * - engine
     - 99, control
     - ``svr_fft_stage.sv:58``
     - ``u_xform.u_fft.g_stage[2].u_stage.butterfly`` stuck at 1 in
       ``butterfly && ((point & 5'(HALF - 1)) == 5'(HALF - 1))``
     - ``u_xform.u_fft.g_stage[2].u_stage.group_end``
   * - engine
     - 113, control
     - ``svr_engine_xform.sv:509``
     - ``pair_valid[stage] <= 1'b0`` inverted
     - ``u_xform.pair_valid``
   * - transform
     - 5, all
     - ``svr_xform_split.sv:255``
     - ``out_phase == 2'd2`` inverted
     - ``u_split.second_bin``
   * - transform
     - 6, all
     - ``svr_xform_frame.sv:70``
     - ``u_frame.releasing`` stuck at 1
     -
   * - transform
     - 99, control
     - ``svr_fft_stage.sv:58``
     - ``(point & 5'(HALF - 1)) == 5'(HALF - 1)`` stuck at 1
     - ``u_fft_b.g_stage[2].u_stage.group_end``
   * - transform
     - 102, control
     - ``svr_xform_split.sv:255``
     - ``out_valid && out_phase == 2'd2`` stuck at 1
     - ``u_split.second_bin``
   * - slice
     - 10, all
     - ``svr_top_regs.sv:266``
     - bit 0 of a constant inverted in ``if (!rst_n)``
     - ``u_regs.wacc_input``
   * - slice
     - 15, all
     - ``svr_xform_split.sv:44``
     - ``u_transform.u_fft_a.g_stage[0].u_stage.rst_n`` stuck at 1 in
       ``if (!rst_n)``
     - ``u_transform.u_split.active``
   * - slice
     - 23, all
     - ``svr_ifft_pre.sv:37``
     - bit 0 of a constant inverted in ``valid_delay <= '0``
     - ``u_engine_1.u_xform.u_pre.valid_delay``
   * - slice
     - 24, all
     - ``svr_xform_feed.sv:85``
     - ``u_transform.u_feed.read_valid[2]`` stuck at 1 in ``if (!rst_n)``
     - ``u_transform.u_feed.fft_a_valid``
   * - slice
     - 100, control
     - ``svr_xform_split.sv:78``
     - ``u_transform.u_fft_a.g_stage[0].u_stage.rst_n`` stuck at 1 as the
       condition of ``if (!rst_n)``
     - ``u_transform.u_split.read_second``
   * - slice
     - 101, control
     - ``svr_engine_xform.sv:509``
     - ``u_engine_2.reset_n`` inverted in ``pair_valid[stage] <= 1'b0``
     - ``u_engine_2.u_xform.pair_valid``
   * - slice
     - 107, control
     - ``svr_xform_bcast.sv:122``
     - ``u_transform.u_bcast.del_array`` stuck at 0 in ``del_array == 1'(a)``
     - ``u_transform.u_bcast.g_array[0].rd_del``
   * - slice
     - 108, control
     - ``svr_xform_feed.sv:41``
     - ``count == 6'd63`` stuck at 0
     - ``u_transform.u_feed.active``

No test catches any of these survivors yet, and the slice's score for all
drawn mutants is at its bar. On RTL older than 96b7e4a, before the transform's
products took their third stage, the eight survivors of the slice's sign-off
run were each simulated beside the unmutated RTL, comparing every slice pin in
every ``clk`` and ``pclk`` cycle of the eleven runs and of three more runs
with 18 ``rst_n`` pulses spread over the frame in mid-traffic (a scratch
comparison, not kept in the repository). Six of them (10, 15, 24, 100, 107 and
108 in that run's numbering) changed no pin in any cycle. Two (23 and 105)
changed only ``out_data`` while ``out_valid`` was low, in the idle frames
after a reset, where the interface specification leaves it undefined. A mutant
that the bench does catch (29) showed a difference in valid data in the same
comparison. The release build lists 101 where that run listed 105, and its
survivors were not compared again. Whether its other seven numbers name the
same mutations as before was not checked either, so that reading does not
cover survivor 101 and stands for the others only as far as they are
unchanged. Idle ``out_data`` after a reset in mid-traffic also differs between
the RTL and sign-off's own reading of it, because idle frames read array words
that no block has written since power-up. The control count varies by one with
the load of the machine, because the equivalence proofs stop after a time
limit.

The release build's own checks also ran the unit benches and the model's
tests on the same RTL, and all passed: the numerics bench at two and at three
product stages, the transform's unit bench at ``M = 3`` and ``M = 2`` (random,
full-rate and reset cases with three seeds each, and two four-state runs at
``M = 3``), the engine's unit bench at ``M = 2`` (11 blocks), the APB crossing
(1,099 checks), the monitors (2,504 checks) and the model's 25 tests. The
engine's unit bench passed at ``M = 3`` on 394fb9a outside the release build.

The own checks that the sign-off command does not make are built and have
each been seen failing on a bad input:

- the scan shift simulation through every chain (``scripts/scan_shift.py``);
- the four-state reset simulation of the slice (``scripts/reset_x.sh``, in CI);
- flat timing across the hierarchy (``scripts/flat_timing.sh``);
- insertion, skew and clock-tree transition over every flop and array clock
  pin of the flat slice (``scripts/clock_tree.sh``);
- SLVT share, utilization, channel widths, hold-buffer area and the IR split
  (``scripts/own_checks.sh``). The hold-buffer area counts the buffers of the
  resizer's hold repair and of the port hold pass, and fails on an inserted
  buffer that no pass of the flow names. In stepping B they also hold the
  location and orientation of every array and partition to the base
  (``scripts/frozen_macros.tcl``).

Each level ends with a repair round on its routed database
(``flow/common/route_repair.tcl`` and ``route_reroute.tcl``), which ORFS's
final report then takes as its own. The round reads the level's extracted
parasitics and the SDC, sizes up the drivers of constant nets (synthesis kept
module boundaries, so a constant inverted inside a twiddle table fans out to
32 loads), puts a buffer behind every input port that meets logic, sizes up
clock buffers whose net is over the clock limit, and repairs slew, setup (to
5 ps) and hold. It removes no buffer and may change at most 6% of the
instances. New and resized cells are legalized with every other cell
locked, the frozen parts are compared, and every signal net is routed again
along its guide. Results are in the run records.

Stepping B
----------

Stepping A tapes out on the base rules. Stepping B's rules raise hold
uncertainty to 10 ps and lower the transition limit to 90 ps, with hold
buffers under 10% of cell area. Both databases are delivered.

Stepping B is an ECO on the signed-off routed database of each level. The
frozen RTL and scripts stay as they are, so that make rebuilds the base
database, and any RTL or test change is a patch in ``eco/`` that make applies
to a copy. The ECO has its own sign-off configuration with the same limits
and a ``[frozen]`` table.

- It may resize and add cells, at most 6% of each partition's instances
  (about 3,800 in an engine and 4,100 in the transform at the placed count
  of the first freeze's RTL).
- Clock buffers may only be resized. Outlines, pins, arrays and the clock
  tree's topology stay.
- Setup must still be met at every corner, and insertion and skew must stay
  within their budgets.

Room for it is kept in the base revision:

- the utilization targets and the 50% strips in front of every array pin
  edge leave space for hold buffers where they are needed;
- the base flow repairs hold to 10 ps of slack, which already covers the
  4 ps of extra uncertainty;
- write masks are tied high wherever a word is written whole, so fewer array
  inputs need hold chains, and every chain ends in an ordinary buffer;
- the clock trees are built to 80 ps;
- hold-buffer area is counted from the base revision, since the array inputs
  need about five buffers each.

The stepping-B ECO (``make <level>-eco``, ``flow/eco.mk``) copies the
signed-off database into a flow variant of its own and runs the base repair
round on it with stepping B's rules: 10 ps of hold uncertainty, 90 ps on every
data path while the clock paths keep 80 ps, and no pin swaps, so that every
change is an added or a resized cell.

Derivative at M = 3
-------------------

The derivative is release 1.0's frozen RTL at ``M = 3``, which takes one
block every 64 cycles, so the chip needs 32 slices instead of 48. It is built
beside release 1.0, whose flow, constraints, configurations and stage stamps
stay as they are.

- ``svr_pkg::M`` is a package localparam, which no define or parameter
  reaches. ``make m3-package`` therefore writes a copy of ``rtl/svr_pkg.sv``
  with only ``M`` changed to ``build/m3/rtl/svr_pkg.sv``
  (``scripts/derive_package.py``), and the derivative reads it in place of
  the package in ``rtl/``.
- The derivative is built once, on stepping B's rules from the start: 10 ps
  of hold uncertainty and 90 ps of transition, with the clock paths held to
  80 ps. There is no ECO. Each level reads one SDC in ``build/m3/constraints``
  that ``flow/m3.mk`` writes from the level's release 1.0 constraints with
  ``constraints/stepping_b.sdc`` after them, as its sign-off reads them. So
  synthesis, the placement stages, the tree hook, the views and the repair
  round all see the same rules. The repair round also takes stepping B's
  transition limit for its own driver sizing and threshold swaps, as the ECO
  does, but keeps the base round's pin swaps.
- ``flow/<level>_m3/config.mk`` includes release 1.0's configuration of the
  level and overrides its sources, its SDC and its floorplan. Each level runs
  in ``build/m3/<level>`` on release 1.0's hooks, module and port names, with
  its own stage stamps, which also hash the generated package and SDC. The
  targets are ``make m3-<level>-synth`` to ``m3-<level>-final`` and
  ``m3-<level>-views``, and ``make m3-build`` builds all three levels to GDS
  and views.

Schedule
~~~~~~~~

At ``M = 3`` the frame matches the block. ``FRAME_CYCLES`` is 64 and
``SLOT_CYCLES`` is 2, so a slice takes one block every 64 cycles (60.2 ns),
the broadcast carries a word in every cycle, and the ``M = 3`` columns of the
schedule tables above are the derivative's cycles. The figures that
verification needs at ``M = 3``, beside release 1.0's:

.. list-table::
   :header-rows: 1
   :widths: 30 20 16 34

   * - Figure
     - ``M = 3``
     - Release 1.0
     - Found from
   * - block period
     - 64 cycles
     - 96 cycles
     - ``bench_block_cycles`` of the workload run
   * - ``FRAME_CYCLES``, ``SLOT_CYCLES``
     - 64, 2
     - 96, 3
     - the generated package
   * - weight loop, first apply read to last update write
     - 319 cycles (F2:7 to F6:70) against 320
     - 480 against 480
     - ``LOOP`` in ``svr_engine_weights``, which asserts at most five
       frames in every RTL run
   * - soft store slack
     - 1 cycle
     - 32 cycles
     - the schedule localparams of ``svr_engine_xform``, whose rules
       ``SCHEDULE_OK`` checks at elaboration
   * - error spectrum read after its write
     - 6 cycles
     - 71 cycles
     - as the soft store
   * - first input sample to first soft output, block without gaps
     - 347 to 410 cycles (326.5 to 385.8 ns)
     - 475 to 570 cycles
     - the model
   * - ``rst_n`` minimum
     - 48 ``clk`` cycles
     - 48 ``clk`` cycles
     - Minimum lengths
   * - ``presetn`` minimum
     - 2 ``pclk`` periods
     - 2 ``pclk`` periods
     - Minimum lengths

A block whose last sample is on the pins in frame cycle ``c`` enters F0 in
the next frame when ``c`` is at most ``BLOCK_READY_CYCLE`` (59), and in the
frame after otherwise. Its first soft sample leaves in cycle
``OUT_LATENCY = 23`` of its F4 frame. For a block sent without gaps the
latency from its first sample is therefore ``406 - c`` cycles for
``c <= 59`` and ``470 - c`` for ``c >= 60``. At one block every 64 cycles
the phase stays the same from block to block, so a slice keeps one latency,
set by where its reset put the frame against the distributor's stream. Gaps
move the last sample and the latency with it (353 to 466 cycles in the
``gaps`` run). Release 1.0's range follows from the same rule with 96-cycle
frames.

Neither reset's minimum length changes with ``M``. The 48 cycles of
``rst_n`` come from the APB crossing and the synchronizers, and the two
periods of ``presetn`` from the crossing and the eight ``clk`` cycles of a
weight access. The top's crossing and register logic does not read ``M``,
and the engine acknowledges a weight access exactly ``WACC_LATENCY = 5``
cycles after its request at either value. The pipelines clear in one cycle,
and the frame counter leaves reset eight cycles before frame 0. The
reset runs at ``M = 3`` use exactly these lengths and pass (see
Verification below).

The block period is the bench's measurement at f209979 (run record *Bench,
coverage and mutants at M = 3*). The loop and the two margins were evaluated
from the localparams of ``svr_engine_weights`` and ``svr_engine_xform`` with
the generated package, in a scratch script that is not kept. The same script
gives the figures of Update rule and weight loop and the first five rows of
the engine's margin table, at both values of ``M``. The latency comes from
the model at b921d5d, with one block sent at each of the 64 phases of the
frame, and the figures of the ``gaps`` run from the model's own run of that
case. The testbench checks every soft output in the cycle that the model
gives, and in the ``workload`` run at ``M = 3``, which passes, every block
takes 404 cycles.

Verification
~~~~~~~~~~~~

The bench, coverage and mutants ran at ``M = 3`` on the frozen RTL for the
first time at f209979, each at five threads (run record *Bench, coverage and
mutants at M = 3*): ``make m3-bench`` (lock, design, bench and mutants of
the slice), ``make m3-coverage`` (the saturation bounds, then coverage of
each level) and the mutants of each partition. The bench reads the
derivative's cases from ``tests/cases_m3``, which ``make m3-cases`` builds
with the model on the generated package. Without ``--package`` the generator
writes release 1.0's cases byte for byte, and the model's 25 tests pass on
both packages.

All eleven runs pass bit-exact against the model. The workload takes 64
cycles a block on three multipliers, 192 multiplier-cycles against the bar of
192. The soft outputs checked per run:

=====================  =========  ===========
Run                    ``M = 3``  Release 1.0
=====================  =========  ===========
``workload``           1,280      1,280
``gaps``               704        704
``framing``            608        544
``saturation``         256        256
``stop_restart``       608        608
``weight_access``      256        256
``reset_clk``          385        385
``reset_apb``          928        768
``reset_both``         353        353
``reset_in_transfer``  96         96
``monitor``            3,104      3,008
=====================  =========  ===========

Coverage, with the bar of 90% for lines and for branches:

==========  ======================  ====================  =====================
Level       Lines                   Branches              Before the exclusions
==========  ======================  ====================  =====================
engine      100% (740 of 740)       100% (267 of 267)     99.2% and 99.3%
transform   100% (544 of 544)       100% (237 of 237)     99.5% and 99.6%
slice       99.4% (1,477 of 1,486)  98.6% (567 of 575)    98.8% and 98.1%
==========  ======================  ====================  =====================

The derivative's coverage files keep release 1.0's exclusions and add three
arms that ``M = 3`` cannot reach, each with the schedule figures that rule it
out:

- the engine's held products (``svr_engine_mac``), because
  ``product_phase(i)`` is zero for every input, so every apply product is
  summed straight from its multiplier;
- the engine's even point read straight from the array
  (``svr_engine_xform``), because the error-spectrum reads take every odd
  frame cycle and the 16 pair reads fall on odd cycles 7 to 37, so each pair
  read moves a cycle early;
- the transform's full-buffer drop (``svr_xform_frame``), because a slot is
  busy for at most 132 cycles and blocks complete at least 64 cycles apart,
  so at most three of the four slots are busy when a block starts.

``tests/coverage/saturation_bounds.py`` proves every saturation and twiddle
table exclusion of the derivative's files first. Those bounds depend on the
word lengths and the twiddle table alone, so they are release 1.0's. The
slice misses the same points as release 1.0's slice.

Mutants, with the bars of 26 of 30 and 14 of 20:

==========  ================  =================  ====================
Level       All drawn         Control logic      Release 1.0
==========  ================  =================  ====================
engine      29 of 30 (2 eq)   18 of 20 (4 eq)    29 of 30, 18 of 20
transform   28 of 30 (3 eq)   16 of 20 (2 eq)    28 of 30, 18 of 20
slice       26 of 30 (1 eq)   16 of 20           26 of 30, 16 of 20
==========  ================  =================  ====================

"eq" counts the mutants that sign-off proved equivalent and replaced. The
draw differs from release 1.0's where the logic differs with ``M``, and the
slice is again exactly at its bar for all drawn mutants. The survivors:

.. list-table::
   :header-rows: 1
   :widths: 12 10 26 52

   * - Level
     - Mutant
     - Place
     - Why no output changes
   * - slice
     - 10
     - ``svr_top_regs.sv:266``
     - ``wacc_input`` resets to 1, but every weight access loads it
   * - slice
     - 16
     - ``svr_xform_split.sv:44``
     - a split cut by ``rst_n`` runs on into a slot that is written again
       before it is read
   * - slice
     - 23
     - ``svr_ifft_pre.sv:37``
     - one spurious valid in engine 1 after each reset, seen only in idle
       ``out_data``
   * - slice
     - 24
     - ``svr_xform_feed.sv:85``
     - extra valid points in pipeline A, which the working store never takes
   * - slice
     - 97
     - ``svr_engine_mac.sv:67``
     - an extra operand load in phase 0, which no update product reads at
       ``M = 3``
   * - slice
     - 101
     - ``svr_xform_split.sv:78``
     - ``read_second`` misses its reset and drains inside the reset
   * - slice
     - 102
     - ``svr_engine_xform.sv:509``
     - a stale soft pair may be stored after a reset, and every entry is
       written again before it is read
   * - slice
     - 109
     - ``svr_xform_bcast.sv:122``
     - array 0 is also read with array 1's delayed reads, and that read is
       never selected
   * - engine
     - 27
     - ``svr_fft_stage.sv:126``
     - the stage 3 flush follows the held direction, which changes only
       after both flush cycles
   * - engine
     - 99
     - ``svr_fft_stage.sv:58``
     - stage 2 flushes in idle cycles, seen only in idle ``out_data`` after
       some resets
   * - engine
     - 111
     - ``svr_bin_engine.sv:116``
     - bit 4 of the grid slot is wrong in one phase of each slot, never
       where a bin 0 flag is decoded
   * - transform
     - 5, 101
     - ``svr_xform_split.sv:255``
     - ``second_bin`` loads early or in every cycle and holds the pair's
       bin when it is used
   * - transform
     - 6
     - ``svr_xform_frame.sv:70``
     - a slot is freed early, which matters only when the buffer is full
   * - transform
     - 98
     - ``svr_fft_stage.sv:58``
     - as engine 99, in pipeline B
   * - transform
     - 104, 108
     - ``svr_xform_bcast.sv:70``, ``:64``
     - the delayed stream's active flag falls a cycle early (104) or stays
       high (108), and at ``M = 3`` the stream fills every frame

Each mutant of the sign-off run's mutated netlist was simulated on the slice
bench beside the unmutated one, comparing every slice output and APB
response in every ``clk`` and ``pclk`` cycle of the eleven cases and of four
scratch cases that sweep the ``rst_n`` fall over all 64 frame cycles in
mid-traffic. That comparison is scratch work and is not kept. Fifteen
survivors changed no pin in any cycle, and two (slice 23 and engine 99)
changed only ``out_data`` while ``out_valid`` was low, where the interface
specification gives it no meaning. No case can make any of them change a
valid output or a read, so no case was added and the bench is unchanged.
Slice 97, engine 111 and transform 104 and 108 are new at ``M = 3``, in
logic whose effect ``M = 3`` takes away, and sign-off's equivalence proof
did not decide them within its time limit.

Not run at ``M = 3`` yet: gate-level simulation, equivalence and the layout
checks, which the derivative's whole sign-off runs make.

First synthesis
~~~~~~~~~~~~~~~

Cells are counted as the sign-off size check counts them, over the
synthesized netlist with its hierarchy expanded and with buffers, ties,
arrays and the top's partitions left out. Counted that way, release 1.0's
netlists of the clean build give exactly the figures of its sign-off runs.
The derivative's figures come from ``make m3-<level>-synth`` at commit
775fa60:

=========  ==========  ============  ======  ==========  ============
Level      Cells, 1.0  Cells, M = 3  Change  Flops, 1.0  Flops, M = 3
=========  ==========  ============  ======  ==========  ============
engine     59,508      62,386        +2,878  5,911       6,049
transform  63,422      63,155        -267    6,624       6,621
top        7,023       6,899         -124
=========  ==========  ============  ======  ==========  ============

The engine's third ``svr_engine_cmul`` has 4,031 cells, and its multiply
stage (``svr_engine_mac``) grows by 4,129 in all, as planned. Its weight
access is 352 cells smaller at ``M = 3`` and its transform control 891, both
of which hold logic for the ``M = 2`` schedule that is not elaborated at
``M = 3``. We have not traced these cells further. The engine therefore grows
by about 2,900 cells rather than the 4,300 of one multiplier. The transform
is not quite unchanged either. Its forward transforms are the same, while its
split loses 242 cells, its broadcast 16 and its own logic 9.

Partition shapes and outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shapes are derived as release 1.0's were (see Floorplan): each core is
the partition's area in its floorplan database over its utilization target,
50% for the engine and 52% for the transform, and the outline is twice as
wide as tall, with the engine rows, the spine and the transform binding its
height and the columns binding its width. The topology, pin sides, array
placement and the top's floorplan script are release 1.0's, so the channels
stay at 9.45 um between columns and 11.61 um in the spine.

The areas come from ``make m3-<level>-floorplan`` at commit 775fa60, on
release 1.0's outlines, after the scan swap and the taps:

=========  ===========  ===========  ========  ================  ===========
Partition  Cells        Arrays       Taps      On 1.0's outline  Core needed
=========  ===========  ===========  ========  ================  ===========
engine     8,544.4 um2  540.5 um2    57.4 um2  52.07%            18,289 um2
transform  8,768.2 um2  1,310.8 um2  83.6 um2  51.02%            19,540 um2
=========  ===========  ===========  ========  ================  ===========

The core needed counts the taps at their density on these outlines (0.33%
of an engine's core, 0.42% of the transform's). As in release 1.0 the
transform is one row shorter than both engine rows and the spine, and the
outline is two rows taller than the transform and its margins, so for an
engine ``h_E`` high:

- ``h_T = 2h_E + 11.61 - 0.27`` um and ``H = h_T + 2 x 1.08 + 2 x 0.27`` um;
- each core width is its needed area over its core height, rounded up to
  whole sites;
- ``W = 2H >= 2 x 5 + w_T + 2 x 9.45 + 2w_E``.

Each row added to the engine adds 1.08 um to ``W`` and takes about 0.43 um
from each engine and 0.22 um from the transform. The width first fits with
strips of at least 5 um at ``h_E = 109.08`` um (404 rows, six more than
release 1.0's), with 0.908 um to spare. As in release 1.0, the spare width
goes to the cores, six sites to each engine and four to the transform,
which leaves the strips at 5.022 um:

==========================  =====================================================
Figure                      Value
==========================  =====================================================
engine                      173.556 x 109.08 um die, core 171.396 x 106.92 um
transform                   88.344 x 229.50 um die, core 86.184 x 227.34 um
height needed, transform    229.50 + 2 x 1.08 + 2 x 0.27 = 232.20 um
height needed, engines      2 x 109.08 + 11.61 + 2 x 1.08 = 231.93 um
width needed, 5 um strips   2 x 5 + 88.344 + 2 x 9.45 + 2 x 173.556 = 464.356 um
outline                     464.40 x 232.20 um (8,600 sites, 860 rows)
strips                      5.022 um, west and east
==========================  =====================================================

The outline is 2.85% larger than release 1.0's 457.92 x 228.96 um. At these
shapes the floorplan databases (commit 55b46c6) read 49.89% for the engine
(8,544.4 um2 of cells, 58.3 um2 of taps and 540.5 um2 of arrays over
18,325.7 um2 of core) and 51.87% for the transform.

The transform's release 1.0 shape (91.044 x 226.26 um) would hold its
``M = 3`` netlist at 51.02%, but it is 3.24 um shorter than the derivative's
engine rows and spine less a row. Keeping it would leave the engines at
107.46 um and widen them to 175.878 um, and the outline would grow to about
471.96 x 235.98 um, 3.3% more than the one above, with 9 um of its height
unused beside the engines. The derivative therefore takes the new transform
shape, whose netlist is rebuilt at ``M = 3`` in any case.

First placement of the engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine was placed at its derived shape with ``make
m3-svr_bin_engine-place`` at commit 55b46c6, and the floorplan check
(``make m3-svr_bin_engine-check`` on the detailed placement) passes every
item: 49.9% at floorplan, the arrays in their orientations with clear halos
and hold-buffer strips, every pin on its edge and below M7, and all 5,983
flops on the four chains. The flow's own figures at SS with ideal clocks,
beside those of release 1.0's clean build:

=========================  =================  ==================
Figure                     Release 1.0        ``M = 3``
=========================  =================  ==================
global placement, setup    -98.5 ps           +10.8 ps
after placement repair     +10.4 ps           +11.2 ps
hold before the tree       -17.1 ps (6 ps)    -21.3 ps (10 ps)
cells, cell area           63,120, 8,190 um2  67,630, 8,726 um2
pins over the limit        173 (120 ps)       356 (90 ps)
=========================  =================  ==================

Hold is repaired after the tree, and the hold figures include each
revision's uncertainty (in parentheses). Of the pins over the transition
limit, 345 are inside the twiddle tables of the engine's forward transform
(168 of the 173 in release 1.0), 7 in its stages at up to 127 ps and 4 on one
general twiddle product at 90.2 ps. In release 1.0 the tree, the route and
the repair round mend them all. At 90 ps twice as many pins are over the
limit, so the derivative's routed engine has yet to show that the same steps
still do.

OpenSTA times every clock pin against the design's limit (90 ps here, 120 ps
in release 1.0) rather than the 80 ps of ``-clock_path``, whichever order
the two commands come in. As in release 1.0, the 80 ps on the clock paths is
therefore held by the tree hooks and the repair round's clock limit, and
judged by the clock-tree check.

Closure and the fixed outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first routed trial left misses in both partitions, and the slice's trial
stopped at global route (run record *Derivative at M = 3: first routed trial
of the partitions*). Each cause got a derivative-only stage input, which
release 1.0 does not read (run record *Derivative at M = 3: closure of the
partitions and the slice*):

- Constant nets. The partitions' tree hook (``flow/m3/cts_post.tcl``) takes
  out every buffer and inverter of a constant and gives the constant's loads
  ties of their own value, at most six to a tie. A tie has one size, and the
  engine's unity twiddle had ties of up to 55 loads.
- Array clock buffers. Release 1.0's hook hangs them on the net of the
  read-address register's leaf; the hook moves a buffer more than 10 um from
  that net to the nearest net of the same tree level, so that no clock net
  is stretched and no repeater unbalances the tree.
- Port-fed registers. They get a buffer before their D pin until they have
  10 ps over the flow's hold margin, as the slice's own hook does at its
  margin.
- Scan order. The slice's stitch is release 1.0's, with each chain's order
  then shortened by 2-opt (``flow/m3/slice_scan_stitch.tcl``). The greedy
  order's 467 um step was the flow's worst setup path by far, and its repair
  at global route took hold buffers out again.
- The slice's repair round repairs hold to 15 ps in its own view rather than
  10 ps, since sign-off read a path from ``scan_en`` 10.5 ps below the
  round's figure. At 20 ps the round needed more changes than its 6%.

Both partitions then passed sign-off whole and with ``--release`` (engine
setup +8.1 ps and hold +0.3 ps, transform +7.3 and +3.0 ps). Their own
clock-tree checks read 47.6 ps (engine) and 40.2 ps (transform) of skew at
SS against the 40 ps share of the slice's 100 ps that this plan gives a
partition (release 1.0: 33.6 and 39.0 ps).

- Engine tree. The engine's leaf clusters are 20 sinks within 20 um rather
  than the tree builder's 30 sinks within 50 um, and the arrays' clock
  buffers are ``BUFx12f`` rather than copies of the ``BUFx24`` leaf
  (``M3_CTS_SETTINGS_svr_bin_engine`` in ``flow/m3.mk``). Its own skew is
  then 37.2 ps at SS. The same clusters did not improve the transform.
- Transform tree. The transform's latest leaves lie in its lower part,
  whose leaf inputs arrive about 25 ps after the upper part's, and every
  branch of its tree holds both early and late leaves. Its tree is balanced
  at the leaves after the derivative's hook has built it: a leaf buffer
  early against the tree's latest sink gets delay buffers in front of it
  (``flow/m3/cts_post_balanced.tcl`` and ``flow/m3/tree_balance.tcl``,
  422a33e). Its own skew is then 34.0 ps at SS, for 170 more clock buffers
  and 2.3 mW.

Built so from an empty build (``make m3-signoff`` at 81c3fcf), the whole
slice's own check read 107.6 ps of skew at SS against the specification's
100 ps, between two of the top's own registers, where the third build read
92.8 ps. The partitions' shares are this plan's budget, and the
specification's 100 ps is judged on the whole slice.

- Top tree. Release 1.0's tree hook builds the top's register trees with
  every leaf at the same depth, but a branch with long legs ends later: the
  top's registers alone spread 107.6 ps. The derivative's slice runs that
  hook with each register tree balanced branch by branch in front of its
  latency balance (``flow/m3/slice_cts_post.tcl``, 197cdbd). Built so on the
  same partitions (the fifth build of the slice), the whole slice reads
  73.7 ps of skew and 583.1 ps of insertion at SS, against 100 ps and
  595 ps; on the balanced transform (the sixth build), 71.5 ps and 578.6 ps.

With both hooks, ``make m3-signoff`` from an empty build at 054358c (the
seventh build) repeats the sixth build exactly, and every own check passes
on it.

The outline is fixed at 464.40 x 232.20 um (107,833.68 um2), the shape
derived above, on which the slice routed. The specification's limits for
the derivative hold it as a goal on ``die_area_um2`` (107,833 to
107,834 um2).

Release 3.0: the lean transform (M = 3)
---------------------------------------

Release 3.0 is release 2.0 with smaller transforms. The general twiddle
products are the largest units of both partitions, so we take one of them
out of every 32-point pipeline and build the others from three real
products instead of four. The ports, their timing and protocol, the frame
schedule, the registers and the throughput are release 2.0's, and so are
the word lengths, the butterflies, the scaling and the bit-reversed output
order of every transform. The revised units are in ``rtl_v3/`` under
release 1.0's module names and ports, and the reference model of the new
arithmetic is ``model_v3/svr_numerics_v3.py`` with its slice model
``model_v3/svr_model_v3.py``, which runs on the generated ``M = 3``
package.

The transform rounds at other points than release 2.0's, so ``out_data``
follows release 3.0's arithmetic and is not bit-exact to release 2.0's
model (design review record, V4). Port timing and protocol are release
2.0's. Release 3.0 is bit-exact to its own model.

Radix-2^2 order
~~~~~~~~~~~~~~~

Every 32-point transform (inverse, error and forward, in the engines and
in the transform partition) keeps release 2.0's five delay-feedback stages
with span ``h = 16 >> s``, and changes only the rotations behind stages 0
and 1:

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Stage
     - Span
     - Rotation after the butterfly
   * - 0
     - 16
     - differences 8 to 15 times ``-j`` (``+j`` for the inverse), the
       others and all sums unchanged
   * - 1
     - 8
     - every output times ``W32^e`` with ``e = m (g + 2b)``
   * - 2
     - 4
     - release 2.0's eighth-turn product of the differences
   * - 3
     - 2
     - release 2.0's quarter turn of the odd differences
   * - 4
     - 1
     - none

Here ``W32 = e^(-j 2 pi / 32)`` forward and its conjugate for the inverse.
In stage 1, ``g`` is 0 for the 16 points that came from stage 0's sums and
1 for those from its differences, ``b`` is 0 for stage 1's sums and 1 for
its differences, and ``m`` (0 to 7) is the point's place in its group of
8. At array index ``i`` of the model this is ``m = i mod 8``,
``b = (i >> 3) mod 2`` and ``g = i >> 4``. The exponent runs from 0 to 21,
and the table is read at index ``2e`` in 64ths of a turn.

The order follows from release 2.0's. Stage 0's difference ``j = m + 8g'``
takes ``W32^j = W32^m (-j)^g'``, and ``W32^m`` is common to the two inputs
of stage 1's butterfly (``j`` and ``j + 8``), so it can move behind that
butterfly and join stage 1's own ``W16^m``. Without rounding both orders
give the same value at every point from stage 2 on.

Stage 0 has no multiplier and no table. Its quarter turn is exact, and its
negation saturates (``-2^15`` becomes ``2^15 - 1``) as stage 3's does.
``e = 0`` is the exact product by 1024.

Three-multiplication products
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a point ``p = (a, b)`` and an entry ``(c, s)`` of release 2.0's table,
``twiddle()`` forms ``re = a c + b s`` and ``im = b c - a s``. Release 3.0
forms the same two sums from three products::

    k  = c (a + b)
    re = k - b (c - s)
    im = k - a (c + s)

For the inverse ``s`` changes sign, so ``c - s`` and ``c + s`` change
places. The sums are exact before the rounding, so every product is
bit-exact to the four-product form. The table (``svr_twiddle_rom``,
generated from the model) holds three values per index, all in
``TWIDDLE_W = 12`` bits:

=================  ==================================  ==================
Value              Range                               Notes
=================  ==================================  ==================
``c``              -1024 to 1024                       release 2.0's cosine
``c - s``          -1448 to 1448                       replaces the sine
``c + s``          -1448 to 1448                       replaces the sine
=================  ==================================  ==================

The pre-add of the data is one bit wider than the product's operands. It
has 17 bits in the 32-point transforms (``FFT_W + 1``) and 18 bits in the
split, whose operands have 17 bits. The pre-processing rotates ``j B``,
whose real part ``-B_im`` reaches ``+2^16``, so its product operands have
18 bits and its pre-add 19, formed from the four inputs in its operand
stage.

=====================  =====================  ============================  ==================
Unit                   Where                  Form                          Latency, 2.0 to 3.0
=====================  =====================  ============================  ==================
``svr_fft32``          engine and transform   stage 0 without product,      45 to 43
                                              stage 1 pre-add cycle and
                                              three product stages
``svr_fft_split``      engine and transform   pre-add cycle ahead of the    6 to 7
                                              product stages
``svr_ifft_pre``       engine                 pre-add in the operand stage  6 to 6
``svr_engine_cmul``    engine                 four products, or three with  3 to 3
                                              the pre-adds in the operand
                                              stage
=====================  =====================  ============================  ==================

The weight product was to keep the four-product form unless the
three-product variant synthesized to fewer cells. Both of its operands are
data, so the variant needs three pre-adds and operands a bit wider. For a
weight ``a`` and a spectrum ``b``, with ``k = b_re (a_re + a_im)``:

- the apply forms ``a b = (k - a_im (b_re + b_im), k + a_re (b_im - b_re))``;
- the update forms ``a conj(b) = (k - a_im (b_re - b_im), k - a_re (b_re +
  b_im))``, subtracting its second product because ``-(b_re + b_im)``
  would need one more bit at ``b = -2^9 (1 + j)``;
- bin 0 clears ``k`` and routes the two real products through the other
  two multipliers.

All three are exact. The three-product form synthesized to 11,742 cells in
the engine's three weight products against 12,990 for the four-product
form (run record *Release 3.0: synthesis counts at the area gate*), so
release 3.0 takes it.

Rounding and saturation points of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The points of Rounding and saturation points hold in release 3.0 with one
change, the 32-point transform of steps 1, 6 and 9. In stage ``s`` each
pair still gives ``a[j] = sat(rnd(u + v, d), FFT_W)`` and the difference
``sat(rnd(u - v, d), FFT_W)``, with ``d`` bit ``s`` of the stage mask. Then:

- Stage 0 has no product and rounds only in its butterfly. Differences 8
  to 15 take the quarter turn with the saturating negation.
- Stage 1 gives ``twiddle(., m (g + 2b))`` on both outputs of every
  butterfly, ``sat(rnd(., 10), FFT_W)`` as in release 2.0, now also on the
  sums of the differences' half (``g = 1``).
- Stages 2 to 4 are release 2.0's.

The split (step 2) and the inverse pre-processing (step 5) compute the
same ``T`` from three products and round it as before. The apply, the
soft output, the slicer, the update and the monitor are unchanged. The
model gives the new transform as ``fft32_bitrev`` in
``model_v3/svr_numerics_v3.py``.

Schedule at M = 3
~~~~~~~~~~~~~~~~~

The engine's schedule functions in ``svr_engine_xform`` take the new
latencies (``FFT_LATENCY = 43``, ``PRE_LATENCY = 6``,
``SPLIT_LATENCY = 7``). The error transform still starts 96 cycles after
the inverse transform, so the soft store keeps its slack and
``STORE_DELAY`` takes up the two cycles that the transform saves. The split
is scheduled backward from the update, so the error spectrum read moves a
cycle earlier and gains the transform's two cycles less the split's one.
Nothing before the inverse transform changes.

.. list-table:: Engine schedule figures at M = 3
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure
     - Release 2.0
     - Release 3.0
     - Rule
   * - ``STORE_DELAY``
     - 6
     - 8
     - sets the error transform's read before the next store write (0)
   * - soft output reads a pair after its store write
     - 1
     - 1
     - slack at least 0
   * - error spectrum word read after its write
     - 6
     - 7
     - slack at least 0
   * - error spectrum word kept until its last read
     - 46
     - 45
     - slack at least 0
   * - weight loop, first apply read to last update write
     - 319 of 320
     - 319 of 320
     - five frames
   * - ``SCHEDULE_OK``
     - true
     - true
     - checked at elaboration

The other margins of the engine's table (25, 36, 0 and 45 cycles) are
unchanged. The weight loop does not depend on the transform latencies, and
the weight product keeps its three cycles, so the update writes stay in
their cycles. These steps of the engine's schedule move:

======================================  =================  =================
Step                                    Release 2.0        Release 3.0
======================================  =================  =================
inverse output, position ``p``          F3:55+p            F3:53+p
error transform output, position ``p``  F5:23+p            F5:21+p
error spectrum read                     F5:55+2s           F5:54+2s
error split call                        F5:60+2s           F5:59+2s
``Z`` read, word ``i``                  F3:6+2i            F3:7+2i
``Z`` write put off a cycle             even, 24 to 54     even, 22 to 52
======================================  =================  =================

The error spectrum reads now fall on every even cycle, so the ``Z`` pair
reads of the inverse transform, on odd cycles, keep their nominal cycle
and are never moved a cycle early. The ``E`` hold register, the delayed
spectrum and the update operands keep their cycles (F6:2+2s, F6:1+2s and
F6:3+2s).

In the transform partition ``svr_transform`` derives its sequencer times
from ``FFT_LATENCY`` and ``SPLIT_LATENCY`` (now 43 and 7), and
``svr_xform_split`` delays its results by ``SPLIT_LATENCY``. Nothing else
in the partition reads either latency. The stores and the split move two
cycles earlier and the spectrum writes one:

============================================  ======================  ======================
Step                                          Release 2.0             Release 3.0
============================================  ======================  ======================
store A writes S1 and S2 results              F0:50 to F1:17          F0:48 to F1:15
store B writes S3 results                     F1:18 to F1:49          F1:16 to F1:47
store reads                                   F1:43 to F2:28          F1:41 to F2:26
split operations                              F1:47 to F2:33          F1:45 to F2:31
spectrum writes, slots 0 and 1                F1:55, F1:58            F1:54, F1:57
spectrum writes, slots ``2j``, ``2j+1``       F1:58+3j, F1:59+3j      F1:57+3j, F1:58+3j
============================================  ======================  ======================

Every slot is then written at least 9 cycles before its current read
(slot 2 is the closest). The split sequence takes 63 cycles of the 64-cycle
frame, so the split can take no further cycle of latency. The frames of the
three sequencer times (``STORE_A_TIME`` 48, ``STORE_B_TIME`` 80 and
``SPLIT_TIME`` 105) and their frame cycles (48, 16 and 41, all 2 or more)
keep the block and parity decodes of release 2.0.

The figures above come from ``model_v3/schedule_v3.py``, which transcribes
the schedule functions of ``svr_pkg``, ``svr_engine_xform``,
``svr_engine_weights`` and ``svr_transform`` and evaluates them with the
latencies of ``rtl/`` and ``rtl_v3/`` on the generated package. On release
2.0's latencies it gives every figure of Update rule and weight loop, the
engine's margin table and The transform partition at both values of ``M``.
The run record *Release 3.0: model, word lengths and bounds of the lean
transform* gives the command and the commit.

Partition shapes and candidate outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 sizes its partitions as release 2.0 does (see Derivative at
M = 3, Partition shapes and outline). Each core is the partition's area in
its floorplan database, after the scan swap and the taps, over its target,
50% for the engine and 52% for the transform, with the taps counted at
their density. The topology, pin sides, array placement and channels are
release 2.0's. The transform is one row shorter than both engine rows and
the spine, the outline is two rows taller than the transform and its
margins and twice as wide as tall, the column channels are 9.45 um and the
spine 11.61 um, and the west and east strips keep at least 5 um.

On release 2.0's outlines the release 3.0 netlists have 7,401.3 um2 of
cells, 540.5 um2 of arrays and 58.3 um2 of taps in the engine, and
6,856.1 um2, 1,310.8 um2 and 84.8 um2 in the transform, so the cores need
15,985 um2 and 15,837 um2. The width first fits at an engine height of
101.25 um, 29 rows lower than release 2.0's, with 0.152 um to spare. That
spare gives each engine one more site and leaves the strips at 5.022 um.

=========  ===================  ===================  ======================
Partition  Die                  Core                 Utilization, floorplan
=========  ===================  ===================  ======================
engine     163.566 x 101.25 um  161.406 x 99.09 um   49.98% (50%)
transform  77.004 x 213.84 um   74.844 x 211.68 um   51.98% (52%)
=========  ===================  ===================  ======================

==========================  =========================================================
Figure                      Value
==========================  =========================================================
height needed, transform    213.84 + 2 x 1.08 + 2 x 0.27 = 216.54 um
height needed, engines      2 x 101.25 + 11.61 + 2 x 1.08 = 216.27 um
width needed, 5 um strips   2 x 5 + 77.004 + 2 x 9.45 + 2 x 163.566 = 433.036 um
candidate outline           433.08 x 216.54 um (8,020 sites, 802 rows), 93,779.1 um2
strips                      5.022 um, west and east
==========================  =========================================================

The candidate outline is 13.0% smaller than release 2.0's 464.40 x
232.20 um. One engine row less would need 434.008 um of width in a
432.00 um outline. The outline is fixed only after the partitions' power
and drop have been measured on their routed trial and the slice's drop
estimated from them. On the first routed trial the estimate puts the
top's drop at 1.96% on VSS against its 2.0% share, so the slice's own drop
must be measured on its routed trial before the outline is fixed (run
record *Release 3.0: floorplan and first routed trial of the partitions*).

Verification of the arithmetic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model's tests (``tests/model_v3``) check the three-product form bit for
bit against ``twiddle()`` at every table index in both directions, the new
transform against the DFT within its rounding bound at all 32 scale masks,
and the slice model against its committed cases in ``tests/cases_v3``
(``model_v3/make_cases_v3.py``), which keep release 2.0's stimulus. The
word-length study, run again on the new order at release 2.0's widths,
gives an error rate and an output MER no worse than release 2.0's within
the spread over channel seeds. The saturation-bounds proof
(``tests/coverage_v3/saturation_bounds.py``) runs on the new order at every
scale mask. It gives the inverse transform's products release 2.0's bounds
and the forward and error transforms slightly smaller ones, and stage 1 of
every transform now reads table entry 42. That run record gives the
figures.

The unit benches (``tests/unit_v3/run_units.sh``) compare the 32-point
transform at all 32 scale masks in both directions, the two splits, the
pre-processing, the twiddle product at every table index and the weight
product with the model bit for bit, each at the latency above, and the
weight product also with the four-product form on every product. The
locked slice bench runs its eleven cases from ``tests/cases_v3`` at every
level, with coverage and mutants (run record *Release 3.0: bench, coverage
and mutants at every level*).
