Sign-off from an empty build
============================

The second closure pass signed off stepping A at every level, each from its
own run, and left stepping B open on the engine (six pins at FF) and the
slice (the pclk chain's port nets), with one pin of the slice's clock tree
over 80 ps. This pass fixed those at their causes and then built both
steppings of every level from an empty ``build/`` with ``make signoff``.

What changed
------------

- The pclk chain (chain 21) begins and ends on the APB port registers, so its
  ports moved from the east strip to the middle channel beside the APB pins
  (``flow/svr_slice/pins.tcl``). At the east strip its nets had run 172 um
  under ``u_engine_3``, where the top has no rows (146.4 ps in stepping B).
- A repeater of the slice's tree whose planned place falls on a partition now
  moves to the partition's edge that adds least to its leg, not to the
  nearest edge, which had put one 28 um off its leg (95.7 ps at SS).
- A level of the slice's tree also gets repeaters once one of its buffers
  drives more than 100 um into the legs of its children. A test build on the
  second pass's partition views had one tree pin at 80.9 ps at SS, where a
  ``BUFx24`` drove legs of 71 and 54 um.
- The tree hook's regrouping of registers to a nearer leaf buffer had moved a
  leaf buffer's input onto its own output, a loop that left 21 registers
  unclocked, on the first slice build of this pass. Only register sinks move
  now, never onto a net that their own cell drives, and the hook stops with
  an error when a clock pin is not reached from ``clk`` or ``pclk``. The check
  fails on that build's tree database and passes on the second pass's.
- If the threshold swaps leave a transition miss, the repair round runs once
  more on its own routed result.
- The round counts an output port as a load when it sizes drivers and when it
  swaps flavours after the route, reading both edges, because OpenSTA's
  ``slew_max`` of a port is its falling slew only. On this pass's first
  slice ``prdata[18]`` read 101.9 ps there and passed 120.45 ps rising.
- ``make signoff`` became a graph of steps that runs three at a time, every
  sign-off run writes its figures to ``runs/signoff.csv``, a run passes only
  on SIGNOFF PASS, and stepping B's own checks (``make signoff-own-b``) and
  the hand-off views of both steppings are steps of it. ``make release``
  runs every configuration again with the release bars.

The run
-------

``make signoff NUM_CORES=7 SIGNOFF_JOBS=3`` started from an empty ``build/``
at 8bd71a2. Flow stages ran at seven threads (the top at three), the repair
round at four and its route at seven, and sign-off runs at seven. The run was
not one uninterrupted make. Its checkout was brought forward, and it was
stopped and continued with the steps that had passed kept (make's ``-o``):

- c1724ff, while the partitions were building and before the slice's build
  started: the slice tree's wire rule;
- 1d36c0e, stopped after the slice's first build (the loop above) and
  continued, which built the slice again from its tree stage;
- bf80e4f, stopped and continued so that every run writes the record; the
  partitions' runs ran again with ``--record``;
- 41882ae, the pending rows of stepping B removed; the engine's stepping-B
  run was repeated by itself (``make run-svr_bin_engine_b``, its ECO kept);
- f1dcf51, the round's port readings: the slice's round ran again on a copy
  of its work folder from the second build's routed database, the copy
  replaced the folder, and the graph continued with the slice's runs, ECO,
  own checks and views.

The commits in between (5fcfdb0, 96e4da1) change only ``make release``. The
partitions' rounds ran before the port readings changed. On the partitions'
final databases (both steppings) every output port reads at most 39.3 ps
(engine, ``wacc_rdata[20]``) and 36.3 ps (transform, ``spec_data[3]``) on
either edge, far under the round's targets of 108 ps and 81 ps, so the final
commit's round would size no port driver there. That was read on the final
databases, not on the rounds' inputs.

Every one of the graph's 16 steps passed in the end (``build-``, ``run-``
and ``eco-`` of each level, ``own-a``, ``own-b``, ``handoff-a`` and
``handoff-b``), the hand-off views of both steppings were written under
``build/views``, and ``make pin-orders`` and ``make route-images`` ran on the
final databases.

Partitions
----------

Both partitions were built from synthesis. The engine's figures are within
0.3 ps of the second pass's. The transform's is new: the second
pass had kept the closure pass's.

==========================  ==================  ==================
Figure                      engine              transform
==========================  ==================  ==================
setup after detailed route  +16.2 ps            +16.5 ps
setup after the round       +7.8 ps             +2.3 ps
sign-off setup at SS        +7.9 ps             +1.9 ps
sign-off hold               +6.1 ps             +5.6 ps
static IR drop              0.66%               0.63%
clock skew, latency at SS   28.9 ps, 200.3 ps   36.0 ps, 196.4 ps
utilization after routing   51.87%              52.78%
mutants, all / control      96.7% / 90.0%       93.3% / 90.0%
sign-off                    PASS                PASS
==========================  ==================  ==================

Stepping B of the partitions
----------------------------

==========================  ==================  ==================
Figure                      engine              transform
==========================  ==================  ==================
cells added, resized        522, 192            611, 245
share of instances          1.06% of 67,354     1.19% of 72,006
nets routed again           1,763               2,068
sign-off setup at SS        +7.2 ps             +2.0 ps
sign-off hold (10 ps)       +2.1 ps             +1.4 ps
transition (90 ps)          passes              passes
sign-off                    PASS                PASS
==========================  ==================  ==================

The engine's ECO left no transition miss this time, so its round ran once.
Its first run of this pass printed SIGNOFF FAIL for one reason only: the
pending row of the second pass's six pins, under which nothing failed any
more. The row went and the run was repeated.

Slice
-----

The slice was built three times in this pass, each on the partitions of this
run:

=====================================  ====================  ====================  ====================
Figure                                 first (c1724ff)       second (1d36c0e)      third (f1dcf51)
=====================================  ====================  ====================  ====================
tree hook                              leaf buffer on its    regrouping fixed,     as second
                                       own output            check added
setup after detailed route             +2.4 ps               -3.0 ps               -3.0 ps
setup after the round                  +5.1 ps (two rounds)  +11.4 ps (two rounds) +11.4 ps (one round)
transition misses after the round      1                     1 (``prdata[18]``)    0
sign-off                               stopped at the start  electrical fails      PASS
=====================================  ====================  ====================  ====================

The second build's run failed on ``prdata[18]`` at 120.5 ps (SS, both
modes) and was stopped before its mutants, drc, lvs, levels and record items.
``output143`` (``BUFx3``) drives that output 59 um from the middle channel to
its pin under ``u_engine_3``. The round had read the port at 101.9 ps and run
a second time without mending it. With both edges read, the
third build's round sized it up with four other drivers, and no transition
miss was left. The third build started from the second's routed database,
since only the round's inputs had changed.

