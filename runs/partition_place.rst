Placement of the partitions
===========================

Both partitions were run from synthesis through floorplan, scan swap, power
grid, global placement with the scan stitch, detailed placement and the setup
repair at 941 ps, on the RTL frozen at commit 4219d37 (repository at 45c5fff,
``M = 2``). The two runs were made side by side with four threads each. Setup
is read at the slow corner and hold at the fast corner, with ideal clocks and
parasitics estimated from placement. The target is a placed WNS no worse than
-47 ps (5% of the period) at the slow corner.

Results
-------

==================  ==============  ========  ========  =========  =======  ==========
Partition           Stage           WNS (ps)  TNS (ps)  Hold (ps)  Cells    Cell area
==================  ==============  ========  ========  =========  =======  ==========
``svr_bin_engine``  global          -100.2    -2,592    -16.8      63,528   8,135 um2
``svr_bin_engine``  detail          -29.4     -493      -17.1      63,561   8,138 um2
``svr_bin_engine``  setup repair    -4.1      -24       -16.9      63,573   8,139 um2
``svr_transform``   global          -32.1     -586      -17.4      68,059   8,760 um2
``svr_transform``   detail          -32.0     -689      -17.7      68,090   8,763 um2
``svr_transform``   setup repair    -2.7      -20       -17.5      68,107   8,764 um2
==================  ==============  ========  ========  =========  =======  ==========

Cells are counted without taps and arrays. Both partitions meet the target
after the repair. The floorplan check passed on both repaired databases
(utilization 50.6% and 52.3% at floorplan, four chains holding all 5,357 and
5,698 flops). The outlines are those of the earlier runs (engine 163.89 x
107.19 um, transform 87.534 x 226.26 um).

Cell counts at ``M = 2``:

==================  ==========  ============  ==========  ======  ==========  ============
Partition           Synthesis   Synth. area   Placed      Flops   SLVT share  Locked count
==================  ==========  ============  ==========  ======  ==========  ============
``svr_bin_engine``  62,381      7,643 um2     63,573      5,357   25.7%       46,000
``svr_transform``   66,669      8,253 um2     68,107      5,698   27.1%       42,000
==================  ==========  ============  ==========  ======  ==========  ============

Both partitions stay well above the locked cell counts. The SLVT share is
31.2% and 32.5% after synthesis and falls under the 28% limit once placement
adds its LVT buffers. The transform keeps less than a point of margin.

Setup repair in the placement stage
-----------------------------------

The sizing repair now runs inside detailed placement (``POST_DETAIL_PLACE_TCL``)
and is followed by legalization, so ``3_place.odb`` is the repaired database
that the clock tree reads. It repairs setup only, because hold against ideal
clocks means little before the tree. The engine's repair log::

    Iter | Removed | Resized | Inserted | ... |    WNS  |  EnTNS | Viol | Worst
      0* |       0 |       0 |        0 | ... | -29.444 | -493.2 |   55 | u_xform/u_split/u_mult/im_cos[28]
   final |       1 |     125 |       13 | ... |   0.075 |    0.0 |    0 | u_xform/u_split/u_mult/im_sin[27]

The repair reaches positive slack in both partitions (123 and 91 of the moves
are Vt swaps), and the legalization after it gives back 3 to 4 ps. The
transform stopped one endpoint short (RSZ-0062, ``u_frame/frame_block`` at
-0.6 ps), which is no longer among the five worst after legalization.

Every step that adds cells now ends with ``global_connect``: the resizer after
global placement, the repair here, the repair after the tree and both routing
steps. On the earlier runs 96 repair buffers of the transform's
``3_place.odb`` had no supply connection. Both repaired databases now have none
open.

Worst paths
-----------

- Engine, before the repair: the twiddle products of ``u_xform/u_split/u_mult``
  (-29.4 ps at ``im_cos[28]``). After it, the product of ``u_xform/u_pre/u_mult``
  (-4.1 ps at ``im_sin[24]``, from the operand register ``p_im[1]``, 26 cells
  deep).
