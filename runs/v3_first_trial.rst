Release 3.0: floorplan and first routed trial of the partitions
================================================================

Release 3.0's partitions were given their own shapes and built once to GDS
on them, on stepping B's rules as release 2.0 is, to measure timing, power
and IR drop before the outline is fixed. Every run below was made in
``build/v3`` at six threads (``V3_CORES``) on the flow and RTL of 14984ab,
with ``rtl_v3/`` as the area gate left it (run record *Release 3.0:
synthesis counts at the area gate*). The runs started from the working tree
on top of 40e91da before those files were committed, and every stage stamp
in ``build/v3`` matches the files of 14984ab:

- ``make v3-<partition>-floorplan`` on release 2.0's outlines, to read the
  areas;
- the same on the new shapes, then ``make v3-<partition>-place``,
  ``v3-<partition>-cts`` and ``v3-<partition>-final``, the engine and the
  transform side by side;
- ``make v3-<partition>-image`` at detailed placement, and
  ``make v3-route-images``;
- ``signoff run signoff/svr_<partition>_v3.toml`` with ``--only power,ir``
  and with ``--only slack,electrical,clocks``, each with its own ``--out``
  outside the repository;
- ``signoff run --only power,ir`` of two scratch copies of release 2.0's
  slice configuration, for the slice's estimate.

The flow of every stage is release 2.0's (``flow/v3.mk`` names its hooks,
tree settings and repair round), and each stage has its own stamp.

Shapes
------

The shapes are derived as release 2.0's were (plan, *Derivative at M = 3*,
*Partition shapes and outline*). The areas come from the floorplan databases
of the release 3.0 netlists on release 2.0's outlines, after the scan swap
and the taps:

=========  ===========  ===========  ========  ===================  ===========
Partition  Cells        Arrays       Taps      On release 2.0's     Core needed
                                               outline
=========  ===========  ===========  ========  ===================  ===========
engine     7,401.3 um2  540.5 um2    58.3 um2  43.65%               15,985 um2
transform  6,856.1 um2  1,310.8 um2  84.8 um2  42.12%               15,837 um2
=========  ===========  ===========  ========  ===================  ===========

The core needed counts the taps at their density on those outlines (0.32%
of an engine's core, 0.43% of the transform's). Against release 2.0 the
engine's cells lose 1,143 um2 (13.4%) and the transform's 1,912 um2
(21.8%), while the arrays stay. The topology, pin sides, array placement and
the top's rules are release 2.0's: the transform is one row shorter than both
engine rows and the spine, the outline is two rows taller than the transform
and its margins and twice as wide as tall, the column channels are 9.45 um
and the spine 11.61 um, and the west and east strips must keep at least
5 um. For an engine ``h_E`` high, ``h_T = 2h_E + 11.34`` um,
``H = h_T + 2.70`` um and ``W = 2H``, and each core width is its needed area
over its core height, rounded up to whole sites.

