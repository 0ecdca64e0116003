Chinquapin-SVR slice plan
=========================

The slice is one of 32 identical equalizer slices of a Stokes-vector
direct-detection receiver. Every 64 cycles it takes an overlap-save block of
64 samples of the three Stokes components (S1, S2, S3), transforms each to 32
frequency bins, applies a three-input complex weight per bin for each of four
real tributaries (XI, XQ, YI, YQ), returns 32 equalized samples of each
tributary and adapts the weights by decision-directed block LMS. It is built
in ASAP7 at 1.0625 GHz (941 ps).

Levels
------

=====================  ===================  =================================  =============
Level                  Module               Instances                          Estimate
=====================  ===================  =================================  =============
Top                    ``svr_slice``        1                                  10,000 cells
Transform partition    ``svr_transform``    ``u_transform``                    21,000 cells
Bin engine partition   ``svr_bin_engine``   ``u_engine_0`` to ``u_engine_3``   23,000 cells
=====================  ===================  =================================  =============

Engine ``t`` serves tributary ``t``: 0 XI, 1 XQ, 2 YI, 3 YQ. The engine is
hardened once and placed four times. Every partition port is registered
inside the partition, on both sides.

Clocks and resets
-----------------

- ``clk``: 941 ps, the only clock of the partitions.
- ``pclk``: APB clock, 10 ns, asynchronous to ``clk``.
- ``rst_n`` and ``presetn`` are asynchronous, active low, and synchronized at
  the top by ``svr_reset_sync`` (asserted at once, released on the third
  edge). Partitions receive the synchronized ``rst_n`` and use it as a
  synchronous reset. Only the reset synchronizers have asynchronous resets.
- In test mode (``test_mode`` high) the synchronizers pass the pins through.
- Clock gates are the ``svr_icg`` wrapper. Its enable is ORed with the local
  reset, and its test enable is ``scan_en``.

Frame schedule
--------------

The frame is ``FRAME_CYCLES = 192/M`` cycles, where ``M`` is the number of
complex multipliers in an engine (``svr_pkg::M``, 3 or 2). A bin slot is
``SLOT_CYCLES = 6/M`` cycles. A free-running frame counter at the top starts
every frame. A block goes through seven frames:

=====  ===========  ===========================================================
Frame  Where        Work
=====  ===========  ===========================================================
F0     transform    S1 and S2 points into the two transform pipelines, then S3
F1     transform    last outputs, split into bins, spectra written by bin
F2     engines      current spectra broadcast, ``Y[k] = sum_i W_i[k] X_i[k]``
F3     engines      inverse transform of ``Y``
F4     engines      overlap-save selection, slicer, soft outputs, error
                    transform
F5     engines      error spectrum ``E[k]``
F6     engines      delayed spectra broadcast, weight update
=====  ===========  ===========================================================

F6 of a block is F2 of the block four frames later. In every slot the update
write of a bin comes after the apply read of the same bin, so the update of
the block whose F2 is in frame ``f`` is first used by the block whose F2 is
in frame ``f + 5``. The frame counter runs through idle frames, so this rule
is counted in frames, not blocks.

Bins are processed in pair order (slot ``s`` holds bin ``slot_bin(s)``: 0, 16,
1, 31, 2, 30, ... 15, 17), because the real-input split and the inverse
pre-processing both combine bins ``k`` and ``32 - k``.

Broadcast timing, in engine-local cycles at the engine's ``spec_data`` port
(cycle 0 is the cycle in which ``frame_start`` is high at the engine):

- delayed spectrum (block in F6) of slot ``s``: cycle ``SLOT_CYCLES*s + SPEC_DEL_CYCLE``
- current spectrum (block in F2) of slot ``s``: cycle ``SLOT_CYCLES*s + SPEC_CUR_CYCLE``,
  so the last current slots fall in the first cycles of the next frame.