- Transform, before the repair: ``u_frame/frame_block`` (-32.0 ps), the
  registered output with input logic in front of its flop. After it, the
  twiddle product of the first stage of ``u_fft_b`` (-2.7 ps at ``im_sin[26]``,
  from the stage's ``twiddle_sin`` register, 26 cells deep) and those of
  ``u_split/u_split_second``.
- Every remaining path is a whole 16 x 12 twiddle product in one cycle. A
  second pipeline stage inside ``svr_twiddle_mult`` would clear them. The split
  into 16 x 6 halves was measured slower before placement and was taken back.
- Hold reads -17 ps on both, at the array inputs against an ideal clock. The
  hold repair after the tree handles it.

Views and pictures
------------------

``make <level>-views`` wrote ``<level>.lef`` and a Liberty view for each of the
slow, typical (the kit's TT) and fast corners into ``build/<level>/views/``,
each corner in an openroad session of its own, from the repaired
``3_place.odb`` with estimated parasitics and the level's SDC without its
driving cell. A model written after removing the SDC derates had the same
clock-to-output, so the views carry no derate. The engine's ``wacc_ack``
clock-to-output (smallest load and slew) reads 117 ps slow, 80 ps typical and
59 ps fast.

The pictures ``svr_bin_engine_place.png`` and ``svr_transform_place.png`` show
each placed partition in 1 um tiles coloured by the top-level instance that
holds most of the tile's cell area, with the arrays outlined and the signal
pins marked (``make <level>-image``).

Not checked
-----------

No clock tree, routing or sign-off was run on these databases, so the views
hold ideal clock latency and estimated parasitics. The ``<level>-final``
target was not run.

Earlier runs
------------

Scan enable and scan output budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

First placement on the RTL at 76d7c57
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first placement of both partitions used the RTL at commit 76d7c57 and
the flow of that time, which ended at detailed placement without a repair.

==================  ======  ========  =========  ========  =======  ==========
Partition           Stage   WNS (ps)  TNS (ps)   Hold      Cells    Cell area
==================  ======  ========  =========  ========  =======  ==========
``svr_bin_engine``  global  -121.8    -10,208    -17.0     61,801   7,947 um2
``svr_bin_engine``  detail  -119.4    -9,643     -17.1     61,842   7,950 um2
``svr_transform``   global  -60.2     -1,617     -17.1     68,371   8,793 um2
``svr_transform``   detail  -55.6     -1,356     -17.3     68,419   8,798 um2
==================  ======  ========  =========  ========  =======  ==========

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

Setup repair as a side step
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stock ORFS step ``repair_timing`` after detailed placement (a side branch
that the clock tree does not read) was run once on both databases, to see what
sizing alone gains:

==================  ========  =========  ======  =====================
Partition           WNS (ps)  TNS (ps)   Cells   Moves
==================  ========  =========  ======  =====================
``svr_bin_engine``  -70.4     -4,611     62,103  250 resized (195 Vt)
``svr_transform``   +0.1      0          68,795  195 resized (167 Vt)
==================  ========  =========  ======  =====================

The transform closes by sizing. The engine's remaining misses are the paths
from ``rst_n``. The same repair runs in the flow after the clock tree, in the
tree hook.

Engine with its reset registered
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree hooks were run once on the transform's placed database (RTL at
76d7c57): the array clock pins came off before the tree (5,754 sinks, 317
buffers, five levels), went back onto the net of the register that drives each
array's read address, and the SDC was read again with the tree built before
repair. After setup repair the worst slack was -16.6 ps on
``u_frame/frame_block``, the one registered output with input logic in front
of it. Hold repair added 2,722 buffers (1.9% of the area) and left -22.0 ps,
worst on SI pins, where neighbouring scan flops sit on different clock leaves.
These figures use estimated parasitics and were not checked by sign-off.
