Derivative at M = 3: closure of the partitions and the slice
============================================================

This record follows *Derivative at M = 3: first routed trial of the
partitions*. It covers the third build of both partitions and the second
build of the slice, with the causes that the first trial and the second
attempt left and the fix for each. All changes are derivative-only stage
inputs: release 1.0 reads none of them, and its stage stamps do not hash them.

Causes and fixes
----------------

The partitions' tree hook for the derivative, ``flow/m3/cts_post.tcl``
(commit c893fce), now does four things around release 1.0's hook:

==============================================  ===============================================
Cause (first trial or second attempt)           Fix in the derivative's tree hook
==============================================  ===============================================
Engine: 28 pins over 90 ps at FF on constant    Before release 1.0's hook, every buffer or
nets of stage 1's unity twiddle, each a         inverter of a constant is taken out, and the
``TIELOx1`` with up to 55 loads or an           constant's loads get ties of their own value
``INVx6`` of one with up to 35, all within      in groups of at most six, at the group's
about 13 x 4 um. A tie has one size only.       centre. Engine: 342 ties placed, 73 ties,
                                                buffers and inverters removed; transform 662
                                                and 142.
Transform: two array buffers hung 80 um from    After release 1.0's hook, an array clock
the rest of their tree net (139 ps at SS),      buffer more than 10 um from the other pins of
because the hook puts them on the net of the    its net moves to the nearest net of the same
read-address register's leaf.                   tree level (a net that drives leaf buffers,
                                                from a driver of the same level). Transform:
                                                4 of 10 moved (80.8 and 28.9 um away before,
                                                0.0 and 0.3 um after); engine: none.
Second attempt: repeaters on every clock net    No repeater goes in. Clock nets over 60 um
over 60 um, put in after the tree's             are only listed: the root nets (136.5 um in
balancing, clocked their registers about        the engine, 105.2 um in the transform, which
25 ps late (own skew 65.6 ps) and cost 1.7 ps   release 1.0's ``clock_root.tcl`` keeps beside
of setup on a port path. The same guard had     the clock port) and one level-1 net of the
put a repeater on the transform's root net      transform (65.3 um). Timing is repaired again
ahead of one of its two branches only.          after the moves.
Engine: 13 spectrum port registers 4 ps short   Registers fed from input ports get a buffer
of hold at FF, which the repair round could     before their D pin until they have 10 ps over
not move (RSZ-0064).                            the flow's hold margin (release 1.0's
                                                ``port_hold.tcl``). Engine: 136 buffers in
                                                three passes; transform: 32.
==============================================  ===============================================

The slice's trial stopped at global route. Its flow session at the tree timed
a scan step of 467 um, from ``u_input.feed_data[2]`` to
``u_merge.out_data[14]``, at -611 ps (the flow leaves the scan enable free, so
shift paths are timed at the functional clock). The repair left it at
-275 ps, and the setup repair at global route then took 26 buffers out,
among them hold buffers, before the hold repair stopped at -26.2 ps. Release
1.0's stitch steps from the scan_in pin to the nearest flop not yet taken,
which leaves a few long steps: the same kind of step (448 um) is in release
1.0's slice, where the repair met it. The derivative's slice now runs
``flow/m3/slice_scan_stitch.tcl`` (commit acc1b96): release 1.0's stitch, then
2-opt moves on each chain with the scan_in pin and the last flop kept, and
``scan_chains.csv`` written again in the new order.

=========================  ===================  ===================
Chain                      before 2-opt         after 2-opt
=========================  ===================  ===================
20 (clk, 1,015 flops)      3,085 um             2,377 um, longest step 247.2 um
21 (pclk, 126 flops)       536 um               464 um, longest step 69.2 um
=========================  ===================  ===================

Partitions
----------

``make m3-svr_bin_engine-final`` and ``make m3-svr_transform-final`` at seven
threads side by side, from the tree stage (the stages before it were up to
date by content), flow of commit c893fce; views by ``make
m3-<partition>-views``; each level judged by a whole ``signoff run --record``.
The transform's first whole run failed only on its stale pending row, which
was removed, and ran again; the engine's likewise.

=================================  ========================  ========================
Figure                             ``svr_transform_m3``      ``svr_bin_engine_m3``
=================================  ========================  ========================
verdict                            SIGNOFF PASS (27 pass)    SIGNOFF PASS (27 pass)
placed cells, utilization          72,140, 54.8%             70,787, 53.0%
setup at SS                        +7.3 ps                   +8.1 ps
hold at FF                         +3.0 ps                   +0.3 ps
transition                         pass                      pass
repair round                       once, no transition miss  once, no transition miss
power (workload, TT), drop         71.2 mW, 0.64%            56.0 mW, 0.65%
own skew at SS (40 ps share)       40.2 ps (fails by 0.2)    47.6 ps (fails)
=================================  ========================  ========================

