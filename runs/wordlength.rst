Word-length study
=================

We sized the internal word lengths by the method of the reference thesis
(*Implantation en technologie ITGE (VLSI) d'un filtre adaptatif basé sur la
logique floue pour l'égalisation de canaux non linéaires*, section 4.2): the
symbol error rate is simulated against the internal word length with the input
fixed at 8 bits, and the shortest word after which the rate no longer improves
is taken.

Setup
-----

The simulation runs the slice's own fixed-point arithmetic (the transform and
engine functions of the bit-true model) block by block, with each block's
update first used five blocks later. One width is varied at a time, the others
stay at the package values. Shifts follow the width so that the value scale is
unchanged: ``Y_SHIFT`` moves with ``WMUL_W``, and ``ESPEC_SHIFT`` and the step
``MU`` move with ``ESPEC_W``, so the update step stays the same.

- Channel: three PAM-4 tributaries (levels ±20 and ±60) through a three-tap
  ISI filter (0.18, 1, -0.12) and a fixed Stokes-space rotation, white noise
  at the stated SNR, rounded and clipped to 8 bits.
- Weights start at the zero-forcing solution of a rotation 0.05 rad off, with
  16 samples of delay so that the equalizer response fits the overlap-save
  block. ``MU`` is 4 at the package's ``ESPEC_W``.
- 600 blocks per point; the second half is counted (28,800 symbols). SER is the
  symbol error rate. MER is the ratio of symbol power to the mean squared
  distance between soft sample and sent symbol, in dB.

Command::

    python3 model/wordlength_study.py

It runs in about 75 s on two processes.

Results
-------

The study was run again after the update gain (``UPD_GAIN`` = 10) was added,
at commit f7ed766, because with the gain the weights adapt within the 600
blocks. At the package values (``FFT_W`` 16, ``WMUL_W`` 12, ``ESPEC_W`` 12),
SER and MER per SNR:

===========  ============  ============  =============
Width        SER at 18 dB  SER at 22 dB  MER at 30 dB
===========  ============  ============  =============
FFT_W 10     2.1e-2        5.2e-3        17.4 dB
FFT_W 11     2.8e-3        0             25.2 dB
FFT_W 12     3.0e-3        0             25.3 dB
FFT_W 16     3.0e-3        0             25.3 dB
WMUL_W 8     3.2e-3        3.5e-5        25.0 dB
WMUL_W 10    2.8e-3        0             25.2 dB
WMUL_W 12    3.0e-3        0             25.3 dB
WMUL_W 16    2.9e-3        3.5e-5        25.2 dB
ESPEC_W 8    5.1e-3        1.0e-4        24.3 dB
ESPEC_W 10   3.4e-3        3.5e-5        24.9 dB
ESPEC_W 11   3.2e-3        0             25.1 dB
ESPEC_W 12   3.0e-3        0             25.3 dB
ESPEC_W 14   2.5e-3        0             25.3 dB
===========  ============  ============  =============

One error in 28,800 symbols is a rate of 3.5e-5, so single errors at 22 dB
are within the noise of the run. The first run, before the update gain, had
the weights nearly frozen and read a MER floor of about 21 dB; with adaptation
the floor is about 25.3 dB.

Choice
------

- ``WMUL_W`` = 12: MER at 30 dB is flat within 0.1 dB from 10 bits up, and
  12 bits keep a margin for weights that move during adaptation.
- ``FFT_W``: the error rate is flat from 11 bits, so the width is set by the
  rule that an 8-bit full-scale input never saturates the forward transform,
  which needs 14 bits (32 points of at most 128√2). The package keeps 16, which
  also covers the growth of the unscaled inverse transform at full scale.
- ``ESPEC_W`` = 12: with adaptation the error spectrum width now matters, and
  MER at 30 dB rises up to 12 bits and is flat beyond.

No package constant was changed by this study. Only the simple channel above
was simulated.
