Chinquapin-SVR slice interface
==============================

The slice takes a stream of Stokes samples on its west edge, returns four
tributaries of soft samples on its east edge and is controlled over APB4 on
its south edge. This document gives what is seen at the ports and registers.
The frame schedule, number formats and reset lengths are derived in the slice
plan.

Cycles
------

A cycle ``c`` of a clock is the value driven after the rising edge that
starts it and sampled by the edge that ends it. Frames are counted by the
top's frame counter. ``FRAME_CYCLES`` is 96, because the package sets
``M = 2``, and would be 64 at ``M = 3``.
Frame 0, cycle 0 begins ``RESET_TO_FRAME = 10`` clk edges after the first
edge at which the slice samples ``rst_n`` high, and frames follow without
gaps until the next reset. A block's frames F0 to F6 are numbered from the
frame in which it enters the transform, as in the plan, and every frame
cycle below is a top frame cycle at the slice pins.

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
``paddr``                       in   12     pclk   south  APB4 address
``psel``                        in   1      pclk   south  APB4 select
``penable``                     in   1      pclk   south  APB4 enable, not used
``pwrite``                      in   1      pclk   south  APB4 direction
``pwdata``                      in   32     pclk   south  APB4 write data
``pstrb``                       in   4      pclk   south  APB4 write strobes
``pprot``                       in   3      pclk   south  APB4 protection, ignored
``prdata``                      out  32     pclk   south  APB4 read data
``pready``                      out  1      pclk   south  APB4 ready
``pslverr``                     out  1      pclk   south  APB4 error
``scan_en``                     in   1             south  scan shift enable
``test_mode``                   in   1             south  test mode
``scan_in``                     in   22            south  scan chain inputs
``scan_out``                    out  22            south  scan chain outputs
==============================  ===  =====  =====  =====  ==============================================

Scan chains 0 to 3 are in the transform, ``4t+4`` to ``4t+7`` in engine
``t``, 20 in the top's ``clk`` domain and 21 in its ``pclk`` domain. In
functional use ``scan_en`` and ``test_mode`` are held low.

Block input
-----------

A block is the sample with ``in_start`` and ``in_valid`` high and the next 63
samples with ``in_valid`` high. Gaps (``in_valid`` low) are allowed anywhere.
Samples 0 to 31 overlap the previous block and samples 32 to 63 are new.
``in_start`` and ``in_data`` are ignored while ``in_valid`` is low, and
samples that belong to no block are ignored.

The block buffer holds four complete blocks. A complete block holds its place
from its last sample until the last cycle of its F0 frame, so an ``in_start``
finds the buffer full when the waiting blocks and the block whose F0 frame
holds the ``in_start`` are four. The block being filled never counts, because
an ``in_start`` while a block fills drops that block. A block whose last
sample is on the pins by frame cycle ``BLOCK_READY_CYCLE`` (59 at ``M = 3``,
91 at ``M = 2``) can enter F0 in the next frame, and a later one from the
frame after. Blocks enter F0 in arrival order, at most one per frame, and only
in a frame that runs (see Run and stop) and follows a frame that runs.

An ``in_start`` drops blocks in these cases, each counted by one in its
counter:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case at the ``in_start``
     - Outcome
   * - a block is still filling (fewer than 64 samples)
     - The partial block is dropped and counted in ``DROP_EARLY``. The new
       block starts with this sample.
   * - four complete blocks hold their places
     - The new block is dropped and counted in ``DROP_FULL``. Its samples are
       ignored.
   * - the slice is stopped
     - The new block is dropped and counted in ``DROP_STOPPED``. Its samples
       are ignored.

An early ``in_start`` while the slice is stopped counts in both counters, in
the same cycle. A stopped ``in_start`` counts in ``DROP_STOPPED`` alone, even
when the buffer is full. The buffer
fills only when blocks arrive faster than one a frame. At ``M = 2`` a block
can arrive every 64 cycles against 96-cycle frames, so a distributor that
sends back to back fills it. At ``M = 3`` it never fills.

Soft output
-----------

Sample ``m`` (0 to 31) of a block leaves in frame cycle ``OUT_LATENCY + m``
of its F4 frame, with ``OUT_LATENCY = 23``, so a block's samples leave on 32
consecutive cycles with ``out_start`` on the first. Sample ``m`` is output
sample ``32 + m`` of the block's inverse transform. All four tributaries
leave together. ``out_data`` carries no meaning while ``out_valid`` is
low, except in reset, when it is 0.