The transform's own clock-tree check (``scripts/clock_tree.sh --revision m3
--level svr_transform``) reads 40.2 ps of skew at SS, 38.6 at TT and 38.7 at
FF, against the 40 ps share of the slice's 100 ps that the plan gives a
partition; release 1.0's transform read 39.0 ps at SS. Sign-off's own skew
figure for the level is 37.2 ps. The share is the plan's budget, not a limit
of the specification; the slice's skew is judged against the specification's
100 ps below.

The engine's own check reads 47.6 ps at SS, 44.9 at TT and 44.2 at FF, and
sign-off's skew figure 44.4 ps; release 1.0's engine read 33.6 ps at SS
(sign-off 28.9 ps). Its latest sinks, at 239.8 ps (SS), are the weight
arrays' write-data registers ``u_weights/g_array[1].wr_data``, whose leaves
hang on ``clknet_5_2_0_clk``: that level-5 net carries 18 loads and 50.5 fF
at SS (the other level-5 nets about 30 fF), since release 1.0's hook puts two
of the arrays' clock buffers, copies of a ``BUFx24`` leaf, on it, and four on
``clknet_5_8_0_clk``. Its earliest sinks are in the forward transform's
stage 1, at 192.1 ps. No fix was built in this pass: buffers of a smaller
size for the arrays, or their own level-5 branch, would need the engine built
again from the tree, and then the slice.

Engine skew: two trials
~~~~~~~~~~~~~~~~~~~~~~~

Two changes were tried afterwards on the engine's routed database, in memory
only, by ``runs/m3_skew_trials.tcl`` (output ``runs/m3_skew_trials.txt``):
OpenROAD at SS with parasitics estimated from placement, which read 45.9 ps of
skew on the database as routed against the own check's 47.6 ps from the SPEF.
Neither reaches the 40 ps share, and neither was built.

- The arrays' eight clock buffers in smaller sizes: 44.3 ps with ``BUFx16f``
  or ``BUFx12f``, 54.1 ps with ``BUFx8`` and 48.6 ps with ``BUFx6f``. A
  smaller buffer takes only the arrays' own clock pins off the late end; the
  write-data registers ``u_weights/g_array[1].wr_data`` stay at 258.1 ps. So
  the arrays' buffers are not what makes those registers late, as the
  paragraph above had supposed. Their leaf ``clkbuf_leaf_24_clk`` sits at
  the end of ``clknet_5_2_0_clk``, a net of 16 leaves over 14.6 x 23.3 um,
  and that stage takes 56.3 ps, against 36.4 ps for the earliest sinks' leaf.
  On the same path the first level's branch ``clkbuf_1_0_0_clk`` takes
  78.2 ps against 66.9 ps for ``clkbuf_1_1_0_clk``, because release 1.0's
  ``clock_root.tcl`` keeps the root buffer beside the clock port at x =
  137.86 um: about 135 um of wire to the far branch and 66 um to the near one.
- The root buffer moved along the port's edge towards the middle of the two
  branches (x = 110, 95, 90.4 and 85 um): 43.7 ps at each. The earliest sinks
  move to the other branch (``u_xform/u_pre/u_mult``), the insertion grows by
  5 to 15 ps, and the root buffer's input transition rises from 19.3 ps to
  38 to 57 ps, the long wire that ``clock_root.tcl`` moved the root to drive.

The spread is therefore in the tree's own balance at its last levels, not in
one net that a local change would mend.

Engine skew: the leaf clusters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder chose leaf clusters of 30 sinks within 50 um for the engine
(CTS-0206, the stock settings), so a leaf net such as ``clknet_leaf_24_clk``
may span most of a level-5 region. The tree stage was run again on a copy of
the third build's ``3_place.odb`` (ORFS's ``do-cts`` with the derivative's
hook at 9576595 and ``CTS_CLUSTER_SIZE`` and ``CTS_CLUSTER_DIAMETER`` set),
and ``runs/m3_skew_trials.tcl`` read each ``4_cts.odb``; the third build's own
``4_cts.odb`` reads 45.9 ps there, as its routed database does.

==========================  ============  ===========================  ================================
Leaf clusters               leaf buffers  skew, arrays' BUFx24 copies  skew, arrays' buffers as BUFx12f
==========================  ============  ===========================  ================================
30 sinks, 50 um (stock)     315           45.9 ps                      44.3 ps
20 sinks, 20 um             306           40.3 ps                      34.5 ps
15 sinks, 15 um             410           43.1 ps                      36.5 ps
20 sinks, 15 um             403           43.6 ps                      not read
==========================  ============  ===========================  ================================

