Chinquapin-SVR slice integration notes
======================================

The chip places copies of the slice ``svr_slice`` in rotation. With two
multipliers per engine (``M = 2``) a slice takes one overlap-save block every
96-cycle frame (90.4 ns). The 17 GS/s stream brings 32 new samples every
1.88 ns, two ``clk`` cycles, so the chip needs 48 slices, and slice ``n``
takes blocks ``n``, ``n + 48``, ``n + 96`` and so on. Each copy takes its
blocks from the distributor on its west edge, returns soft samples to the
merge on its east edge and is controlled over APB on its south edge. These
notes give what the chip needs to place, connect, clock, power and start a
slice. The port behaviour is in the slice interface specification, and the
budgets behind the figures here are derived in the slice plan.

Both steppings of every level sign off. The measured figures below come
from one ``make signoff`` on an empty build, finished at f1dcf51 (run record
*Sign-off from an empty build*).

Rotation
--------

- A block is 64 samples of ``{S3, S2, S1}``, 32 overlapping the previous
  block and 32 new, sent one a cycle with ``in_valid`` and ``in_start`` on
  the first. Gaps are allowed, so the distributor may send a block over more
  than 64 cycles.
- At one block every 96 cycles a slice never fills its block buffer, and a
  block may arrive at any phase of the slice's frame. The buffer holds four
  complete blocks, so short bursts are absorbed. Blocks sent faster than one
  a frame for longer are dropped and counted (``DROP_FULL``).
- A slice returns each block's 32 soft samples of the four tributaries on 32
  consecutive cycles, with ``out_start`` on the first. The merge must take
  them whenever they come, because the slice's frame phase is set by its own
  reset.
- Each slice adapts its own weights from its own blocks, so software loads
  and reads the weights of every slice separately.

Outline and layers
------------------

The slice is a rectangle twice as wide as tall, 457.92 x 228.96 um, fixed at
RTL freeze (commit 4219d37). Signals use M1 to M7 (the partitions inside use
M1 to M6), and M8 and M9 carry power. Inside the slice the transform sits in a
column on the west side and the four engines in two rows east of it, around a
horizontal spine at mid-height. Both steppings have the same outline, pins
and layers.

Pins
----

All signal pins are on the die edge, on the routing tracks (0.048 um pitch).
West and east pins are on M4, south pins on M5. Buses run in ascending bit
order.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Edge
     - Pins, in order
     - Span
   * - west
     - ``in_valid``, ``in_start``, ``in_data[0]`` to ``in_data[23]``
     - from 6 um below to 6 um above the die's mid-height, ``in_valid``
       lowest
   * - east
     - ``out_valid``, ``out_start``, ``out_data[0]`` to ``out_data[31]``
     - from 8 um below to 8 um above the die's mid-height, ``out_valid``
       lowest
   * - south
     - ``clk``
     - under the middle of the channel between the engine columns
   * - south
     - ``paddr[0..11]``, ``psel``, ``penable``, ``pwrite``,
       ``pwdata[0..31]``, ``pstrb[0..3]``, ``pprot[0..2]``, ``presetn``,
       ``pclk``
     - from 44 um to 5 um west of ``clk``, ``pclk`` nearest to it
   * - south
     - ``rst_n``, ``prdata[0..31]``, ``pready``, ``pslverr``
     - from 5 um to 33 um east of ``clk``, ``rst_n`` nearest to it
   * - south
     - ``scan_in[i]``, ``scan_out[i]`` for chains 0 to 3
     - across the foot of the channel between the transform and the west
       engines, 0.6 um in from its sides
   * - south
     - ``scan_in[i]``, ``scan_out[i]`` for chains 4 to 7, 12 to 15 and 21
     - across the foot of the middle channel, from 0.6 um east of the west
       engines to 0.6 um west of ``clk``
   * - south
     - ``scan_en``, ``test_mode``
     - from 1.5 um to 3.5 um east of ``clk``
   * - south
     - ``scan_in[i]``, ``scan_out[i]`` for chains 8 to 11, 16 to 20
     - across the foot of the east strip, 0.6 um in from the east engines
       and from the die's edge

