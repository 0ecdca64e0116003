Chinquapin-SVR slice integration notes
======================================

The chip places copies of the slice ``svr_slice`` in rotation. With two
multipliers per engine (``M = 2``) a slice takes one block every 96 cycles, so
the chip needs 48 copies to keep up with the 17 GS/s stream, where ``M = 3``
would need 32. Each copy takes its blocks from the distributor on its west
edge, returns soft samples to the merge on its east edge and is controlled
over APB on its south edge. These notes give what the chip needs to place,
connect, clock, power and start a slice. The port behaviour is in the
interface specification, and the budgets behind the figures here are derived
in the slice plan.

No level has a routed database yet, so every figure below is a target or an
estimate, not a measurement. The slice is not signed off.

Outline and layers
------------------

The slice is a rectangle twice as wide as tall, 457.92 x 228.96 um. The
partitions on the frozen RTL (commit 4219d37) fill their outlines to their
utilization targets, so the outline is kept, but it is final only once the
partitions are routed. Signals use M1 to M7 (the partitions inside use M1 to
M6), and M8 and M9 carry power. Inside the slice the transform sits in a
column on the west side and the four engines in two rows east of it, around a
horizontal spine at mid-height.

Pins
----

All signal pins are on the die edge. West and east pins are on M4 and south
pins on M5, on the routing tracks (0.048 um pitch). Buses run in ascending
bit order, in the order listed, spread evenly over the span given.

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
     - from 40 um to 2 um west of ``clk``, ``pclk`` nearest to it
   * - south
     - ``rst_n``, ``prdata[0..31]``, ``pready``, ``pslverr``
     - from 2 um to 30 um east of ``clk``, ``rst_n`` nearest to it
   * - south
     - ``scan_in[i]``, ``scan_out[i]`` for chains 0 to 3
     - under the transform, 6 um in from its sides
   * - south
     - ``scan_in[i]``, ``scan_out[i]`` for chains 4 to 7 and 12 to 15
     - under the west engine column, up to 46 um west of ``clk``
   * - south
     - ``scan_in[i]``, ``scan_out[i]`` for chains 8 to 11, 16 to 21, then
       ``scan_en``, ``test_mode``
     - from 36 um east of ``clk`` to 6 um inside the east engine column

The pins of a scan chain alternate ``scan_in[i]``, ``scan_out[i]``. The exact
coordinates are those of the slice's LEF and DEF, and every copy of the slice
has the same pins.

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
  from the ideal edge. The distributor's launching registers, the merge's
  capturing registers and the neighbouring slices must be clocked at the same
  insertion as the slice, within the skew limit.
- The minimum input and output delays are 0 ps on every pin.
- The scan output budgets apply in shift mode only. In functional operation
  nobody reads the scan outputs, so only their hold check is kept.
- The pins are timed with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load.
- Every block input and soft output is registered in a strip about 9.5 um
  wide at its edge of the slice, so the paths between pins and registers are
  short.
- ``rst_n`` and ``presetn`` are asynchronous. Inside the slice they reach
  only their reset synchronizers, within one ``clk`` period.

Clocks
------

``clk`` (941 ps) enters at the south pin under the middle channel. Insertion
from that pin to every flop and array of the slice is at most 595 ps at every
corner, with a skew of at most 100 ps over all of them. The chip's tree
delivers the same clock to the distributor and the merge balanced to the same
insertion. The slice's mean register arrival, which the pin delays count from,
comes with its timing views.

``pclk`` (10 ns) is asynchronous to ``clk`` and clocks only the APB side.
In scan shift both clocks run at 10 ns.

Resets and start-up
-------------------

- ``rst_n`` must be low for at least 48 ``clk`` cycles with ``clk``
  running, and ``presetn`` for at least 2 ``pclk`` cycles with ``pclk``
  running. They may be asserted and released in any order.
- The first APB access must start at least 48 ``clk`` cycles after ``rst_n``
  rises and at least four ``pclk`` edges after ``presetn`` rises. Earlier
  accesses end with ``pslverr`` and have no effect.
- After reset the slice is stopped (``STATUS.STOPPED`` is 1), so software
  loads all 768 weights, writes ``SLICER``, ``STEP`` and ``MON_CTRL``, and
  then sets ``CTRL.RUN``. The weights are not cleared by reset and survive a
  later one, but their contents are undefined after power-up.
- Blocks that arrive before the slice runs are dropped and counted in
  ``DROP_STOPPED``. The distributor needs no other handshake.
- To change weights later, software clears ``RUN``, waits until
  ``STATUS.STOPPED`` reads 1, then reads or writes the weights and sets
  ``RUN`` again. The block buffer is emptied at the restart.
- In test mode the reset pins go straight to the logic, and the tester holds
  both high while shifting.

Power
-----

- The slice's supply pins are its M9 straps, VDD and VSS, one of each rail
  every 50 um with the two rails 25 um apart. The chip's bumps are taken to
  land on these straps at a 50 um pitch for each rail.
- Static IR drop is at most 3% per rail, counted from those bump sites: 2.0%
  in the top's grid and 1.0% inside a partition. Drop in the bumps and the
  package above the sites belongs to the chip's budget.
- The arrays count 60 mW per slice (10 mW in each engine, 20 mW in the
  transform). The logic's power comes from the activity of the testbench's
  workload run and is not measured yet.

Views
-----

``make views`` copies each level's views from its routed database to
``build/views/LEVEL``, and fails while a level has no routed database:

==================  ===================================  ===================================
Level               Layout and netlist                   Abstract and timing
==================  ===================================  ===================================
``svr_slice``       GDS, Verilog netlist, SDC, SPEF      not written yet
``svr_transform``   GDS, Verilog netlist, SDC, SPEF      LEF, Liberty (slow, typical, fast)
``svr_bin_engine``  GDS, Verilog netlist, SDC, SPEF      LEF, Liberty (slow, typical, fast)
==================  ===================================  ===================================

``make LEVEL-views`` writes a partition's LEF and its three Liberty views,
one corner to a session, from the latest of its routed, clock-tree and placed
databases, with an SDC that has no driving cell. The views include the
partition's internal clock latency and leave out the SDC derates, so the
top's derate is not applied twice. The typical view uses the kit's typical
cells. Timing that rests on the arrays is an estimate, because the kit gives
them a typical view only, which is derated by 10% at every corner. The
slice's own LEF and Liberty are not written by any target yet. The partition
views in the build at present come from the repaired placements of the frozen
RTL, with ideal clocks and estimated parasitics, so they serve the top's
placement only.

The scan chain order of each partition is written beside its database
(``scan_chains.csv``: chain, position, instance and whether the flop's ``QN``
shows the shifted bit inverted).

Stepping A and stepping B
-------------------------

Both steppings are delivered.

- Stepping A is the base database, signed off with a hold uncertainty of
  6 ps and a maximum transition of 120 ps.
- Stepping B is an ECO on that routed database, signed off with a hold
  uncertainty of 10 ps, a maximum transition of 90 ps and hold buffers under
  10% of cell area. It resizes and adds cells (at most 6% of each
  partition's instances) and only resizes clock buffers.

Outlines, pins, arrays and the clock tree's topology are the same in both, so
the chip floorplan and the slice's abstract do not change between them. Their
timing views and GDS differ. Stepping B comes with a count per partition of
the cells that the ECO added or resized. The ECO is not built yet.
