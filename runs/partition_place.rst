First placement of the partitions
=================================

Both partitions were taken through synthesis, floorplan, scan swap, power
grid, global placement with the scan stitch, and detailed placement at 941 ps,
on the RTL at commit 76d7c57 (``M = 2``). Timing is read at the slow corner for
setup and the fast corner for hold, with ideal clocks, so hold figures are
before any repair. No clock tree, routing or sign-off run was made.

Scan enable and scan output budgets
-----------------------------------

The first global placement of the engine (RTL of an earlier commit, outline
172.8 x 113.4 um) read a setup slack of -230.6 ps and a total of -1,046 ns.
Every one of the worst paths started at ``scan_en``::

    791.0  791.0 v input external delay
      ...  842.8 v input191/Y (BUFx12_ASAP7_75t_R)
      ... 1086.3 v place14091/Y (BUFx2_ASAP7_75t_L)
           856.2   data required time
          -230.6   slack (VIOLATED)

The constraints gave ``scan_en`` the 150 ps input budget of a registered data
port, although it reaches every flop through a buffer tree and switches only in
shift mode, at 10 ns. The scan outputs had the same problem, because a chain
ends wherever the stitch leaves it. Outside shift mode both now get the whole
period, and all modes keep the functional outside times (791 ps in, 771 ps
out). Read again on the same database:

===========================  ==========  ===========
Constraint                   WNS (ps)    TNS (ps)
===========================  ==========  ===========
scan_en and scan_out 150 ps  -230.6      -1,045,983
whole period outside shift   -124.5      -9,620
===========================  ==========  ===========

Results
-------

=================  ======  ========  =========  ========  =======  ==========
Partition          Stage   WNS (ps)  TNS (ps)   Hold      Cells    Cell area
=================  ======  ========  =========  ========  =======  ==========
``svr_bin_engine`` global  -121.8    -10,208    -17.0     61,801   7,947 um2
``svr_bin_engine`` detail  -119.4    -9,643     -17.1     61,842   7,950 um2
``svr_transform``  global  -60.2     -1,617     -17.1     68,371   8,793 um2
``svr_transform``  detail  -55.6     -1,356     -17.3     68,419   8,798 um2
=================  ======  ========  =========  ========  =======  ==========

The floorplan check passed on both placed databases: utilization 49.2% (engine)
and 52.0% (transform) at floorplan, arrays in R0 and MY facing the logic, halos
and hold-buffer strips in place, pins on their edges, four chains each with
every flop (5,276 and 5,754), nothing above M6.

- In the engine the worst paths start at ``rst_n``, which went to its flops
  without a port register (-119.4 ps at ``u_xform/held_valid``). Its worst
  register-to-register path is -38.8 ps, a twiddle product in
  ``u_xform/u_split/u_mult`` (16 x 12 bits in one cycle, 31 cells deep). The
  outputs ``err_valid``, ``soft_start`` and ``wacc_ack`` miss their 170 ps by
  6 to 11 ps, because their registers sit away from the south edge.
- In the transform the worst paths are the twiddle products of the first stage
  of ``u_fft_b`` (-55.6 ps), the same multiplier as in the engine.
- The hold misses of -17 ps are array inputs (50 ps hold time against an ideal
  clock). They are left to the repair after the clock tree, which has the
  keep-out strips beside each array for its buffers.
- The SLVT share is 25.9% (engine) and 26.5% (transform) after detailed
  placement, under the 28% limit. It was 31.6% and 32.4% at floorplan, before
  the buffers of the placement steps (all LVT) were added, so the margin is
  small.
- The engine's reset was registered at its port in commit c5d92f5, after this
  run. That change has not been placed.

Setup repair after placement
----------------------------

The stock ORFS step ``repair_timing`` after detailed placement (a side branch
that the clock tree does not read) was run once on both databases, to see what
sizing alone gains:

=================  ========  =========  ======  =====================
Partition          WNS (ps)  TNS (ps)   Cells   Moves
=================  ========  =========  ======  =====================
``svr_bin_engine`` -70.4     -4,611     62,103  250 resized (195 Vt)
``svr_transform``  +0.1      0          68,795  195 resized (167 Vt)
=================  ========  =========  ======  =====================

The transform closes by sizing. The engine's remaining misses are the paths
from ``rst_n``. The same repair runs in the flow after the clock tree, in the
tree hook.

Engine with its reset registered
--------------------------------

The engine was placed again on the RTL at commit 1b8ab37, which registers
``rst_n`` at its port. The outline and flow were unchanged.

==========  ===================  ===================
Stage       76d7c57 WNS / TNS    1b8ab37 WNS / TNS
==========  ===================  ===================
global      -121.8 / -10,208 ps  -84.2 / -1,876 ps
detail      -119.4 / -9,643 ps   -52.5 / -1,505 ps
==========  ===================  ===================

The floorplan check passed (utilization 49.7% at floorplan). The worst paths
now end at ``level_q`` and ``mu_q`` (-52.5 ps), which load ``cfg_level``
and ``cfg_mu`` with ``frame_start`` straight from the port as the enable, so
the input budget of 150 ps also holds the enable logic. The worst
register-to-register path is the twiddle product in
``u_xform/u_split/u_mult`` (-35.9 ps). The outputs ``wacc_rdata``,
``err_valid`` and ``soft_valid`` miss their budget by 19 to 22 ps. SLVT is
24.4% of the cells.

Clock tree trial on the transform
---------------------------------

The tree hooks were run once on the transform's placed database (RTL at
76d7c57): the array clock pins came off before the tree (5,754 sinks, 317
buffers, five levels), went back onto the net of the register that drives each
array's read address, and the SDC was read again with the tree built before
repair. After setup repair the worst slack was -16.6 ps on
``u_frame/frame_block``, the one registered output with input logic in front
of it. Hold repair added 2,722 buffers (1.9% of the area) and left -22.0 ps,
worst on SI pins, where neighbouring scan flops sit on different clock leaves.
These figures use estimated parasitics and were not checked by sign-off.