APB transfers
-------------

The slave is APB4 on ``pclk``. A transfer starts on ``psel`` and ``penable``
is not used, but the master must still follow the APB4 protocol. ``pprot``
is ignored. Every register is in the ``clk`` domain and is reached through a
request and acknowledge crossing, so every transfer has wait states:

=====================================================================================  ============
Transfer                                                                               Wait states
=====================================================================================  ============
refused because the ``clk`` domain is in reset                                         2
refused at one of the first three ``pclk`` edges after ``presetn`` rises               2 or 3
ended with ``pslverr`` because the ``clk`` domain enters reset while the access waits  2 to 7
refused for another reason                                                             5 or 6
served register access                                                                 5 or 6
served weight access                                                                   5 to 7
=====================================================================================  ============

The count of a served transfer depends on the phase of ``pclk`` against
``clk`` and on the synchronizers, and software must not rely on it. A
transfer may follow the previous one with no idle cycle. ``pslverr`` is
valid only in the cycle with ``pready`` high. A read that ends with
``pslverr`` returns 0. ``prdata`` is not specified for writes.

A write acts in the ``clk`` domain, and a read samples its register, at the
third ``clk`` edge (the fourth after a metastable synchronizer sample) after
the third ``pclk`` edge that follows the start of the setup cycle, so 31.9 to
33.8 ns after the setup cycle begins.

Registers
---------

Registers are 32 bits wide and written whole. Bits outside the fields are
ignored on writes and read as 0.

======  ================  ======  ===========  ==============================================
Offset  Name              Access  Reset        Fields
======  ================  ======  ===========  ==============================================
0x000   ``ID``            RO      0x53565231
0x004   ``CTRL``          RW      0            [0] ``RUN``
0x008   ``STATUS``        RO      0x1          [0] ``STOPPED``, [1] ``RUNNING``
0x00C   ``SLICER``        RW      0            [6:0] ``LEVEL``, the slicer level ``A``
0x010   ``STEP``          RW      0            [3:0] ``MU``, gradient scaled by ``2^(10-MU)``
0x014   ``MON_CTRL``      RW      0            [0] ``ENABLE``, [11:8] ``LOG2_FRAMES``
0x018   ``DROP_EARLY``    RW      0            [15:0] count, saturating, cleared by a write
0x01C   ``DROP_FULL``     RW      0            [15:0] count, saturating, cleared by a write
0x020   ``DROP_STOPPED``  RW      0            [15:0] count, saturating, cleared by a write
0x030   ``MON_RESULT0``   RO      0            error power of tributary 0, saturating
0x034   ``MON_RESULT1``   RO      0            tributary 1
0x038   ``MON_RESULT2``   RO      0            tributary 2
0x03C   ``MON_RESULT3``   RO      0            tributary 3
0x040   ``MON_COUNT``     RO      0            [15:0] completed windows, wrapping
0x400   ``WEIGHT``        RW      not reset    768 words, up to 0xFFC
======  ================  ======  ===========  ==============================================

Weight word ``((engine*3 + input)*32 + bin)*2 + part`` is at offset
``0x400 + 4 * index``. ``part`` 0 is the real and 1 the imaginary part of the
22-bit weight, in bits [21:0], read back sign-extended. Input 0 is S1, 1 S2
and 2 S3. A unit weight is 0x100000. A weight write changes only the part
addressed. Weights can be read and written only while ``STATUS.STOPPED`` is
1. The arrays are not cleared by reset, so software loads every weight before
the first run.

An access completes with ``pslverr`` and has no effect when:

- the address is not in the table or not word-aligned;
- it writes a read-only register;
- it writes with ``pstrb`` other than 0xF;
- it reaches a weight while ``STATUS.STOPPED`` is 0;
- the ``clk`` domain is in reset, or enters reset while the access waits
  (see Resets).

Run and stop
------------

The sequencer samples ``CTRL.RUN``, ``SLICER``, ``STEP`` and ``MON_CTRL`` at
the end of frame cycle ``FRAME_CYCLES - 2`` of every frame, and these values
hold for the next frame. A block's slicer level is the value of its F4 frame
and its update step the value of its F6 frame. A write that reaches the
``clk`` domain before that cycle therefore acts from the next frame.