With clusters of 20 sinks within 20 um the write-data registers are no longer
the latest sinks, and the arrays' own clock pins are (254.3 ps); the smaller
array buffer then takes those about 6 ps earlier. The engine takes both from
81c3fcf (``M3_CTS_SETTINGS_svr_bin_engine`` in ``flow/m3.mk``, and
``M3_ARRAY_CLOCK_BUFFER`` in the derivative's hook), the third of the
engine's attempts at the share after the two trials above. The same clusters
on the transform read 36.4 ps against its 36.0 ps at the tree stage (its own
check reads 40.2 ps routed), and its arrays' buffers bear on none of its
latest sinks, so the transform keeps the stock tree.

Slice
-----

The slice was built again on the third build's partition views with ``make
m3-svr_slice-final TOP_CORES=6``: from synthesis at acc1b96 (its
configuration names the new stitch) for the second build, then from the
repair round at e490473 (20 ps, stopped) and d4a7ffa (15 ps) for the third.

==============================  ==================  ==================  ==================
Figure                          first trial         second build        third build
==============================  ==================  ==================  ==================
scan chain 20, longest step     467 um              247.2 um            247.2 um
flow setup at the tree          -275.3 ps           +0.3 ps             +0.3 ps
hold buffers, tree stage        853                 614                 614
hold buffers, global route      326, then GRT-0232  48                  48
repair round (hold margin)                          10 ps, twice        15 ps, twice
sign-off setup at SS                                +18.2 ps            +16.6 ps
sign-off hold at FF                                 -0.5 ps (shift)     +12.5 ps
==============================  ==================  ==================  ==================

The second build's only sign-off miss (a partial run of slack, electrical,
constrained, ir and power) was hold in shift at FF from ``scan_en`` to the
scan enable of ``u_regs.ack``: its budget counts from the mean arrival of the
routed tree at the slice's registers, and ``u_regs.ack`` is clocked 99 ps
after that mean, so the path had 10.5 ps less than the round's own view. A
round at 20 ps of hold margin needed 1,164 changes, over the 1,125 (6%) that
a round may make, and stopped; at 15 ps it made 618 in its first pass and
ran a second pass for six transition misses.

Own checks of the third build, on its sign-off outputs (``make
m3-flat-timing``, ``scripts/clock_tree.sh --revision m3``, ``scripts/scan_shift.py
--revision m3 svr_slice``, ``make m3-reset-x``):

=========================  ==========================================================
Check                      Result
=========================  ==========================================================
flat timing, func          setup +16.6 / +162.4 / +224.0 ps, hold +21.8 / +17.1 / +6.7 ps
                           at SS / TT / FF: pass
flat timing, shift         setup +20.3 / +270.5 / +405.9 ps, hold as in func; scan_en
                           hold +50.1 / +31.1 / +22.5 ps: pass
clock tree, whole slice    insertion 568.8 / 453.3 / 385.4 ps (595), skew 92.8 / 92.1 /
                           88.6 ps (100), worst slew 75.1 ps (80): pass
scan shift                 22 chains, 31,518 flops: pass
four-state reset           pass
=========================  ==========================================================

Sign-off of the third build
---------------------------

``signoff run signoff/svr_slice_m3.toml --record`` on the third build passed
27 checks (slack +16.6 ps at SS and +12.5 ps at FF, electrical, clocks, DRC,
LVS, IR, power, bench, coverage, mutants, gate-level simulation, equivalence
and the outline goal, ``die_area_um2`` = 107,833.68) and ended SIGNOFF FAIL
on ``levels`` alone, besides the ``tool:`` row on ``constrained``
crossings/shift that release 1.0's slice has too. Its first run had failed
``levels`` on the views' copies of the partitions' GDS, which no partition
run judges, and the configuration now names the partitions' own
``6_final.gds``, as release 1.0's does. The second run failed ``levels``
because those files had been written again after the partitions' own runs:
a ``make m3-<partition>-final`` that found every stage stamp up to date
still let ORFS's finish step write ``6_final.*`` again at 22:31. The
databases are the same (``6_final.odb`` keeps its checksum, which the own IR
split compares), but the GDS carries new timestamps. The partitions'
``--release`` runs (both SIGNOFF PASS) came after that and judged the new
files; their whole ``--record`` runs were started again on them at the end
of this pass, and the slice's whole run has not been repeated after them.

The top's figures from that run: 12,428 placed cells, setup +16.6 ps, hold
+12.5 ps, 3.54 mW for the top's cells at TT, mean ``clk`` arrival 495.0 ps
at SS, port skew 65.4 ps, and 0.88% of static drop for the top's own cells.

