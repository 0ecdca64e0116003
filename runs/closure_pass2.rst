Second closure pass
===================

The closure pass left the engine 29.2 ps short of setup at SS on its split's
17 x 12 twiddle product, and the slice short on its scan paths, its scan
outputs' transition and its pclk tree at TT. This pass fixed each at its cause,
then ran stepping B's ECO. Each level was built from a checkout of one commit:
the engine at 4412cd9 (from synthesis, on the RTL frozen at 394fb9a), the
slice at 59677b8 on the engine's new views, and stepping B's ECOs of both
partitions at fecc8a5. The transform keeps the closure pass's database (flow of
b44cb13). The commits between change only the repair round and the slice's
hooks, as listed below. Flow stages ran at eight threads (engine) and six
(slice), the repair round at four and its route at seven (engine) or six
(slice), on a machine shared with the other runs.

Engine
------

- Every twiddle product of the engine takes the transform's three-stage
  product (design review S4): its FFT's stages 0 and 1 (45 cycles), its
  split and its inverse pre-processing (6 cycles each). No port or interface
  latency moves.
- The engine's die grows to 168.912 x 107.46 um, one row taller and with
  width from the two column channels, which narrow from 11.772 um to 9.45 um
  (9.48 and 9.456 um once the partitions sit on the tracks). It reads 49.91%
  at floorplan against its 50%.

============================  =================  =================
Figure                        closure pass       this pass
============================  =================  =================
utilization at floorplan      49.98%             49.91%
utilization after routing     53.00%             51.87%
setup after placement repair  -5.1 ps            -3.4 ps
setup at global route         -46.9 ps           +15.0 ps
setup after detailed route    -20.4 ps           +16.2 ps
setup after the round         -29.3 ps           +7.9 ps
sign-off setup at SS          -29.2 ps           +8.0 ps
sign-off hold                 +5.7 ps            +5.8 ps
static IR drop (VDD / VSS)    0.66% / 0.67%      0.58% / 0.66%
insertion, skew at SS         223.1 ps, 31.0 ps  200.3 ps, 28.9 ps
SLVT share                    28.15%             25.27%
sign-off                      OPEN (slack)       PASS
============================  =================  =================

Setup after placement repair is the flow's report after detailed placement
with its 15 ps margin. The products no longer lead any report: the worst path
at global route was an input port register (``level_port_q[3]``, -2.7 ps
before the last repair).

The engine's first round ended at -1.64 ps. Its worst path started at
``scan_in[0]``, whose port buffer the flow's setup repair had taken out and
the round put back as a ``BUFx2``. The round timed the buffer's new net on no
wire, and once routed the buffer drove 12.65 fF at 85 ps. The round now puts a
``BUFx6f`` at each such port, and sizes up the drivers of nets over the
transition limit (less 10%) before ``repair_design`` buffers them, since
sizing keeps the extracted wire. The second round, from the same routed
database::

  figure                       routed     repaired     rerouted
  setup_wns (ps)                 16.2          8.2          7.9
  hold_wns (ps)                  -4.4          5.5          5.9
  slew violations                 173            0            0
  changed                157 of 4033 allowed (0.23%)

The whole sign-off run (``--record``)::

  SIGNOFF PASS svr_bin_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Mutants caught 96.7% (all) and 90.0% (control) by the design's own bench,
with lines and branches at 100%.

Repair round
------------

Each change below has its commit. The engine's round ran at 4412cd9, the
slice's at 2cff54a, the partitions' ECOs at fecc8a5 and the slice's at
6eef783.

- Drivers of nets over the limit less the margin are sized up first, scan
  flops included (``SDFHx1`` to ``SDFHx2`` and up), 4412cd9.