Chain 21 is the top's ``pclk`` chain, which begins and ends on the APB port
registers, so its pins sit beside the APB pins.

The pins of a scan chain alternate ``scan_in[i]``, ``scan_out[i]``.

The distributor's and the merge's owners get the exact pin order of their
edge in two files, each with its edge, order, layer, position and shape:

- ``doc/pins/svr_slice_west.csv``: the 26 block input pins, from south to
  north;
- ``doc/pins/svr_slice_east.csv``: the 34 soft output pins, from south to
  north.

``make pin-orders`` writes them with ``scripts/pin_order.py`` from the
slice's final database (``PIN_ORDER_DB``), and each file names the database
and its checksum. The present files come from the second closure pass's slice. The
frozen check of stepping B holds pins and pin order, so both steppings share
them.

Timing at the pins
------------------

=====================================  =====  ==============  ===============
Pins                                   Clock  Input delay     Output delay
=====================================  =====  ==============  ===============
``in_*``                               clk    425 ps
``out_*``                              clk                    375 ps
APB inputs                             pclk   425 ps
APB outputs                            pclk                   375 ps
``scan_in``, ``scan_out`` 0 to 20      clk    425 ps          375 ps
``scan_in``, ``scan_out`` 21           pclk   425 ps          375 ps
=====================================  =====  ==============  ===============

- The delays count from the mean clock arrival at the slice's registers, not
  from the ideal edge (see Clocks). The distributor's launching registers,
  the merge's capturing registers and the neighbouring slices must be
  clocked at that arrival, within the skew limit.
- The minimum input and output delays are 0 ps on every pin.
- The scan output budgets apply in shift mode only. In functional operation
  nobody reads the scan outputs, so only their hold check is kept.
- ``scan_en`` and ``test_mode`` are held at 1 by case analysis in the
  shift-mode SDC that the views carry (``LEVEL_shift.sdc``), as sign-off
  reads them, because the tester holds ``scan_en`` steady for many cycles
  of both shift clocks around each switch. The enable's own paths in shift
  (from its pin to every chain's enables, the partitions' ``scan_en`` pins
  and the top's clock gate) are timed by flat timing with
  ``constraints/svr_slice_shift.sdc``, with a 425 ps input budget on each
  shift clock. The figures are in the README.
- The pins are timed with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load.
- Every block input and soft output is registered in a strip 5.076 um wide
  at its edge of the slice (plan, *Outline*), so the paths between pins and
  registers are short.
- ``rst_n`` and ``presetn`` are asynchronous. Inside the slice they reach
  only their reset synchronizers, within one ``clk`` period.

Clocks
------

``clk`` (941 ps) enters at the south pin under the middle channel. Insertion
from that pin to every flop and array of the slice is at most 595 ps at every
corner, with a skew of at most 100 ps over all of them. The flat slice
reads 504.8 ps and 75.2 ps at SS, 403.1 ps and 75.2 ps at TT, and 347.4 ps
and 76.9 ps at FF (``make clock-tree``).

The pin budgets count from the mean arrival at the slice's registers, so that
is the insertion that the chip's tree must give the distributor's and the
merge's registers beyond the point where it reaches the slice's ``clk`` pin.
The slice's sign-off runs measured it (figures ``clock_arrival_clk`` and
``clock_arrival_pclk``):

======  ==================  ===================  ==================  ===================
Corner  ``clk``, A          ``pclk``, A          ``clk``, B          ``pclk``, B
======  ==================  ===================  ==================  ===================
SS      448.8 ps            211.1 ps             448.9 ps            211.2 ps
TT      348.7 ps            165.2 ps             348.8 ps            165.2 ps
FF      291.5 ps            139.0 ps             291.6 ps            139.1 ps
======  ==================  ===================  ==================  ===================