A frame runs when ``RUN`` was 1 at its sampling point. After ``RUN`` is
cleared, no new block enters F0, complete blocks wait, and every ``in_start``
is dropped and counted in ``DROP_STOPPED``. Blocks already past F0 finish,
with their outputs and updates.

In the first frame that runs after one that did not, the block buffer is
emptied without counting: waiting blocks and a block being filled are
discarded. A block being filled is not counted in ``DROP_EARLY``, also when an
``in_start`` that this frame accepts cuts it. An ``in_start`` in the last two
cycles of a frame takes the run state of the next frame, so one from frame
cycle ``FRAME_CYCLES - 2`` of the frame before a restart is accepted, and one
from that cycle of the last frame that runs is dropped as stopped. A block that fills in this frame enters F0 at the
earliest in the frame after, since F0 needs two frames that run.

``STATUS`` changes at the same sampling point:

- ``RUNNING`` is ``RUN`` as sampled for the next frame;
- ``STOPPED`` is set when ``RUN`` is sampled 0 and no block has been in F0 in
  any of the last seven frames, so no block is in F1 to F7 in the next frame;
- ``STOPPED`` is cleared when ``RUN`` is sampled 1.

``STOPPED`` therefore rises 56 cycles (``M = 3``) or 87 cycles (``M = 2``)
after the last update write of the last block, and reads 1 after reset.
Because APB transfers are serial, a weight access that starts while
``STOPPED`` is 1 ends before software can set ``RUN`` again.

Error-power monitors
--------------------

With ``MON_CTRL.ENABLE`` set, each monitor sums the squared slicer error of
every soft sample of its tributary over windows of ``2^LOG2_FRAMES`` frames.
A block's errors count in the window that holds the start of its F4 frame,
with the ``ENABLE`` value of that frame. The first window starts with the
first frame whose ``ENABLE`` is 1, and its length is the ``LOG2_FRAMES`` of
its first frame. Windows follow each other without gaps while ``ENABLE``
stays 1.

At the end of each window the sum (saturated at 0xFFFFFFFF) goes to
``MON_RESULTt``, ``MON_COUNT`` increments and the next window starts at 0.
Both change in frame cycle ``OUT_LATENCY + 1`` of the frame after the
window's last frame. An unfinished window is dropped without a result when a
frame with ``ENABLE`` 0 follows it, and a window whose last frame had
``ENABLE`` set is still published. While ``ENABLE`` is 0 the monitors are
clock-gated and hold their results.

Resets
------

Either reset can be asserted alone, at any time. Their minimum lengths are
48 clk cycles for ``rst_n`` and 2 ``pclk`` periods for ``presetn``, derived in
the plan. Both are asynchronous at the pins, and the order of release is
free.

``rst_n`` alone:

- every register but ``WEIGHT`` returns to its reset value, and ``STATUS``
  reads stopped;
- ``out_valid``, ``out_start`` and ``out_data`` are 0 from the third rising
  clk edge with ``rst_n`` low until ``rst_n`` rises, and ``out_valid`` stays
  low until the first block after the reset;
- blocks in flight are lost, and none of their outputs appear after the
  reset. An update cut by the reset leaves the bins already written updated
  and the others unchanged;
- the block input ignores samples while the slice is in reset. An
  ``in_start`` before frame 0 of the new count may be ignored or counted in
  ``DROP_STOPPED``. Later ones are counted, since ``RUN`` is 0.

``presetn`` alone:

- the APB side returns to idle with ``pready`` and ``pslverr`` low, and a
  transfer in progress never completes on the bus;
- the ``clk`` domain, the frames and the traffic go on. A register or weight
  write that was in progress takes effect or not, and if it does, before any
  later access.

APB accesses around a reset:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - The access's setup cycle begins
     - Outcome
   * - while ``rst_n`` is low, or within 13 clk cycles after it rises
     - ``pslverr``, no effect
   * - 48 or more clk cycles after ``rst_n`` rises
     - served
   * - between those
     - either, and ``pslverr`` always means no effect
   * - at one of the first three ``pclk`` edges after ``presetn`` rises
     - ``pslverr``, no effect
   * - at the fourth ``pclk`` edge after ``presetn`` rises or later
     - served