The third build's round::

  figure                       routed     repaired     rerouted
  setup_wns (ps)                 -3.0         11.3         11.4
  hold_wns (ps)                  -3.3         10.1          8.9
  slew violations                  21            0            0
  changed                92 of 1038 allowed (0.53%)

Its whole sign-off run::

  SIGNOFF PASS svr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +11.4 ps and hold +8.8 ps on the views, the drop at 1.77% at the
partitions' pins, DRC and LVS clean, 26 of 30 mutants (16 of 20 in control)
and the levels item passing on both partitions' runs.

Stepping B of the slice
-----------------------

The ECO starts from the third build's database with the partitions' stepping-B
views. Its round lost 18.5 ps of setup in the route of its 402 changed nets
(+7.3 to -11.2 ps), and 12 threshold swaps took it to +6.8 ps::

  SIGNOFF PASS svr_slice_b: 30 passed; not applicable: antenna, rebuilt, faults, record

with 131 cells added and 67 resized of 17,399 (1.14%), 414 nets routed again,
setup +6.8 ps, hold +8.4 ps with 10 ps of uncertainty, every pin under 90 ps,
and the frozen check passing on the outline, pins, pin order, ports, logic and
clock tree.

Own checks
----------

Both steppings' own checks ran on the databases and sign-off outputs above
(``make signoff-own`` and ``make signoff-own-b``, steps ``own-a`` and
``own-b``):