The slice's port registers lie within 52.0 ps of that mean (``port_skew_ns``,
51.8 ps in stepping B). Every slice has the same tree, so neighbouring slices
balance when their ``clk`` pins are driven together.

``pclk`` (10 ns) is asynchronous to ``clk`` and clocks only the APB side.
In scan shift both clocks run at 10 ns.

Resets and start-up
-------------------

- ``rst_n`` must be low for at least 48 ``clk`` cycles with ``clk``
  running, and ``presetn`` for at least 2 ``pclk`` cycles with ``pclk``
  running. Either can be asserted alone, and they may be asserted and
  released in any order.
- The first APB access must start at least 48 ``clk`` cycles after ``rst_n``
  rises and at least four ``pclk`` edges after ``presetn`` rises. Earlier
  accesses may end with ``pslverr`` and then have no effect.
- After reset the slice is stopped (``STATUS.STOPPED`` is 1). Software loads
  all 768 weights, writes ``SLICER``, ``STEP`` and ``MON_CTRL``, and then sets
  ``CTRL.RUN``. The weights are not cleared by reset and survive a later
  one, but their contents are undefined after power-up.
- Blocks that arrive before the slice runs are dropped and counted in
  ``DROP_STOPPED``. The distributor needs no other handshake.
- To change weights later, software clears ``RUN``, waits until
  ``STATUS.STOPPED`` reads 1, then reads or writes the weights and sets
  ``RUN`` again. The block buffer is emptied at the restart.
- In test mode the reset pins go straight to the logic, and the tester holds
  both high while shifting.

APB map
-------

Each slice is one APB4 slave with a 4 KB window (``paddr[11:0]``), so the
chip's decoder gives every slice its own ``psel``. Registers are 32 bits and
written whole (``pstrb`` 0xF). Fields, reset values and the outcome of every
access are in the interface specification.

==============  ==========================================  ======
Offset          Register                                    Access
==============  ==========================================  ======
0x000           ``ID``                                      RO
0x004           ``CTRL``                                    RW
0x008           ``STATUS``                                  RO
0x00C           ``SLICER``                                  RW
0x010           ``STEP``                                    RW
0x014           ``MON_CTRL``                                RW
0x018           ``DROP_EARLY``                              RW
0x01C           ``DROP_FULL``                               RW
0x020           ``DROP_STOPPED``                            RW
0x030 to 0x03C  ``MON_RESULT0`` to ``MON_RESULT3``          RO
0x040           ``MON_COUNT``                               RO
0x400 to 0xFFC  ``WEIGHT``, 768 words                       RW
==============  ==========================================  ======

- ``ID`` reads 0x53565231 in every slice. Nothing in the slice tells the
  copies apart, so the chip's address decoding must.
- Every transfer has wait states, because the registers are in the ``clk``
  domain: 2 to 7 for an access refused around a reset, 5 or 6 for a register
  access or another refusal, and 5 to 7 for a weight. Software must not rely
  on the count.
- An unlisted or unaligned address, a write to a read-only register, a
  partial write, and a weight access while the slice runs complete with
  ``pslverr`` and no effect.

Power
-----

- The slice's supply pins are its M9 straps, VDD and VSS, one of each rail
  every 50 um with the two rails 25 um apart. The chip's bumps are taken to
  land on these straps at a 50 um pitch for each rail.
- Static IR drop is at most 3% per rail, counted from those bump sites: 2.0%
  in the top's grid and 1.0% inside a partition. Drop in the bumps and the
  package above the sites belongs to the chip's budget.
- The sign-off runs of stepping A read 1.77% of drop in the top at the
  partitions' pins, 0.66% inside an engine and 0.63% inside the transform.
  Counted through each partition, the worst sum is 2.38% (VSS through
  ``u_engine_2``). These drops rest on the power below, arrays included.