The partitions' whole runs, started again on the current files, are both
SIGNOFF PASS (27 checks), and ``signoff run signoff/svr_slice_m3.toml --only
levels`` then passes both items. The slice's whole run counted no partition
power, since its ``levels`` check had failed (``macro_power_mw`` 0; release
1.0's slice run counted 288.2 mW), so its 0.88% of drop and the own IR
split's top figures (0.000% at every partition) are not a measurement of the
slice. The drop stays the estimate of *Derivative at M = 3: power and IR
drop before the outline is fixed* until the slice's whole run is repeated.
The own IR split passing on those figures is listed as a weakness.

Fourth build: ``make m3-signoff`` from an empty build
-----------------------------------------------------

An empty-build run of ``make m3-signoff NUM_CORES=7 SIGNOFF_JOBS=3`` at
5b5c112 (the third build's flow, with the top pinned at six threads by
``M3_TOP_CORES``) was stopped after the partitions' route: every database of
both partitions up to ``5_route.odb`` had the same SHA-1 as the third
build's, except the engine's ``5_1_grt.odb`` (4 bytes longer; the engine's
``5_2_route.odb`` that follows it was the same again). The flow repeats from
an empty build at a fixed thread count.

The derivative's build folder was then emptied, and ``make m3-signoff
NUM_CORES=7 SIGNOFF_JOBS=3`` ran from it at 81c3fcf, the flow with the
engine's leaf clusters and array clock buffers above; the step logs are in
``build/signoff-steps-m3``. The transform's flow is unchanged, and its
sign-off run gives the third build's 14 recorded figures exactly.

=================================  ========================  ========================
Figure                             ``svr_transform_m3``      ``svr_bin_engine_m3``
=================================  ========================  ========================
verdict                            SIGNOFF PASS (27 pass)    SIGNOFF PASS (27 pass)
placed cells                       72,140                    70,684 (70,787)
setup at SS                        +7.3 ps                   +8.3 ps (+8.1)
hold at FF                         +3.0 ps                   +2.6 ps (+0.3)
transition                         pass                      pass
power (workload, TT), drop         71.2 mW, 0.64%            55.2 mW (56.0), 0.65%
clock network power                8.28 mW                   7.41 mW
sign-off skew figure               37.2 ps                   34.6 ps (44.4)
own skew at SS (40 ps share)       40.2 ps, fails by 0.2     37.2 ps (47.6), pass
own insertion at SS (320 ps)       223.4 ps                  231.1 ps
``--release`` run                  SIGNOFF PASS (28 pass)    SIGNOFF PASS (28 pass)
=================================  ========================  ========================

The engine's figures in brackets are the third build's. Its own clock-tree
check reads 37.2 ps of skew at SS, 34.4 ps at TT and 33.5 ps at FF, with the
worst tree slew 75.4 ps (80 ps). The latest sink at SS is an array's clock
pin (``u_weights/g_array[1].u_array/u_macro/wclk``, 231.1 ps).

The slice was built on the fourth build's partition views, at six threads,
with the third build's flow. Its tree stage put in 829 hold buffers and its
global route 54; the repair round made 626 changes of the 1,134 allowed, and
a second pass 38 for one transition miss.

=========================  ==========================================================
Figure                     ``svr_slice_m3``, fourth build (third build in brackets)
=========================  ==========================================================
verdict                    SIGNOFF OPEN, 28 pass; open: ``constrained`` crossings/shift, the ``tool:`` row
placed cells (top)         12,606 (12,428)
setup at SS                +6.8 ps (+16.6), ``u_monitor.square_tick`` to ``u_monitor.sum``; shift +10.6 ps
hold at FF                 +12.9 ps (+12.5), in shift from ``scan_en``; ``func`` +15.0 ps
power (workload, TT)       295.2 mW: top cells 3.29 mW, each engine 55.17 mW, transform 71.19 mW
static drop, top           1.74% on VSS at ``u_engine_2`` (12.2 mV), 1.67% on VDD
mean ``clk`` arrival       470.8 ps at SS (495.0), 366.7 ps at TT, 307.1 ps at FF
port skew                  76.9 ps in shift, 26.2 ps in ``func``
outline goal               ``die_area_um2`` = 107,833.68, pass
=========================  ==========================================================

The slice's ``levels`` check passed on the partitions' runs of this build,
so its power and drop count every partition, and 1.74% is the first
measurement of the derivative's top drop (the estimate was 1.83%).

Own checks of the fourth build: the step ``own-m3`` of the run (``make
m3-own``), with the flat timing and the clock-tree figures read from the same
scripts run beside it on the same sign-off outputs:

=========================  ==========================================================
Check                      Result
=========================  ==========================================================
scan shift                 22 chains: pass
four-state reset           pass
SLVT share                 engine 22.48%, transform 23.12%, top 14.77%, whole slice 22.34% (28%): pass
utilization at floorplan   engine 49.89%, transform 51.87%: pass
hold-buffer area           engine 1.87%, transform 2.50%, top 8.14% (under 10%): pass
channels                   9.450 to 11.610 um (12 um): pass
IR split                   engine 0.652%, transform 0.635%, top 1.744% (VSS at ``u_engine_2``),
                           worst sum 2.396% through ``u_engine_2``: pass
flat timing, func          setup +6.8 / +152.2 / +215.2 ps at SS / TT / FF, hold +27.3 /
                           +17.1 / +8.7 ps: pass
flat timing, shift         setup +10.6 / +263.1 / +399.3 ps, hold as in func; scan_en
                           hold +40.6 / +26.3 / +20.0 ps: pass
clock tree, partitions     engine 37.2 / 34.4 / 33.5 ps of skew at SS / TT / FF: pass;
                           transform 40.2 / 38.6 / 38.7 ps: fails the 40 ps share at SS
clock tree, whole slice    insertion 556.7 ps at SS (595): pass; skew 107.6 ps at SS (100): fails
=========================  ==========================================================

The whole slice's skew at SS is 107.6 ps against the specification's 100 ps,
where the third build read 92.8 ps. Both ends are the top's own registers:
the earliest is ``u_bcast.stage[0][79]`` at 449.1 ps and the latest
``u_regs.wacc_req[3]`` at 556.7 ps, so the engine's smaller spread is not
the cause. The top's tree was built on the new engine views and put in 829
hold buffers at its tree stage against the third build's 614. The cause is
read in the next section, and the fifth build below mends it.

Slice skew: the top's register trees
------------------------------------

Read on the fourth build's sign-off outputs at SS in ``func``: each top
register's clock pin was walked back to the ``clk`` port in OpenSTA, with
the arrival at every buffer (a scratch read, not a committed script; the
figures below are its output). The top's 1,018 ``clk`` registers hang on
two trees that release 1.0's hook builds below its chains: ``clk_regs``
below the register-tree root (42 leaves, depth 5) and ``u_monitor.gclk``
below the monitor's clock gate (27 leaves, depth 3).

- Every leaf of ``clk_regs`` is 14 buffers from the port, but not at the
  same time. The earliest leaves (``clkbuf_leaf_2`` to ``6_clk_regs``, with
  ``u_bcast.stage``) reach their registers at 449.1 to 452.7 ps, after
  stages of 24 to 30 ps from the tree's root. The latest (``clkbuf_leaf_18``
  to ``23_clk_regs``, with ``u_regs.wacc_*``) reach them at 548.5 to
  556.7 ps, through a branch whose stages take 36 to 45 ps: the legs of
  that branch are the longest of their levels (134 um at level 1, 98 um at
  level 2), and each level gets as many repeaters as its longest leg needs,
  so the other branches of the level are faster.