The width first fits at ``h_E = 101.25`` um (375 rows, 29 fewer than
release 2.0's) with 0.152 um to spare. One row less gives a 432.00 um
outline that the partitions need 434.008 um of, which would leave the strips
3.996 um. As in release 2.0 the spare width goes to the cores, here one
site to each engine, which leaves the strips at 5.022 um:

==========================  ======================================================
Figure                      Value
==========================  ======================================================
engine                      163.566 x 101.25 um die, core 161.406 x 99.09 um
transform                   77.004 x 213.84 um die, core 74.844 x 211.68 um
height needed, transform    213.84 + 2 x 1.08 + 2 x 0.27 = 216.54 um
height needed, engines      2 x 101.25 + 11.61 + 2 x 1.08 = 216.27 um
width needed, 5 um strips   2 x 5 + 77.004 + 2 x 9.45 + 2 x 163.566 = 433.036 um
candidate outline           433.08 x 216.54 um (8,020 sites, 802 rows),
                            93,779.1 um2
strips                      5.022 um, west and east
==========================  ======================================================

The candidate outline is 13.0% smaller than release 2.0's 464.40 x
232.20 um (107,833.68 um2). The shapes are in
``flow/svr_<partition>_v3/config.mk``, which the synthesis stamp hashes, so
the netlists were synthesized again before the second floorplan. They came
out with the same cell counts as before (56,789 and 51,229 instances at
floorplan). At these shapes the floorplan databases read:

=========  ===========  ========  ===========  =============  ======================
Partition  Cells        Taps      Arrays       Core           Utilization, floorplan
=========  ===========  ========  ===========  =============  ======================
engine     7,401.3 um2  52.5 um2  540.5 um2    15,993.7 um2   49.98% (50%)
transform  6,856.1 um2  68.9 um2  1,310.8 um2  15,843.0 um2   51.98% (52%)
=========  ===========  ========  ===========  =============  ======================

Release 2.0's databases read 49.89% and 51.87%. The engine's core is 367
rows, an odd number, where release 2.0's is 396. The partition's rails end
inside its core and the top joins it only at its M6 pins, so we expect no
effect at the top, but that has not been checked.

Placement
---------

Both partitions were placed on the new shapes. The flow's own figures at SS
with ideal clocks (the ``PLACED`` lines of its placement hooks, and the
placer's routability report), beside release 2.0's seventh build in
``build/m3``, which was only read:

==============================  ===============  ===============  ===============  ===============
Figure                          Engine, 2.0      Engine, 3.0      Transform, 2.0   Transform, 3.0
==============================  ===============  ===============  ===============  ===============
global placement, setup         +10.8 ps         -63.1 ps         -10.7 ps         -1.8 ps
detailed placement, setup       +11.4 ps         +14.9 ps         -7.9 ps          -0.9 ps
after placement repair          +11.2 ps         +12.2 ps         +1.1 ps          +0.2 ps
hold before the tree (10 ps)    -21.3 ps         -21.0 ps         -21.6 ps         -21.5 ps
cells, cell area                67,630,          58,167,          67,765,          52,288,
                                8,726 um2        7,572 um2        8,887 um2        6,990 um2
utilization after placement     50.9%            51.1%            52.5%            52.8%
pins over 90 ps                 356              137              608              284
placer's routing overflow       0, no tile       0.19, 9 tiles    58.0, 6.21% of   77.0, 7.99% of
                                                                  tiles            tiles
top 2% of routing congestion    0.91             0.92             1.05             1.07
==============================  ===============  ===============  ===============  ===============

- Timing. After placement both partitions read as release 2.0's. The
  engine's global placement misses by 63.1 ps on the output port
  ``err_data[8]``, whose port register drives 12.2 fF at 160 ps of
  transition before any repair, and by up to 31.2 ps on the high half
  products of the pre-processing's twiddle product. The placement stage's
  driver repair mends both, as it mended release 1.0's -98.5 ps, and after
  the placement repair the engine reads 1.0 ps more than release 2.0's.
- Transition. Every pin over 90 ps but one placement buffer in the engine
  is in the twiddle tables of stages 1 and 2, on constant nets that the
  derivative's tree hook splits into ties. Most of release 2.0's were on
  the constant nets of its unity twiddle, which release 3.0 does not have.
  None is left after routing (below).
- Congestion. The placer's estimate for the transform is a little higher
  than release 2.0's, whose transform routed without overflow. Its logic is
  less dense outside the arrays than release 2.0's (47.7% against 48.4% of
  the core that the arrays leave, at floorplan), but the core between the
  two array columns is narrower (74.8 um against 86.2 um). The global route
  below decided it.
- Layout. The pictures (``make v3-<partition>-image``) show release 2.0's
  arrangement. In the engine the weight logic lies beside the weight
  arrays, the multipliers east of it, and the transform pipeline over the
  north and east around the transform buffer. In the transform pipeline B
  lies to the north and pipeline A to the south of the split, which faces
  the spectrum arrays and the stores, and the broadcast sits at the
  spectrum pins.

We found nothing to fix before the tree.

Tree and global route
---------------------

The tree stage runs release 2.0's hooks with release 2.0's settings: the
engine with leaf clusters of 20 sinks within 20 um and ``BUFx12f`` array
clock buffers, the transform with its tree balanced at the leaves. The
figures after each stage's own repair, at SS for setup and FF for hold, as
the hooks' last repairs report them:

==============================  ===============  ===============  ===============  ===============
Figure                          Engine, 2.0      Engine, 3.0      Transform, 2.0   Transform, 3.0
==============================  ===============  ===============  ===============  ===============
ties for constant nets          342              77               662              126
array clock buffers moved       0                0                4                4
leaf balance, delay buffers                                       170 (26.3 ps)    234 (25.7 ps)
port-fed registers buffered     154              86               32               46
tree stage, setup               +16.2 ps         +15.2 ps         +9.3 ps          +10.1 ps
tree stage, hold                -2.7 ps          -1.0 ps          -7.0 ps          -7.9 ps
cells, cell area after the      70,490,          60,637,          72,381,          56,358,
tree                            9,062 um2        7,881 um2        9,423 um2        7,508 um2
global route, overflow          0                0                0                0
global route, setup             +4.2 ps          +5.0 ps          +2.4 ps          +8.8 ps
global route, hold              -9.9 ps          -2.4 ps          +2.2 ps          -0.6 ps
global route, wire              343,029 um       285,450 um       334,257 um       258,762 um
utilization after global route  52.7%            53.0%            55.3%            56.2%
==============================  ===============  ===============  ===============  ===============

The leaf balance reads the spread of the transform's sinks with parasitics
from placement, which it brought from 38.6 ps to 25.7 ps. The transform's
placer estimate did not turn into overflow: its global route has none on
any layer.

Route, repair round and final
-----------------------------

A detailed route takes about 17 GB (17.7 GB at its peak in the engine,
16.5 GB in the transform), and the machine was shared with other runs, so
the routes and the repair rounds' reroutes ran one at a time. The
transform's detailed route waited while the engine's ran (22:32 to 22:54),
and was held again from 22:59 to 23:32 while other runs needed the memory.
Both detailed routes ended with no violation.

In both repair rounds the reroute of the changed nets stopped on a pin
without access point (DRT-1231), which the round's script handles by taking
the wires off that net and trying again:

- engine: the scan enable of
  ``u_xform/u_split/u_mult/g_halves.re_plus_low[13]``; the second attempt
  routed, with 14 kept nets routed again;
- transform: two scan inputs of ``u_fft_a/g_stage[0].u_stage``, one in each
  of the first two attempts, so the third attempt routed every signal net
  again. That left setup at -6.0 ps, and the round's threshold swaps took it
  to +4.4 ps with one cell. Release 2.0's transform kept its wires.

Neither round left a transition miss, so neither ran a second pass. The
figures, setup at SS and hold at FF from the round's own timing on the
extracted database:

==============================  ===============  ===============  ===============  ===============
Figure                          Engine, 2.0      Engine, 3.0      Transform, 2.0   Transform, 3.0
==============================  ===============  ===============  ===============  ===============
detailed route, violations      0                0                0                0
detailed route, wire            242,106 um       198,820 um       228,885 um       175,447 um
routed database, setup          +17.7 ps         +17.9 ps         +10.1 ps         +13.4 ps
routed database, hold           -9.0 ps          +1.1 ps          +2.7 ps          -0.3 ps
round, cells added and resized  145, 13          116, 7           95, 15           89, 5
after the round, setup          +8.2 ps          +7.9 ps          +10.1 ps         +4.4 ps
after the round, hold           +2.7 ps          +4.8 ps          +3.1 ps          +2.0 ps
final cells, cell area          70,684,          60,832,          72,660,          56,609,
                                9,078 um2        7,898 um2        9,447 um2        7,530 um2
final utilization               52.8%            53.1%            55.3%            56.2%
==============================  ===============  ===============  ===============  ===============

The final cell area is 13.0% (engine) and 20.3% (transform) below release
2.0's. The routed pictures are ``runs/svr_bin_engine_v3_route.jpg`` and
``runs/svr_transform_v3_route.jpg`` (``make v3-route-images``).

Timing, transition and trees
----------------------------

``signoff run signoff/svr_<partition>_v3.toml --only slack,electrical,clocks
-j 2`` (the transform at ``-j 3``) on each final database, with its own
``--out`` in the scratch folder, beside release 2.0's sign-off figures
(``runs/signoff.csv`` and the runs' reports). All three checks pass on both
partitions:

==============================  ===============  ===============  ===============  ===============
Figure                          Engine, 2.0      Engine, 3.0      Transform, 2.0   Transform, 3.0
==============================  ===============  ===============  ===============  ===============
setup at SS                     +8.3 ps          +7.5 ps          +8.9 ps          +3.2 ps
hold at FF                      +2.6 ps          +4.4 ps          +4.0 ps          +2.7 ps
worst transition at SS (90)     80.9 ps          80.6 ps          81.0 ps          82.6 ps
clock latency at SS             202.6 ps         194.6 ps         213.5 ps         209.8 ps
skew (sign-off's figure)        34.6 ps          30.4 ps          33.1 ps          30.5 ps
port skew                       20.7 ps          17.1 ps          17.5 ps          15.8 ps
clock pin slew at TT            22.9 ps          24.2 ps          25.0 ps          25.8 ps
==============================  ===============  ===============  ===============  ===============

The engine's worst setup path is the configuration input ``cfg_mu[1]`` to
its port register, and its worst hold the spectrum input ``spec_data[16]``
to ``spec_q[16]``. The transform's worst setup path is ``scan_in[3]`` to the
scan input of ``u_store_a/rd_data[14]``, timed in ``func`` with the input
budget, and its worst hold ``in_data[14]`` to ``sample_data[14]``. The
transform ends 5.7 ps under release 2.0's. Before the round it read 3.3 ps
over release 2.0's, so the loss is in the third reroute attempt. The project's own clock-tree check
(``scripts/clock_tree.sh``) was not run on release 3.0.

Power and IR drop of the partitions
-----------------------------------

``signoff run signoff/svr_<partition>_v3.toml --only power,ir`` on each final
database, at TT in mode ``func`` with the activity of the ``workload`` run on
release 3.0's cases (``cases_v3``). The arrays count at their models' power
plus the specification's 2 or 4 mW, as in release 2.0, so these figures are
estimates.

==============================  ===============  ===============  ===============  ===============
Figure                          Engine, 2.0      Engine, 3.0      Transform, 2.0   Transform, 3.0
==============================  ===============  ===============  ===============  ===============
power                           55.17 mW         54.00 mW         73.52 mW         72.00 mW
arrays                          33.40 mW         33.40 mW         49.25 mW         49.25 mW
clock network                   7.41 mW          7.04 mW          10.59 mW         10.64 mW
sequential, combinational       8.41, 5.95 mW    8.20, 5.36 mW    9.13, 4.56 mW    8.57, 3.54 mW
leakage                         0.78 mW          0.74 mW          0.93 mW          0.86 mW
drop, VDD                       0.56%            0.55%            0.63%            0.58%
drop, VSS                       0.65%            0.63%            0.64%            0.58%
==============================  ===============  ===============  ===============  ===============

The partitions lose 13% and 20% of their cell area but only 2.1% of their
power, because the arrays take 62% and 68% of it and do not change, and
the clock network hardly changes. Both drops are inside the partition's 1.0% share.
The drops fall more than the power (3% and 8%). The cores are smaller, so
the current reaches the M6 pins over shorter straps.

Slice power and drop at the candidate outline
---------------------------------------------

No release 3.0 slice exists, so the slice is estimated as release 2.0's was
(run record *Derivative at M = 3: power and IR drop before the outline is
fixed*). A scratch copy of ``signoff/svr_slice_m3.toml``, outside the
repository, gives each partition its release 3.0 power as
``power.macro_mw`` (53.998 mW for the engine, 72.003 mW for the transform),
and ``signoff run --only power,ir -j 4`` judges release 2.0's routed slice
with it, once with release 2.0's bump sites and once with
``scripts/bump_sources.py --site-pitch 25``. The same copy with release 2.0's
own figures gave exactly the slice's recorded 298.2 mW and 1.6727% and
1.7446%, so the copy reads the partitions' power as their reports do.

The top's drop on release 2.0's outline then scales to the candidate
outline. Static drop is linear in the currents, and with the same grid
and bump pitch the current that each bump site feeds grows with the power
density. The candidate outline is 13.0% smaller, so the same power raises
the density by 15.0%, and the engines' own density rises by 14.3%. We
therefore take the top's drop at the candidate outline as 1.15 times its
figure on release 2.0's outline. The sum adds the engine's own drop, since
the worst points of both rails lie on engines.

========================  ==============  ===============  =================================
Figure                    Release 2.0     Release 3.0,     Release 3.0, candidate outline
                          (measured)      2.0's outline    (estimate)
========================  ==============  ===============  =================================
slice power               298.2 mW        292.0 mW         292.0 mW
power density             2.77 W/mm2      2.71 W/mm2       3.11 W/mm2
top drop, VDD, 50 um      1.67%           1.64%            1.88%
top drop, VSS, 50 um      1.74%           1.71%            1.96%
top drop, VDD, 25 um      not run         1.47%            1.69%
top drop, VSS, 25 um      not run         1.62%            1.87%
worst sum, VSS            2.40%           2.34%            2.59%
========================  ==============  ===============  =================================

Sites every 25 um take 0.09% off the top's VSS drop on release 2.0's
outline (0.13% in release 2.0's own estimate), since most of the top's drop
is still in the M8 run to the sites.

Result
------

The estimate allows the candidate outline (433.08 x 216.54 um) as far as
power and drop go. At the measured partition power the estimate keeps the top within
its 2.0% share with release 2.0's bump pattern (1.96% on VSS, 1.88% on VDD),
the partitions within their 1.0% (0.63% and 0.58%), and the worst sum at
2.59% against the specification's 3% per rail. No lever is needed and no
denser bump pattern is asked of the chip. The top's margin is small (0.04%),
and the estimate lets the whole drop grow with the power density, so the
top's drop must be measured on the routed release 3.0 slice, and the
outline stays a candidate until then. If it misses there, the first lever is the top's grid, and a
site every 25 um would give about 0.1% (1.87%).

Whole sign-off runs of the trial
--------------------------------

After this record's figures were taken, ``signoff run
signoff/svr_bin_engine_v3.toml -j 3`` and the same for
``svr_transform_v3`` ran whole on the trial's databases at 6a7863d's
configurations, side by side and without ``--record``. Every check passed
except ``record``, which errs because ``runs/signoff.csv`` has no row for a
release 3.0 configuration yet, so both verdicts are SIGNOFF FAIL on that
item alone (28 passed each):

============================  =======================  ======================
Figure                        ``svr_bin_engine_v3``    ``svr_transform_v3``
============================  =======================  ======================
setup at SS                   +7.5 ps                  +3.2 ps
hold at FF                    +4.4 ps                  +2.7 ps
``synth_cells``               56,922                   51,590
die area                      16,561 um2               16,467 um2
power                         54.0 mW                  72.0 mW
coverage, lines, branches     100%, 100%               100%, 100%
mutants, all, control         26 of 30, 17 of 20       28 of 30, 15 of 20
============================  =======================  ======================

DRC, LVS, equivalence, gate-level simulation and the goals passed at both.
The runs were not repeated with ``--record``, so nothing was written to
``runs/signoff.csv``.

Not run
-------

- The whole sign-off runs above came after this record's figures, which
  are the flow's and the partial runs' own. The
  partitions' views were not written (``make v3-<partition>-views``), and
  no release 3.0 slice was built, so the slice's figures are estimates on
  release 2.0's slice and outline.
- The project's own checks (clock tree, SLVT share, hold-buffer area, IR
  split, flat timing) were not run on release 3.0. The floorplan check
  (``make v3-<partition>-check``) passes every item on the engine, and on
  the transform every item but ``routing_setting``, which release 2.0's
  transform fails the same way (its ``MAX_ROUTING_LAYER`` is M5, and the
  check holds every partition to M6).
- The transform's setup margin (+3.2 ps at SS) comes after a full reroute of
  the repair round; a build that keeps its wires has not been tried.