Each level's sign-off run measures the power of its final netlist with the
extracted parasitics at corner TT in mode ``func``, with the activity of the
testbench's ``workload`` run (87.6 us at 941 ps, every pin annotated). The
activity comes from a simulation without cell delays, so glitch power is left
out. The engine's activity is that of ``u_engine_0`` in the slice testbench,
and the slice's run counts each of its four engines at the engine run's total
and the transform at its own. Every figure that includes the arrays is an
estimate, because the kit gives them only a model.

The figures below are in mW, from the sign-off runs named in the first column,
all of the release build at f1dcf51 (run record *Sign-off from an empty
build*). The whole-slice rows add up the level rows, with the engine taken
four times. Figures are rounded.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Run
     - Arrays at model power
     - Arrays, specification's power
     - Clock network
     - Other logic
     - Total
     - Leakage, included
   * - ``svr_bin_engine`` (4 arrays)
     - 23.40
     - 10.00
     - 8.04
     - 12.85
     - 54.30
     - 0.78
   * - ``svr_bin_engine_b``
     - 23.40
     - 10.00
     - 8.04
     - 12.88
     - 54.32
     - 0.78
   * - ``svr_transform`` (5 arrays)
     - 29.25
     - 20.00
     - 8.21
     - 13.48
     - 70.94
     - 0.93
   * - ``svr_transform_b``
     - 29.25
     - 20.00
     - 8.21
     - 13.51
     - 70.97
     - 0.93
   * - ``svr_slice``, top cells
     -
     -
     - 2.05
     - 1.20
     - 3.25
     - 0.03
   * - ``svr_slice_b``, top cells
     -
     -
     - 2.05
     - 1.20
     - 3.26
     - 0.03
   * - Slice, stepping A (21 arrays)
     - 122.9
     - 60.0
     - 42.4
     - 66.1
     - 291.4
     - 4.1
   * - Slice, stepping B
     - 122.9
     - 60.0
     - 42.4
     - 66.2
     - 291.5
     - 4.1

Each report gives the total and splits it two ways, by kind (internal,
switching and leakage) and by group of cells (clock, sequential,
combinational and macro). The table uses the groups, which add up to the
total. Leakage is part of every group and is shown only for reference. What
the reports do not split is derived as follows:

- Clock network is the report's clock group, every cell that drives a clock
  net (tree buffers and inverters, clock gates). The clock pins of registers
  count with the registers, those of the arrays with the arrays, and a net
  with the cell that drives it.
- Other logic is the sum of the sequential and the combinational groups.
- The report's macro group holds the arrays as one figure. Sign-off adds the
  specification's 2 mW (32x46) or 4 mW (64x64 and 128x64) to each array's
  model power, from the level's limits. The model's share is the sum of the
  arrays' rows in the run's instance table: 5.847 mW for each 32x46 array,
  5.862 mW for the engine's 64x64 buffer and 5.847 to 5.852 mW for each array
  of the transform. The specification's share is the count times 2 or 4 mW.
- An array's model power is not split by pin. The model's Liberty gives
  1.345 pJ for each edge of the read clock and of the write clock, which is
  5.72 mW at 941 ps whatever the access rate. Leakage adds 0.13 mW, and the
  data, address and enable pins at most 0.02 mW.
- The slice's own run counts each partition as one macro at its run's total
  (288.15 mW in stepping A, 288.25 mW in B), so the slice's composition comes
  from the partitions' runs and the top's groups.

To put the chip's own memories in place of the model, take off each array's
model power and the specification's figure, about 7.85 mW for a 32x46 array
and 9.85 mW for a 64x64 or 128x64 array (33.40 mW an engine, 49.25 mW in the
transform, 182.9 mW a slice), and add each memory's power at the accesses
that the slice plan lists (Accesses per frame). What remains, 108.5 mW a
slice in stepping A, is the logic's (42.4 mW of clock network and 66.1 mW of
other logic). The drop figures above would move with it.

Views
-----

