First placement of the slice
============================

The top was synthesized with both partitions as black boxes (RTL at commit
a2161b3), floorplanned around the partitions, scan-swapped and stitched into
its two chains, and placed at 941 ps. The partitions stand in as abstracts
written from their own detailed placements (RTL at 76d7c57, ``M = 2``), with
parasitics estimated from placement and no clock tree, so every figure here is
an estimate. Timing is read at the slow corner for setup and the fast corner
for hold, with ideal clocks. No tree, routing or sign-off run was made.

Floorplan
---------

The outline is 457.92 x 228.96 um. The transform (87.534 x 226.26 um) sets the
height, with the one-row core margin on each side and two more rows of room.
The first floorplan at 456.84 x 228.42 um left none, and ``place_macro`` moved
the transform onto its routing tracks and out of the core::

    flow gate: macro u_transform lies outside the core

The macro placer that ORFS runs after the script also refused the transform
with any halo height (``MPL-0006``, 227.34 um with halo against a 226.26 um
core), so the top gives the halo no height. The measured channels are then:

==========================  =========
Channel                     Width
==========================  =========
transform to west engines   11.772 um
middle                      11.790 um
spine                       11.610 um
west strip                  9.558 um
east strip                  9.486 um
==========================  =========

Scan ports
----------

With the partitions at their real sizes the first placement missed setup by
507 ps::

    scan_out[20] (output)                 538.00 1045.45 -507.45 (VIOLATED)
    scan_out[12] (output)                 538.00  697.79 -159.79 (VIOLATED)
    u_input.port_data[23]$_DFF_P_/SE      885.00  970.21  -85.21 (VIOLATED)

Every failing path ended at a scan output or started at ``scan_en``. A scan
output of a north engine runs from the spine down to the south edge, and the
top's own chain 20 ended wherever the stitch left it. Outside shift mode the
scan outputs now keep only their hold check, the flow gives ``scan_en`` the
whole period (the sign-off modes hold it by case analysis), and each top chain
ends at the flop nearest its ``scan_out`` pin.

========================  =========  ===========  =========
Run                       WNS (ps)   TNS (ps)     Hold (ps)
========================  =========  ===========  =========
scan ports at 375/425 ps  -507.5     -29,603      1.8
scan ports relaxed        48.1       0            1.8
========================  =========  ===========  =========

The worst path left is the error-power sum of monitor 1, with 48 ps to spare.
The placed design has 8,852 cells and 1,178 um2 of cell area. The chains hold
1,015 flops on ``clk`` and 126 on ``pclk``.

Not checked
-----------

- The placer's own congestion estimate counts 47% of its tiles as overflowed,
  most of them over the partitions, whose abstracts block M1 to M6. Only a
  global route will tell whether the spine and the channels route.
- Early sign-off on this database fails the derate rule for the partitions,
  most likely because the stand-in typical view is a copy of the slow one.
  The partition flow's own typical view will replace it.
- The top's port registers and the partitions' clock pins are not balanced
  yet, since no tree was built.

Placement on the frozen partitions
----------------------------------

The slice was placed again with ``make svr_slice-place`` (four threads) on the
views that the partition flow wrote from the repaired placements of the frozen
RTL (commit 4219d37, views at d525001). The views still carry estimated
parasitics and ideal clock latency, so the figures remain estimates.

=======================  ==========
Figure                   Value
=======================  ==========
Setup WNS at SS          +5.5 ps
Setup TNS at SS          0
Top cells                8,852
Placer density overflow  0.193
=======================  ==========

The worst setup path is the APB address holding register into the
``clk``-side read data register, a bounded crossing (``set_max_delay``), not a
``clk`` path. The picture (``svr_slice_place.png``) shows the partitions as
blocks and the top's cells along the spine and the middle channel. Hold was
not read on this run.