An access in progress when ``rst_n`` falls either completes normally before
the ``pclk`` side sees the reset or ends with ``pslverr``. A register write
cut this way leaves the register at its reset value. A weight write cut this
way leaves the weight at its old or its new value, whether or not the access
ends with ``pslverr``, and software must write it again. A read cut this way
returns the right data without ``pslverr``, or 0 with it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - apply read and update write of one weight
     - Fixed order. The apply of a block in F2 in frame ``f`` reads each bin
       before the update of frame ``f`` writes it, so an update of the block
       whose F2 is in frame ``f`` is first used by the block whose F2 is in
       frame ``f + 5`` or later, whether or not frames between are idle.
   * - APB weight access while blocks are running
     - Refused with ``pslverr`` and no effect unless ``STATUS.STOPPED`` is 1,
       which means that no update write is pending.
   * - APB access and a reset of either domain
     - As in Resets.
   * - ``in_start`` while the block buffer is full
     - The new block is dropped and counted in ``DROP_FULL``.
   * - ``in_start`` before 64 samples
     - The partial block is dropped and counted in ``DROP_EARLY``, and a new
       block starts.
   * - a drop and a write that clears its counter
     - No drop is lost. A drop that reaches the counter in the cycle of the
       clear or later counts in the new value, so the count reads 1 when both
       fall in one cycle.
   * - a register write and the sampling point of a frame
     - The value held at the end of frame cycle ``FRAME_CYCLES - 2`` is used
       for the next frame. Software that needs a known frame writes at least
       a frame ahead.
   * - a ``STATUS`` read and a frame change
     - The read returns the value in the ``clk`` cycle in which the access
       is served.
   * - two APB transfers
     - Served one at a time, in bus order.

Partition ports
---------------

Every partition port is registered at the pin inside the partition. Cycles
are local frame cycles, which equal the top's frame cycles, since
``frame_start`` reaches all five partitions in the same cycle. ``T`` is
``SLOT_CYCLES`` and ``s`` a bin slot. Partition ``scan_out`` ports are tied
low in the RTL, and the flow stitches the chains.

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
``frame_run``          in   1      run state of the frame, changes only with
                                   ``frame_start``
``frame_block``        out  1      one-cycle pulse in local cycle 1 of a frame
                                   whose F0 carries a block
``spec_data``          out  60     spectrum broadcast
``stat_drop_early``    out  1      one-cycle pulse per partial block dropped
``stat_drop_full``     out  1      one-cycle pulse per block dropped, buffer full
``stat_drop_stopped``  out  1      one-cycle pulse per block dropped while stopped
=====================  ===  =====  ================================================

- ``rst_n`` is registered once inside, so the partition leaves reset one
  cycle after its ``rst_n`` port rises. A sample in the first port cycle with
  ``rst_n`` high is ignored. The input port registers have no reset, and their
  valid, start and frame start are cleared behind them instead.
- ``frame_run`` is the only input with logic before its first flop, a single
  AND gate in front of the ``frame_block`` flop.
- ``spec_data`` carries the current spectrum of slot ``s`` in F2:Ts+5 and the
  delayed spectrum in F6:Ts-2 (slot 0 in the last cycles of F5), three cycles
  before each reaches the engines. It is zero in cycles without a read
  (``M = 2`` only).
- A drop pulse comes two cycles after the ``in_start`` at the port. Two
  pulses can coincide.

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
``soft_start``         out  1      with soft sample 0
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

- ``spec_data`` carries the current spectrum of slot ``s`` in F2:Ts+8 and
  the delayed spectrum in F6:Ts+1.
- ``cfg_level`` is taken at the start of the block's F4 frame and
  ``cfg_mu`` at the start of its F6 frame.
- Soft sample and error ``m`` are in F4:20+m.
- ``wacc_ack`` is high exactly ``WACC_LATENCY = 5`` cycles after
  ``wacc_req``. A write is a read-modify-write of the whole weight word, and
  its array write lands two cycles after the acknowledge, so a request issued
  in the cycle after the acknowledge already sees it. ``wacc_rdata`` holds
  until the next read.
- The top raises ``wacc_req`` only while no block is in the engine, and the
  engine asserts it. A block leaves the engine with its last update write,
  in F7:7 at ``M = 2`` and F7:6 at ``M = 3``.
- ``rst_n`` is registered once inside, so the engine leaves reset one cycle
  after its ``rst_n`` port rises. Reset clears the frame counter, job valid
  bits, the access pipeline and the output valids. Arrays and data registers
  are not reset.