``make views`` builds the hand-off views of both steppings from each level's
final database and its own sign-off run, in ``build/views/stepping_a`` and
``build/views/stepping_b``, one folder a level (``svr_slice``,
``svr_bin_engine``, ``svr_transform``). The rules are in ``flow/handoff.mk``.
The views are not committed.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - File
     - Source
     - Use
   * - ``LEVEL.gds``
     - final GDS; a partition's copy names its via cells after the partition
     - merged into the chip's GDS, DRC and LVS
   * - ``LEVEL.lef``
     - ``write_abstract_lef`` of the final database
     - chip floorplan and routing over and around the slice
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - ``write_timing_model``, one corner a session
     - chip timing with the slice as a block, at each corner
   * - ``LEVEL.v``
     - final netlist
     - chip LVS and flat timing, gate-level simulation
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics that the level's sign-off run extracted
     - flat timing with the netlist, one corner at a time
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints as the sign-off run read them at SS
     - the slice's budgets and exceptions in each mode
   * - ``LEVEL_signoff.json``
     - the level's sign-off report
     - the verdict and the figures of the run behind the views

- The Liberty views are written from an SDC without the driving cell,
  because ``write_timing_model`` would add its delay to every arc. They
  contain the level's internal clock latency and leave out the SDC derates,
  so the chip's derate is not applied twice.
- The port delays in the SDC count from a reference register that sign-off
  picks at each corner for the mean arrival. The handed-off files are those
  of SS.
- A view is rewritten when its database is newer, and the copy stops when the
  sign-off report was made on another database than the one being handed
  off.
- Timing that rests on the arrays is an estimate, because the kit gives them
  a typical view only, which is derated by 10% at every corner.
- For a flat run the chip reads every level's netlist, links the slice and
  reads each level's SPEF of the corner, a partition's with ``-path`` for
  each instance (``u_transform``, ``u_engine_0`` to ``u_engine_3``).
- An earlier build's flat timing found 7.7 ps of hold missing at FF from the
  top's input registers into the transform's port registers, which the
  slice's run on the transform's views did not see (run record *Partition
  views against flat hold*). Flat timing now passes in both steppings, and
  chip timing should still be checked flat at least once.

The scan chain order of each partition is written beside its database
(``scan_chains.csv``: chain, position, instance and whether the flop's ``QN``
shows the shifted bit inverted).

Stepping A and stepping B
-------------------------

Both steppings are delivered. Stepping A tapes out on the base rules, and
stepping B on the tighter rules set after hold escapes elsewhere on the chip.

====================================  ===================  ===================
Rule or item                          Stepping A           Stepping B
====================================  ===================  ===================
hold uncertainty                      6 ps                 10 ps
maximum transition, data              120 ps               90 ps
maximum transition, clock paths       80 ps                80 ps
database                              base flow            ECO on stepping A's
                                                           signed-off database
sign-off configuration in signoff/    ``LEVEL.toml``       ``LEVEL_b.toml``
====================================  ===================  ===================

- Outlines, pins, pin order, arrays, logic and the clock tree's topology are
  the same. The sign-off configuration of stepping B compares each level
  with stepping A's final database (``[frozen]``), and stepping B's own
  checks hold every array and partition to stepping A's location and
  orientation, so the chip floorplan and the slice's LEF serve both.
- Stepping B resizes and adds cells, at most 6% of each partition's
  instances, keeps hold buffers under 10% of cell area and may only resize
  clock buffers. Its GDS, netlist, SPEF and timing views differ from stepping
  A's, and its insertion may differ by a few ps.
- Each stepping's slice is built on its own partitions' views, so views of
  the two steppings must never be mixed in one chip database.

Stepping B's ECO counts
~~~~~~~~~~~~~~~~~~~~~~~