- ``u_monitor.gclk``'s registers arrive at 456.0 to 482.5 ps.
- The partitions' registers arrive at 472.5 to 523.1 ps, inside the top's
  own spread.

The bisection of release 1.0's hook equalizes depth, not delay. The
derivative's slice therefore runs release 1.0's hook with one step added in
front of its latency balance (``flow/m3/slice_cts_post.tcl``, 197cdbd): each
register tree is walked from its leaves up, and at every tree net a branch
whose latest register comes more than 8 ps before the net's latest gets
delay buffers of the tree's master beside its first buffer; once a walk adds
nothing, each leaf buffer is held against its whole tree's latest register.
A pad is never put where it would end its branch more than 8 ps late. The
latency balance that follows aligns the partitions' chains with the
balanced trees, as before.

Trials of the tree stage on a copy of the fourth build's ``3_place.odb``
(ORFS's ``do-4_1_cts`` with the hook), read in the hook's log with
parasitics from placement:

==========================================  ======================  ==================  ===========  ============
Hook                                        top registers           partitions' mean    pads added   hold buffers
==========================================  ======================  ==================  ===========  ============
release 1.0's                               474.2 to 563.2 ps       497.6 to 508.6 ps   0            829
each net, rounded pads                      544.7 to 574.6 ps       548.2 to 558.9 ps   14           not read
each net, then each leaf, rounded pads      651.7 to 716.4 ps       675.8 to 685.2 ps   188          826
each net, then each leaf, no pad > 8 ps     547.7 to 575.2 ps       548.2 to 558.9 ps   43           709
==========================================  ======================  ==================  ===========  ============

A partition's mean is its pin's arrival plus the mean of its slow view's
shortest and longest tree path. With rounding alone, the walk over the
leaves rose by up to half a step a pass, since a leaf made late raised every
other leaf's target; the cap on the pads stopped that. The last row is the
committed hook.

Transform skew: trials at the tree stage
----------------------------------------

The transform's own check reads 40.2 ps of skew at SS on the fourth build,
against the plan's 40 ps share. The same walk of clock pins on its sign-off
outputs gives the cause: its 306 leaf buffers reach their registers at 183.2
to 223.4 ps, and the latest leaves are those in the lower part of the
partition (below about y = 80 um, the stages of ``u_fft_a``). Their leaf
parents drive 12 and 14 leaf buffers (``clknet_5_0_0_clk``,
``clknet_5_8_0_clk``), with 60 to 74 ps of slew at the leaf inputs, where the
parents of the earliest leaves drive 6 to 9 with 25 to 35 ps.

Trials of the tree stage on a copy of the fourth build's ``3_place.odb``,
with the derivative's hook and the trial balance of
``runs/m3_transform_tree_trials.tcl`` (the file says how it was hooked in),
read with parasitics from placement:

====================================================  ===================  =========  ==================
Trial                                                 sinks                spread     cells added
====================================================  ===================  =========  ==================
none (the fourth build's tree)                        209.8 to 247.6 ps    37.8 ps    0
leaf parents split to at most 8 leaf buffers          208.8 to 245.8 ps    36.9 ps    22 parent copies
leaf parents split to at most 6                       213.0 to 254.3 ps    41.3 ps    35 parent copies
each leaf padded, BUFx24 pads                         229.9 to 256.2 ps    26.3 ps    170 pads
each leaf padded, BUFx4f pads                         236.9 to 259.5 ps    22.5 ps    433 pads
split to 8, then each leaf padded, BUFx24 pads        231.9 to 258.9 ps    27.1 ps    22 copies, 206 pads
====================================================  ===================  =========  ==================

The walk at each net added no pad: every branch of the tree holds both early
and late leaves, so the branches' latest sinks agree. After the split, the
leaves of the lower part still reach their leaf inputs about 25 ps after
those of the upper part (about 204 ps against 178 ps), so the lateness is in
the levels above the leaf parents as well. Padding the leaves meets the
share at the tree stage, at the cost of 170 BUFx24 cells on the clock and
about 8 ps more insertion; it was not built, since a transform built again
needs the slice built again on its views (about four hours with both
sign-off runs). The transform's miss stays listed.

Fifth build: the slice on the balanced top tree
-----------------------------------------------

The slice alone was built again at 197cdbd, on the fourth build's partition
views, with ``make m3-svr_slice-final``: its stamps were up to date through
detailed placement, so the run restarted at the tree stage (at six threads,
as ``M3_TOP_CORES`` pins it). Its tree stage gave the trial's figures
exactly (top registers 547.7 to 575.2 ps with parasitics from placement,
43 delay buffers), put in 709 hold buffers against 829, and its global route
23. The repair round made 789 changes of the 1,139 allowed (758 of them hold
buffers), and a second pass 40 for 10 transition misses. The partitions'
databases and sign-off runs are the fourth build's.

``signoff run signoff/svr_slice_m3.toml --record -j 8`` then judged it:

=========================  ==========================================================
Figure                     ``svr_slice_m3``, fifth build (fourth build in brackets)
=========================  ==========================================================
verdict                    SIGNOFF OPEN, 28 pass; open: ``constrained`` crossings/shift, the ``tool:`` row
placed cells (top)         12,851 (12,606)
setup at SS                +10.2 ps (+6.8), ``u_merge.mon_data[22]`` to ``u_monitor.square[1][18]``;
                           shift +42.0 ps
hold at FF                 +14.9 ps (+12.9), ``pwdata[2]`` to ``u_apb.port_wdata[2]``, both modes
power (workload, TT)       295.8 mW (295.2): top cells 3.87 mW (3.29), of which the clock network
                           2.66 mW (2.07); partitions as in the fourth build
static drop, top           1.74% on VSS at ``u_engine_2`` (12.2 mV), 1.67% on VDD, as before
mean ``clk`` arrival       540.6 ps at SS (470.8), 420.7 ps at TT, 352.3 ps at FF
port skew                  45.0 ps in shift (76.9), 25.5 ps in ``func`` (26.2)
sign-off skew figure       73.1 ps (104.7)
outline goal               ``die_area_um2`` = 107,833.68, pass
=========================  ==========================================================

Own checks of the fifth build (``make m3-own``, on the fifth build's slice
and the fourth build's partitions):

=========================  ==========================================================
Check                      Result
=========================  ==========================================================
scan shift                 22 chains: pass
four-state reset           pass
SLVT share                 engine 22.48%, transform 23.12%, top 14.79%, whole slice 22.34% (28%): pass
utilization at floorplan   engine 49.89%, transform 51.87%: pass
hold-buffer area           engine 1.87%, transform 2.50%, top 8.71% (under 10%): pass
channels                   9.450 to 11.610 um (12 um): pass
IR split                   top 1.744% (VSS at ``u_engine_2``), worst sum 2.396% through
                           ``u_engine_2``: pass
flat timing, func          setup +10.2 / +179.7 / +237.0 ps at SS / TT / FF, hold +23.7 /
                           +15.0 / +6.4 ps: pass
flat timing, shift         setup +42.0 / +285.1 / +416.4 ps, hold as in func; scan_en
                           hold +41.4 / +23.1 / +18.0 ps: pass
clock tree, whole slice    insertion 583.1 / 470.4 / 404.0 ps and skew 73.7 / 70.4 / 75.5 ps
                           at SS / TT / FF (595 ps, 100 ps), worst tree slew 77.9 ps (80 ps):
                           pass in both modes
clock tree, partitions     engine 37.2 / 34.4 / 33.5 ps of skew at SS / TT / FF: pass; transform 40.2 / 38.6 / 38.7 ps: fails the 40 ps share at SS, as on the fourth build
=========================  ==========================================================

At SS the slice's own registers now arrive at 525.1 to 583.1 ps and the
partitions' at 509.4 to 560.7 ps; the earliest sink is a transform register
(``u_transform/u_fft_b/g_stage[3].u_stage``), the latest ``u_regs.wacc_input[0]``.
With parasitics from placement the tree stage had put the top's registers
within 27.5 ps; after routing they spread 58.0 ps, so the routed tree adds
about 30 ps of spread that the balance does not see. The insertion rose by
26.4 ps, since every branch now ends with the latest: 11.9 ps under the
595 ps at SS.

Sixth build: the transform's tree balanced at its leaves
--------------------------------------------------------

The transform was built again at 422a33e with the leaf balance of the
trials above (``flow/m3/cts_post_balanced.tcl``, which runs the derivative's
hook with ``flow/m3/tree_balance.tcl`` in front of its second timing
repair), by ``make m3-svr_transform-final m3-svr_transform-views
NUM_CORES=7``: its stamps were up to date through detailed placement, so
the run restarted at the tree stage, and the tree stage gave the trial's
figures exactly (26.3 ps with parasitics from placement, 170 delay
buffers). The engine is the fourth build's. The slice was then built again
on the new transform views with ``make m3-svr_slice-final``, from its
floorplan, and both were judged by ``signoff run --record``.

=================================  ===========================================
Figure                             ``svr_transform_m3``, sixth build (fourth)
=================================  ===========================================
verdict                            SIGNOFF PASS (27 pass)
placed cells                       72,660 (72,140)
setup at SS                        +8.9 ps (+7.3)
hold at FF                         +4.0 ps (+3.0)
power (workload, TT), drop         73.5 mW (71.2), 0.64% (0.64%)
clock network power                10.59 mW (8.28)
sign-off skew figure               33.1 ps (37.2)
own skew at SS / TT / FF (40 ps)   34.0 / 28.6 / 26.4 ps (40.2 / 38.6 / 38.7), pass
own insertion at SS (320 ps)       236.4 ps (223.4)
``--release`` run                  SIGNOFF PASS (28 pass)
=================================  ===========================================

The 170 pads cost 2.3 mW of clock power in each transform (0.8% of the
slice) and 13 ps of insertion.

The slice's tree stage on the new transform views put in 38 delay buffers
(top registers 546.6 to 572.4 ps with parasitics from placement) and 791
hold buffers, its global route 303 more, and the repair round made 712
changes of the 1,136 allowed, with no transition miss after it.

=========================  ==========================================================
Figure                     ``svr_slice_m3``, sixth build (fifth build in brackets)
=========================  ==========================================================
verdict                    SIGNOFF OPEN, 28 pass; open: ``constrained`` crossings/shift, the ``tool:`` row
placed cells (top)         12,687 (12,851)
setup at SS                +1.6 ps (+10.2), the bounded APB crossing ``u_apb.hold_addr[1]``
                           to ``u_regs.hold_rdata[31]``, in both modes
hold at FF                 +11.5 ps (+14.9), ``paddr[3]`` to ``u_apb.port_addr[3]``, both modes
power (workload, TT)       298.2 mW (295.8): top cells 3.96 mW, of which the clock network
                           2.73 mW; each engine 55.17 mW, the transform 73.52 mW
static drop, top           1.74% on VSS at ``u_engine_2`` (12.2 mV), 1.67% on VDD, as before
mean ``clk`` arrival       534.8 ps at SS (540.6), 414.8 ps at TT, 346.4 ps at FF
port skew                  48.1 ps in shift (45.0), 34.5 ps in ``func`` (25.5; limit 47.05 ps)
sign-off skew figure       70.2 ps (73.1)
outline goal               ``die_area_um2`` = 107,833.68, pass
=========================  ==========================================================

Own checks of the sixth build (``make m3-own`` on the sixth build's slice
and transform and the fourth build's engine). That run's physical step
failed on the IR split alone, because it started before the slice's
sign-off run had written its report; ``make m3-own-physical`` was run
again once the report was there, and every physical check passed:

=========================  ==========================================================
Check                      Result
=========================  ==========================================================
scan shift                 22 chains: pass
four-state reset           pass
SLVT share                 engine 22.48%, transform 23.03%, top 14.26%, whole slice 22.31% (28%): pass
utilization at floorplan   engine 49.89%, transform 51.87%: pass
hold-buffer area           engine 1.87%, transform 2.73%, top 8.24% (under 10%): pass
channels                   9.450 to 11.610 um (12 um): pass
IR split                   transform 0.636%, top 1.745% (VSS at ``u_engine_2``), worst sum
                           2.397% through ``u_engine_2``: pass
flat timing, func          setup +1.6 / +236.1 / +288.1 ps at SS / TT / FF, hold +27.8 /
                           +17.2 / +7.2 ps: pass
flat timing, shift         setup +1.6 / +280.0 / +432.6 ps, hold as in func; scan_en
                           hold +44.0 / +28.5 / +19.3 ps: pass
clock tree, whole slice    insertion 578.6 / 460.6 / 393.1 ps and skew 71.5 / 65.3 / 63.5 ps
                           at SS / TT / FF (595 ps, 100 ps), worst tree slew 76.9 ps (80 ps):
                           pass in both modes
clock tree, partitions     engine 37.2 / 34.4 / 33.5 ps, transform 34.0 / 28.6 / 26.4 ps of
                           skew at SS / TT / FF (40 ps share): pass
model tests                25 passed
=========================  ==========================================================

Seventh build: ``make m3-signoff`` from an empty build at the current flow
-------------------------------------------------------------------------

``make m3-signoff NUM_CORES=7 SIGNOFF_JOBS=3`` ran on a clean clone of
054358c (the flow of 0669157: the sixth build's two tree hooks) with its
``build`` folder empty, in 209 minutes. The step logs are in
``build/signoff-steps-m3``:

=============================  ==========================  ==========================================
Step                           Minutes from the start      Result
=============================  ==========================  ==========================================
``build-m3-svr_transform``     77                          passed
``build-m3-svr_bin_engine``    82                          passed
``run-svr_transform_m3``       88                          SIGNOFF PASS, 27 pass
``run-svr_bin_engine_m3``      97                          SIGNOFF PASS, 27 pass
``build-m3-svr_slice``         125                         passed
``run-svr_slice_m3``           164                         SIGNOFF OPEN, 28 pass; open: ``constrained``
                                                           crossings/shift, the ``tool:`` row, so the
                                                           step counts as failed
``handoff-m3``                 166                         passed
``own-m3``                     209                         passed: every own check
=============================  ==========================  ==========================================

The build repeats the sixth build (and the fourth build's engine) exactly:
every ORFS stage report (``logs/*.json``) of the three levels, read up to
the final report, has the same figures except elapsed time and memory, and
the three final netlists (``6_final.v``) have the same MD5 as the sixth
build's (the engine's as the fourth build's). All three sign-off reports have
the figures of the runs recorded above, except the bench's simulation time
(``rtl_simulation_s``), and the hand-off views differ from the sixth build's
only in the date lines of SPEF and GDS and in the sign-off summary's times.

The own checks of the step ``own-m3`` passed in one run, since the slice's
sign-off report was written before they started, with the sixth build's
figures: scan shift through 22 chains, the four-state reset, SLVT share
(whole slice 22.31%), utilization at floorplan (49.89%, 51.87%), hold-buffer
area (top 8.24%), channels (9.450 to 11.610 um), IR split (worst sum 2.397%
through ``u_engine_2``), flat timing (setup +1.6 ps at SS in both modes, hold
+7.2 ps at FF, ``scan_en`` hold +44.0 / +28.5 / +19.3 ps), the whole slice's
clock tree (578.6 ps and 71.5 ps at SS, worst tree slew 76.9 ps), the
partitions' trees (engine 37.2 ps, transform 34.0 ps at SS) and 25 model
tests.

The release bars were run on the same databases, each configuration with
``make release-<configuration> NUM_CORES=4``:

=========================  ==================================================================
Configuration              ``signoff run --release``
=========================  ==================================================================
``svr_bin_engine_m3``      SIGNOFF PASS, 28 pass
``svr_transform_m3``       SIGNOFF PASS, 28 pass
``svr_slice_m3``           SIGNOFF FAIL, 29 pass; failed: ``constrained`` (18 of 19 items),
                           the crossings/shift item of the ``tool:`` row, which the release
                           bars do not let stand as pending
=========================  ==================================================================

So the seventh build meets every target of the derivative but the slice's
``constrained`` crossings/shift item, which stays a ``tool:`` row as on
release 1.0.1's slice (run record *Release 1.0.1: the scan enable timed in
shift*), with flat timing's ``scan_en`` figures standing in. Release 2.0 is
not signed off on that item alone.