The top has ``SPEC_TOP_STAGES`` registers between the transform's
``spec_data`` output and every engine's input, so the transform drives each
word ``SPEC_TOP_STAGES`` cycles earlier. ``frame_start`` reaches all five
partitions in the same cycle.

Number formats
--------------

All values are two's complement integers. ``rnd(v, s)`` is
``(v + 2^(s-1)) >> s`` for ``s > 0`` (arithmetic shift, so halves round up)
and ``v`` for ``s = 0``. ``sat(v, n)`` clamps to ``[-2^(n-1), 2^(n-1) - 1]``.

- Samples: 8 bits. Spectra: 10 bits real and imaginary. Weights: 22-bit
  accumulators, of which the top ``WMUL_W`` bits enter the multipliers.
  Error spectra: ``ESPEC_W`` bits. Transform datapath: ``FFT_W`` bits.
- Bin 0 carries DC in its real part and Nyquist (bin 32) in its imaginary
  part in spectra, weights, products and updates. Its product is two real
  products.
- Twiddles: ``c = floor(1024 cos(theta) + 0.5)``, ``s = floor(1024 sin(theta) + 0.5)``.

Forward transform of one component (``x[0..63]``, 8 bits):

1. ``z[n] = x[2n] + j x[2n+1]``, ``n = 0..31``.
2. 32-point radix-2 decimation-in-frequency transform, stages 0 to 4. In
   stage ``s`` with half size ``h = 16 >> s``, for each pair ``u = a[j]``,
   ``v = a[j + h]`` of a group: ``a[j] = sat(rnd(u + v, d), FFT_W)`` and
   ``a[j + h] = twiddle(sat(rnd(u - v, d), FFT_W), (j mod h) << s)``, where
   ``d`` is bit ``s`` of the stage scaling mask. ``twiddle(p, m)`` with
   ``theta = 2 pi m / 32`` is ``sat(rnd(p.re c + p.im s, 10), FFT_W)`` and
   ``sat(rnd(p.im c - p.re s, 10), FFT_W)`` (forward; the inverse uses
   ``-theta``). Results leave in bit-reversed order.
3. Split, for ``k = 0..32`` with ``Z[32] = Z[0]``: ``A = Z[k] + conj(Z[32-k])``,
   ``B = Z[k] - conj(Z[32-k])``, ``T = W64^k (-j B)`` rounded as a twiddle
   product (``theta = 2 pi k / 64``, kept at full width),
   ``X[k] = sat(rnd(A + T, 1 + SPEC_SHIFT), SPEC_W)``. Bin 0 packs
   ``X[0].re`` and ``X[32].re``.

The reference model gives the exact arithmetic of every step,
including the apply sum, the inverse pre-processing and transform, the
slicer and error transform and the update. Its word-length study sets the
scaling constants in ``svr_pkg``.

Memories
--------

=========  =====  ========================  =====================================
Level      Count  Macro                     Use
=========  =====  ========================  =====================================
engine     3      ``fakeregfile_32x46``     weights of one input, one word a bin
engine     1      ``fakeregfile_64x64``     transform buffer
transform  1      ``fakeregfile_128x64``    block buffer, 4 blocks of 32 words
transform  2      ``fakeregfile_64x64``     transform pipeline working stores
transform  2      ``fakeregfile_128x64``    spectrum arrays, 8 blocks
=========  =====  ========================  =====================================

Each array sits behind ``svr_rf_32x46``, ``svr_rf_64x64`` or
``svr_rf_128x64``, which register every input and the output beside the
macro. A read presented in cycle ``t`` returns data in cycle ``t + 3``. A
write presented in cycle ``t`` is seen by a read presented in cycle ``t + 1``
or later. A read and a write of one word presented in one cycle are never
issued (the model asserts it). Write masks are tied high wherever words are
written whole.

Weight word: bits 21:0 real, 43:22 imaginary, 45:44 written 0. Spectrum
word: component ``i`` in bits ``20i+19:20i``, real part in the low 10 bits.

Partition interfaces
--------------------

The port tables are in the interface specification, section Partition
ports.