The frozen check of each stepping-B run counts the cells that the ECO added
and resized against stepping A's database, and the nets it routed again. The
bar is 6% of a level's instances.

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 14 18 26

   * - Level
     - Added
     - Resized
     - Nets rerouted
     - Share (bar 6%)
     - Run
   * - ``svr_bin_engine``
     - 522
     - 192
     - 1,763
     - 1.06% (714 of 67,354)
     - SIGNOFF PASS
   * - ``svr_transform``
     - 611
     - 245
     - 2,068
     - 1.19% (856 of 72,006)
     - SIGNOFF PASS
   * - ``svr_slice`` (top)
     - 131
     - 67
     - 414
     - 1.14% (198 of 17,399)
     - SIGNOFF PASS

The figures come from the frozen check of each level's whole stepping-B run
(run record *Sign-off from an empty build*), which also counts the threshold swaps
after the route as resized cells. The instance counts are those of the ECO
rounds' reports. Each partition
counts once, although the engine is placed four times. The configuration does
not hold ``placement``, because the legalizer may shift a resized cell.

Release 2.0 at M = 3
--------------------

Release 2.0 is the same slice with three complex multipliers per engine
(``M = 3``). A slice then takes one block every 64-cycle frame (60.2 ns), so
the chip needs 32 slices in rotation, and slice ``n`` takes blocks ``n``,
``n + 32``, ``n + 64`` and so on. What is seen at the ports and registers is
given by the interface specification at ``M = 3``, and the notes above hold
for release 2.0 except where this section says otherwise. Release 2.0's
measured figures come from its seventh build, ``make m3-signoff`` from an
empty build at 054358c (run record *Derivative at M = 3: closure of the
partitions and the slice*, Seventh build); release 2.0 is not signed off.

Rotation at 64-cycle blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A block takes 64 cycles to send at one sample a cycle, and a slice's blocks
  come 64 cycles apart, so each slice's input carries a sample in every
  cycle. The slice still accepts gaps, but a gap delays that block and every
  later one to the slice, so at full rate the distributor sends each block
  without gaps, straight after the one before.
- Complete blocks arrive at least 64 cycles apart at any rate that the
  input allows, so the block buffer never fills and ``DROP_FULL`` stays 0.
- A slice returns each block's 32 soft samples on 32 consecutive cycles,
  with ``out_start`` on the first, once every 64 cycles at full rate
  (every 96 in release 1.0).
- From a block's first sample at the west pins to its first soft sample at
  the east pins, a block sent without gaps takes 347 to 410 cycles (326.5 to
  385.8 ns), against 475 to 570 cycles in release 1.0. The figure within
  that range depends on the phase of the slice's frame against the stream,
  which the slice's reset sets, and it then stays the same for every block.
  The merge must therefore take the outputs whenever they come, as in
  release 1.0. The latency is derived in the slice plan (Derivative at
  M = 3, Schedule).

Outline, pins and rules
~~~~~~~~~~~~~~~~~~~~~~~

- The outline is fixed at 464.40 x 232.20 um, twice as wide as tall and
  2.85% larger than release 1.0's.
  The layers are release 1.0's.
- The pins, their edges, layers, order and placement rules are release
  1.0's (see Pins), placed by the same script on the larger outline, so
  their positions along each edge differ from release 1.0's. ``make
  m3-pin-orders`` writes the distributor's and the merge's pin orders from
  the derivative's final slice database into ``doc/pins/m3``, in the form of
  release 1.0's files; ``make m3-pin-orders`` on the seventh build's
  database wrote the committed files again without a change, and the pins'
  positions are the third build's.
- The pin budgets, the driver and the load are release 1.0's (see Timing at
  the pins).
- Release 2.0 is built once, on stepping B's rules: 10 ps of hold
  uncertainty, 90 ps of data transition with 80 ps on the clock paths, and
  hold buffers under 10% of cell area. It has no stepping A and no ECO.
- ``make m3-views`` writes release 2.0's views, the same files as release
  1.0's (see Views), into ``build/views/release_2_0``. Its partitions are
  other databases than release 1.0's, so the views of the two releases must
  never be mixed in one chip database.

