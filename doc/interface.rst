Chinquapin-SVR slice interface
==============================

Slice ports
-----------

==============================  ===  =====  =====  =====  ==============================================
Port                            Dir  Width  Clock  Edge   Function
==============================  ===  =====  =====  =====  ==============================================
``clk``                         in   1             south  main clock, 941 ps
``rst_n``                       in   1      async  south  main reset, active low
``in_valid``                    in   1      clk    west   sample valid
``in_start``                    in   1      clk    west   first sample of a block
``in_data``                     in   24     clk    west   {S3, S2, S1}, 8 bits each
``out_valid``                   out  1      clk    east   soft sample valid
``out_start``                   out  1      clk    east   first soft sample of a block
``out_data``                    out  32     clk    east   tributary ``t`` in bits ``8t+7:8t``
``pclk``                        in   1             south  APB clock, 10 ns
``presetn``                     in   1      async  south  APB reset, active low
``paddr``                       in   12     pclk   south  APB4
``psel``, ``penable``,          in   1      pclk   south  APB4
``pwrite``
``pwdata``                      in   32     pclk   south  APB4
``pstrb``                       in   4      pclk   south  APB4
``pprot``                       in   3      pclk   south  APB4, ignored
``prdata``                      out  32     pclk   south  APB4
``pready``, ``pslverr``         out  1      pclk   south  APB4
``scan_en``                     in   1             south  scan shift enable
``test_mode``                   in   1             south  test mode
``scan_in``                     in   22            south  scan chain inputs
``scan_out``                    out  22            south  scan chain outputs
==============================  ===  =====  =====  =====  ==============================================

Scan chains: 0 to 3 transform, ``4t+4`` to ``4t+7`` engine ``t``, 20 top
``clk`` domain, 21 top ``pclk`` domain.

Block input
-----------

A block is the sample with ``in_start`` and ``in_valid`` high and the next 63
samples with ``in_valid`` high. Gaps (``in_valid`` low) are allowed anywhere.
Samples 0 to 31 overlap the previous block and samples 32 to 63 are new.
``in_start`` with ``in_valid`` low is ignored.

- A block whose last sample is on the pins by frame cycle
  ``BLOCK_READY_CYCLE`` (top frame cycles) enters F0 in the next frame;
  otherwise one frame later.
- ``in_start`` before a block has 64 samples drops the partial block and
  counts it in ``DROP_EARLY``. The new block starts.
- A block whose ``in_start`` arrives while the block buffer is full is
  dropped and counted in ``DROP_FULL``.
- While the slice is stopped, a block is dropped at its ``in_start`` and
  counted in ``DROP_STOPPED``.
- Samples with ``in_valid`` high that belong to no block are ignored.

Soft output
-----------

A block's 32 soft samples leave on 32 consecutive cycles, ``out_start`` on
the first, starting ``OUT_LATENCY`` cycles after the top frame start of the
block's F4. Sample ``m`` is output sample ``32 + m`` of the block's inverse
transform. All four tributaries leave together.

APB registers
-------------

Every register is in the ``clk`` domain and is reached through the
request and acknowledge handshake. Registers are 32 bits and are written
whole.

======  ================  ======  ===========  ==============================================
Offset  Name              Access  Reset        Fields
======  ================  ======  ===========  ==============================================
0x000   ``ID``            RO      0x53565231
0x004   ``CTRL``          RW      0            [0] ``RUN``
0x008   ``STATUS``        RO      0x1          [0] ``STOPPED``, [1] ``RUNNING``
0x00C   ``SLICER``        RW      0            [6:0] ``LEVEL``, the slicer level ``A``
0x010   ``STEP``          RW      0            [3:0] ``MU``, the update step ``2^-MU``
0x014   ``MON_CTRL``      RW      0            [0] ``ENABLE``, [11:8] ``LOG2_FRAMES``
0x018   ``DROP_EARLY``    RW      0            [15:0] count, saturating; a write clears it
0x01C   ``DROP_FULL``     RW      0            [15:0] count, saturating; a write clears it
0x020   ``DROP_STOPPED``  RW      0            [15:0] count, saturating; a write clears it
0x030   ``MON_RESULT0``   RO      0            error power of tributary 0, saturating
0x034   ``MON_RESULT1``   RO      0            tributary 1
0x038   ``MON_RESULT2``   RO      0            tributary 2
0x03C   ``MON_RESULT3``   RO      0            tributary 3
0x040   ``MON_COUNT``     RO      0            [15:0] completed windows, wrapping
0x400   ``WEIGHT``        RW      not reset    768 words, see below
======  ================  ======  ===========  ==============================================