- Port buffers that the round adds are ``BUFx6f``, 4412cd9.
- The margin is 10% at every level (eb646cf for the driver sizing, 6eef783
  for ``repair_design`` too, which at the top had used the flow's 30%).
- After the route of the changed nets, a driver whose net passes the limit
  gets the next threshold flavour, which keeps its footprint (fecc8a5), and
  the setup swaps reach the 200 worst endpoints (6eef783).
- An SLVT recovery follows the threshold swaps: SLVT cells with 80 ps of
  setup slack go back to LVT of the same footprint, in batches of 100 that
  must not lower setup, until the share is 27.5%. On the closure pass's engine
  it took 437 cells back and the share from 28.15% to 27.50%, with setup
  unchanged at -29.25 ps. The rebuilt engine needs none (25.27%), 2a09c7d.

Transform
---------

The transform's database is the closure pass's. Its synthesis and floorplan
results were removed by the stage stamps when the engine's RTL changed, since
the synthesis stamp covers the whole RTL folder, and were written again from
the same inputs: the netlist's checksum equals the one in the closure pass's
sign-off report (``85d723a6...``) and the floorplan reads 51.19% again. Its
whole sign-off run in this pass passes::

  SIGNOFF PASS svr_transform: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Slice
-----

The slice's misses of the closure pass all came from nets that the top could
not buffer, and one from the pclk tree's leaves:

- The scan ports stood under the partitions, which cover the south edge from
  their feet to the spine and leave the top no rows there. A scan output's
  buffer at the spine drove 115 to 170 um of wire to its pin (``scan_out[11]``
  290.8 ps), and ``scan_in[12]`` reached ``u_engine_2`` through the round's
  ``BUFx2`` wire buffers (-41.5 ps). Each partition's scan ports now sit at
  the foot of the channel or strip beside its scan pins: the transform's at
  the channel to the west engines, the west engines' in the middle channel
  west of ``clk``, the east engines' and the top's own chains at the east
  strip, and ``scan_en`` and ``test_mode`` east of ``clk`` beside the reset
  logic that ``test_mode`` drives.
- A net between the feet of two channels runs under a partition, unbuffered:
  on the first build of this pass ``test_mode``'s port buffer at the east
  strip drove the reset logic 176 um away along the south edge (151.9 ps),
  which is why the test controls moved again.
- The placement repair read the channel nets under the limit on estimates,
  and the output buffers at the spine drove their ports 116 um down the strip
  (196 ps once routed). After the placement repair, every top net longer than
  60 um now gets repeaters (``repair_design -max_wire_length 60``): 280
  buffers on 230 nets.
- The builder left some pclk leaf buffers 60 um from their registers, in the
  middle channel beside their dummy loads, with the registers in the spine
  (13 clock pins at up to 76.8 ps at TT on the second build). The tree hook
  now splits a leaf whose registers span more than 30 um and moves a leaf
  buffer that stands more than 10 um from its registers, with its dummy
  loads, to them (8 leaves split, 7 leaf buffers moved).

Three builds of the slice ran in this pass, each judged at its routed
database:

==============================  ===============  ================  ===============
Figure                          first (c868b7a)  second (59677b8)  third (2cff54a)
==============================  ===============  ================  ===============
setup at global route           -28.3 ps         -2.1 ps           -11.8 ps
setup after detailed route      -2.6 ps          -5.1 ps           -0.8 ps
setup after the round           +9.8 ps          +19.0 ps          +3.3 ps
hold after the round            +7.3 ps          +9.1 ps           +10.1 ps
pins over 120 ps after routing  12 (scan_out)    0                 0
sign-off clocks at TT           not run          76.8 ps (FAIL)    passes
==============================  ===============  ================  ===============

The first build ran to its final report only: its scan outputs still
failed. The second build's sign-off run was stopped after its clocks item
failed. The third build is the slice of this pass. Its round found the
routed setup at -0.8 ps, repaired it to +5.1 ps, lost 14 ps in the route of
its 123 changed nets, and 13 threshold swaps took it to +3.3 ps.

The whole sign-off run (``--record``) of the third build::

  SIGNOFF PASS svr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +3.3 ps and hold +8.0 ps on the views, the drop at 1.77% (VDD, at
``u_engine_3``) and 1.72% (VSS), DRC and LVS clean, and the levels item passing
on both partitions' runs. The own checks on the same databases:

======================================  ==========================================
Check                                   Result
======================================  ==========================================
flat setup, func, SS / TT / FF          +3.3 / +242.6 / +302.7 ps
flat setup, shift, SS / TT / FF         +43.3 / +312.1 / +462.0 ps
flat hold, worst corner (FF)            +5.3 ps
flat insertion and skew, SS             485.3 ps and 63.3 ps
flat insertion and skew, TT             388.5 ps and 59.9 ps
clock-tree transition (80 ps)           one tree pin over: ``clkbuf_tree_clk_regs_47/A``
                                        at 95.7 ps (SS), 94.3 ps (TT)
IR split, worst sum                     2.38% VSS through ``u_engine_2``
SLVT share, top / whole slice           14.37% / 24.84%
hold-buffer area                        4.93%
channels                                9.456 to 11.61 um
scan flush                              every chain passes (22 chains, 30,969 flops
                                        in the slice)
four-state reset                        passes
======================================  ==========================================

The clock-tree pin over 80 ps is the input of a level of the hook's own tree:
its driver ``clkbuf_tree_clk_regs_46`` had its planned place inside
``u_engine_2`` and was moved to the engine's nearest edge, the middle
channel, 28 um under the spine, so it drives 86 um to the next level. Every
clock pin of a register passes sign-off's 60 ps at TT. The fix is to move
such a buffer to the partition's edge that lies on its leg.

Stepping B
----------

Stepping B's rules are 10 ps of hold uncertainty and 90 ps of transition on
every net (clock paths keep 80 ps). Its ECO (``make <level>-eco``) copies the
level's signed-off database into the flow variant ``eco`` and runs the repair
round with those rules, adding and resizing cells only, then the final report
and GDS. The transform's ECO was tried four times as the round improved:

=====  =========================================  ============================
Trial  Round                                      Result (flow, SS)
=====  =========================================  ============================
1      closure pass's round                       -7.3 ps
2      drivers sized to 5% under the limit        +1.3 ps, 6 pins at 91.6 ps
3      10%, port buffers ``BUFx6f``               stopped: the router's second
                                                  attempt (19.8 GB) was killed
                                                  for memory beside other runs
4      as 3, with the transition swaps (fecc8a5)  +1.4 ps, no pin over
=====  =========================================  ============================

The first trial's worst path ran from ``scan_in[0]`` through the port buffer
and two ``BUFx2`` wire buffers that ``repair_design`` had added for the 90 ps
limit, timed on no wire; that is where the driver sizing came from.

==========================  ==================  ==================  ==================
Figure                      svr_bin_engine      svr_transform       svr_slice
==========================  ==================  ==================  ==================
commit                      fecc8a5             fecc8a5             6eef783
instances                   67,353              72,004              17,696
cells added / resized       505 / 193           586 / 250           98 / 19
share of instances          1.04%               1.16%               0.66%
nets routed again           1,673               1,981               244
setup after the round       +7.2 ps             +1.4 ps             +13.9 ps
sign-off setup at SS        +7.2 ps             +1.7 ps             +26.2 ps
sign-off hold               +1.9 ps             +1.4 ps             +9.1 ps
sign-off transition         6 pins at FF,       passes              8 pins at SS,
                            up to 92.6 ps                           up to 146.4 ps
frozen check, added /       505 / 193 / 1,748   586 / 250 / 2,042   98 / 39 / 258
resized / nets rerouted
sign-off                    OPEN (electrical)   PASS                OPEN (electrical,
                                                                    levels)
==========================  ==================  ==================  ==================

The frozen check found no change to the outline, pins, pin order, ports,
logic or clock tree at any level. The engine's six pins are the loads of one
``BUFx16f`` net (27 loads over 34 um in ``u_mac/g_mul[0].u_cmul``), which the
round read under its 81 ps target before the route of its changed nets; they
pass at SS and TT. Its first ECO (at eb646cf) left 7
pins at up to 93.4 ps, and the threshold swap after the route, added for it,
took one of them. Splitting the net needs another round with its own route.

The slice's first ECO, with the top's 30% placement margin in the round,
sized up 579 drivers and added ``BUFx2`` wire buffers on the scan enable's
nets, and missed setup by 8.9 ps at SS on the monitor's paths (sign-off). The
round now keeps 10% at every level. The second ECO changed 117 cells. Its
remaining transition misses are on the nets of the pclk scan chain's ports:
``scan_in[21]`` and ``scan_out[21]`` sit at the foot of the east strip, while
the chain's first and last flops are the APB port registers at the foot of
the middle channel, so both nets run 172 um along the south edge under
``u_engine_3``, where the top has no rows for a buffer (``wire7341/A``
146.4 ps at SS). They were under 120 ps in stepping A. The fix is to put
chain 21's ports beside the APB pins, which changes the pins and so needs a
new stepping A.

The ECO's first GDS lacked the R and SL cells: the ECO named its partition
views in a LEF list on make's command line, which drops the platform's own
additions, and LVS found 18,342 cells missing. The views are now named
through the top's configuration (98f7a00), and the GDS was merged again from
the same database.

What was not checked
--------------------

- The transform was not rebuilt with the repair round of this pass: its base
  database is the closure pass's, whose round predates the driver sizing,
  the strong port buffers and the threshold and SLVT steps. A clean
  ``make signoff`` would rebuild it with them, which was not run.
- The base databases of the engine (4412cd9) and the slice (2cff54a) came
  from rounds a few commits before the final one, which added the transition
  swaps and the 10% margin at every level (fecc8a5, 6eef783); the partitions'
  ECOs ran at fecc8a5. No level was rebuilt end to end from the final commit,
  and no single ``make signoff`` run was made.
- Flat timing, the clock-tree script, scan shift and the IR split were run on
  stepping A only; stepping B's databases were judged by ``signoff run`` and
  the hold-buffer script alone (engine 1.75%, transform 2.03%, slice 5.33% of
  cell area, each under 10%).
- The slice's stepping B run started before its two items were listed in
  ``signoff/pending``, so its verdict reads FAIL rather than OPEN.
- The hand-off views (``make views``) and the release run were not made, as
  no revision signs off at every level.