Clocks and resets
~~~~~~~~~~~~~~~~~

- ``clk`` enters at the south pin under the middle channel, as in release
  1.0, and the insertion and skew limits are release 1.0's (595 ps and
  100 ps). The pin budgets again count from
  the mean arrival at the slice's registers, so the chip's tree must give
  the distributor's and the merge's registers that arrival. Release 2.0's
  sign-off run measures it: the mean ``clk`` arrival at the slice's
  registers is 534.8 ps at SS, 414.8 ps at TT and 346.4 ps at FF, the mean
  ``pclk`` arrival 176.3 ps at SS, and the port registers lie within 47.9 ps
  of the mean on ``pclk`` and 34.5 ps on ``clk`` (``port_skew_ns`` at SS),
  in release 2.0.1's sign-off run at 408f255. Release 1.0's figures do not carry over,
  because the partitions and the top's tree are built again.
- The reset lengths, the first access after a reset and the start-up
  sequence are release 1.0's (see Resets and start-up). Neither minimum
  length depends on ``M``.

Power
~~~~~

The partitions' power and drop are measured by their sign-off runs (the
seventh build's), at TT in mode
``func`` with the activity of the ``workload`` run at ``M = 3`` and each
array at its model's power plus the specification's 2 or 4 mW, as release
1.0's are. The engine stays within 2% of release 1.0's and the transform
within 4% (2.3 mW of it the delay buffers of its balanced tree), not the 13%
to 33% that scaling release 1.0's datapath or arrays by 1.5 suggested: the arrays' power follows their clocks, not their
accesses, and the partitions' logic is clocked in every cycle at both values
of ``M``. The slice's own run counts the top's cells and each partition at
the power of its own run, and measures the top's static drop at that power
from the bump sites to the partitions' pins.

Power in mW:

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Run
     - Arrays at model power
     - Arrays, specification's power
     - Clock network
     - Other logic
     - Total
   * - ``svr_bin_engine_m3`` (4 arrays)
     - 23.40
     - 10.00
     - 7.41
     - 14.36
     - 55.17
   * - ``svr_transform_m3`` (5 arrays)
     - 29.25
     - 20.00
     - 10.59
     - 13.68
     - 73.52
   * - top cells, ``svr_slice_m3``
     -
     -
     - 2.73
     - 1.23
     - 3.96
   * - Slice, 21 arrays
     - 122.9
     - 60.0
     - 43.0
     - 72.3
     - 298.2

The seventh build's runs measure the static drop on the worst rail (VSS):
1.745% in the top at ``u_engine_2`` (2.0% share), 0.652% inside an engine and
0.636% inside the transform (1.0% each), and at most 2.397% through
``u_engine_2`` in all (3%), by the own IR split of the three runs, with
release 1.0's bump pattern. The estimate below, made before the outline was
fixed on release 1.0's slice database at 298.4 mW, compares the two bump
patterns; the measurement agrees with its 1.83% for the top within 0.09%.

Static IR drop, worst rail, with the slice estimated on release 1.0's
database and outline at 298.4 mW:

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - Figure
     - Limit or share
     - Release 1.0's bump pattern
     - Sites every 25 um
   * - site pitch of each rail along an M9 group
     -
     - 50 um
     - 25 um
   * - top, bump sites to the partitions' pins (estimate)
     - 2.0%
     - 1.83%
     - 1.70%
   * - inside an engine
     - 1.0%
     - 0.65%
     - 0.65%
   * - inside the transform
     - 1.0%
     - 0.64%
     - 0.64%
   * - worst sum through a partition, at most
     - 3%
     - 2.48%
     - 2.35%

At this power release 1.0's bump pattern holds the top within its 2.0%
share, so release 2.0 asks the chip for no denser pattern. The sites every
25 um gain 0.12% in the top, because most of its drop is in the M8 run to
the sites. The sums add each level's worst drop, which is an upper bound.