Weight word ``((engine*3 + input)*32 + bin)*2 + part`` is at offset
``0x400 + 4 * index``: ``part`` 0 is the real and 1 the imaginary part, in
bits [21:0], read back sign-extended. Weights can be read and written only
while ``STATUS.STOPPED`` is 1. Arrays are not cleared by reset, so software
loads every weight before the first run.

An access completes with ``pslverr`` and has no effect when:

- the address is not in the table (reads return 0);
- it writes a read-only register;
- it writes with ``pstrb`` other than 0xF;
- it reaches a weight while ``STATUS.STOPPED`` is 0;
- the ``clk`` domain is in reset, or enters reset while the access waits.

Registers are reset by ``rst_n``, so a register write cut by a ``clk`` reset
leaves the reset value. Weights are not reset: a weight write whose request
reached the ``clk`` domain before ``rst_n`` fell can already be in the array
when the access ends with ``pslverr``. The weight then holds either its old
or its new value, and software must write it again. An access that starts
while the ``clk`` domain is in reset never has an effect.

Run and stop
------------

``CTRL.RUN`` is sampled at every frame start. ``SLICER``, ``STEP`` and
``MON_CTRL`` are also sampled at frame starts, and each frame's work uses the
values sampled at its start. A write that reaches the ``clk`` domain before a
frame start takes effect in that frame.

After ``RUN`` is cleared, no new block enters F0, blocks are dropped at
``in_start``, and ``STATUS.STOPPED`` rises after the last F6 weight write of
the last block has completed. Setting ``RUN`` again empties the block buffer,
and blocks are accepted from the next ``in_start``.

Error-power monitors
--------------------

With ``MON_CTRL.ENABLE`` set, each monitor sums the squared slicer error of
every soft sample of its tributary over windows of ``2^LOG2_FRAMES`` frames,
counted at the top's frame starts from the first frame start with
``ENABLE`` set. A block's errors count in the window that holds the start of
its F4. At the end of each window the sum (saturated at 0xFFFFFFFF) goes to
``MON_RESULTt``, ``MON_COUNT`` increments and the sum restarts. With
``ENABLE`` clear the monitors are clock-gated and hold their results.

Partition ports
---------------

``svr_transform``:

=====================  ===  =====  ================================================
Port                   Dir  Width  Function
=====================  ===  =====  ================================================
``clk``                in   1
``rst_n``              in   1      synchronous reset, active low
``scan_en``            in   1
``scan_in``            in   4
``scan_out``           out  4
``in_valid``           in   1      sample stream, two top stages after the pins
``in_start``           in   1
``in_data``            in   24
``frame_start``        in   1      high in local cycle 0 of every frame
``frame_run``          in   1      run state, changes only with ``frame_start``
``frame_block``        out  1      one-cycle pulse in local cycle 1 of a frame
                                   whose F0 carries a block
``spec_data``          out  60     spectrum broadcast
``stat_drop_early``    out  1      one-cycle pulse per partial block dropped
``stat_drop_full``     out  1      one-cycle pulse per block dropped, buffer full
``stat_drop_stopped``  out  1      one-cycle pulse per block dropped while stopped
=====================  ===  =====  ================================================

``svr_bin_engine``:

=====================  ===  =====  ================================================
Port                   Dir  Width  Function
=====================  ===  =====  ================================================
``clk``                in   1
``rst_n``              in   1      synchronous reset, active low
``scan_en``            in   1
``scan_in``            in   4
``scan_out``           out  4
``frame_start``        in   1      high in local cycle 0 of every frame
``frame_valid``        in   1      with ``frame_start``: the block entering F2
                                   in this frame is valid
``cfg_level``          in   7      slicer level, changes only with ``frame_start``
``cfg_mu``             in   4      update step, changes only with ``frame_start``
``spec_data``          in   60     spectrum broadcast
``soft_valid``         out  1      soft samples of the block in F4
``soft_start``         out  1
``soft_data``          out  8
``err_valid``          out  1      slicer error, same cycles as ``soft_valid``
``err_data``           out  10
``wacc_req``           in   1      one-cycle weight access request
``wacc_write``         in   1
``wacc_input``         in   2
``wacc_bin``           in   5
``wacc_part``          in   1      0 real, 1 imaginary
``wacc_wdata``         in   22
``wacc_ack``           out  1      one-cycle acknowledge
``wacc_rdata``         out  22     read data, valid with ``wacc_ack`` and held
=====================  ===  =====  ================================================

The top sends ``wacc_req`` only while the slice is stopped. A write is a
read-modify-write of the whole weight word.