======================================  ============================  ============================
Check                                   Stepping A                    Stepping B
======================================  ============================  ============================
flat setup, func, SS / TT / FF          +11.4 / +246.6 / +297.7 ps    +6.8 / +247.6 / +298.4 ps
flat setup, shift, SS / TT / FF         +11.4 / +277.0 / +421.5 ps    +13.6 / +277.7 / +422.0 ps
flat hold, worst corner (FF)            +5.9 ps                       +2.0 ps (10 ps uncertainty)
flat insertion and skew, SS             504.8 ps and 75.2 ps          504.5 ps and 74.0 ps
flat insertion and skew, TT / FF        403.1 / 347.4 ps, 75.2 /      403.3 / 347.5 ps, 74.7 /
                                        76.9 ps                       76.4 ps
clock-tree transition (80 ps)           74.4 ps worst (SS), passes    74.3 ps worst (SS), passes
engine tree alone, SS                   226.5 ps and 33.6 ps          226.4 ps and 33.5 ps
transform tree alone, SS                222.2 ps and 39.0 ps          222.5 ps and 39.3 ps
IR split, worst sum                     2.38% VSS through             2.38% VSS through
                                        ``u_engine_2``                ``u_engine_2``
SLVT share, engine / transform          25.27% / 24.85%               25.07% / 24.64%
SLVT share, top / whole slice           14.18% / 24.84%               14.17% / 24.65%
hold-buffer area, engine / transform    1.33% / 1.58%                 1.75% / 2.03%
hold-buffer area, top                   3.82%                         4.41%
utilization at floorplan                49.91% / 51.19%               unchanged
channels                                9.456 to 11.61 um             unchanged
scan flush                              every chain of every level    every chain of every level
four-state reset                        passes                        RTL unchanged
======================================  ============================  ============================

The transform's own tree spreads 39.0 ps (39.3 ps in stepping B) against
its 40 ps share, the closest of these figures to its bar. The clock tree of
the second pass's open pin is gone: the worst tree pin of
the slice is 74.4 ps at SS (``clkbuf_tree_pclk_29/A``), and the worst of
``clk`` 74.1 ps inside an engine.

Release
-------

``make release`` runs each configuration again with the release bars,
comparing its figures with the record that ``make signoff`` wrote. The four
partition configurations passed::

  SIGNOFF PASS svr_bin_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS svr_transform: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS svr_transform_b: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS svr_bin_engine_b: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults

and then the slice's two::

  SIGNOFF PASS svr_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS svr_slice_b: 31 passed; not applicable: antenna, rebuilt, faults

The release runs checked every DRC window of the slice (212), and their
record items passed against the figures of the runs above.

What was not run or stays weak
------------------------------

- The graph was stopped and continued with make's ``-o`` rather than run
  once from start to end, and its summary is in three logs. The commits it
  crossed are listed above.
- The engine's ECO passes transition in this run without its second round.
  The second pass's six pins at FF came from a route that read under the
  round's target before it was routed, and this run's route of the same
  ECO (at seven threads, not eight) left the worst pin at 79.9 ps. The
  second round is there for the next such miss but has not yet mended one.
- The transform has 1.9 ps of setup at SS in stepping A and 2.0 ps in
  stepping B, the least of any level.
- The flow's fast corner reads some of its Liberty under library names of
  another release than sign-off's FF files (warnings STA-1111 in the round's
  log); the effect on the round's readings was not measured.
- The slice's mutants are at the bar (26 of 30 and 16 of 20).
