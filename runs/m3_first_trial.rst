Derivative at M = 3: first routed trial of the partitions
=========================================================

The derivative's partitions were built once to GDS at their derived shapes
(plan, *Derivative at M = 3*), on stepping B's rules from the start, with
``make m3-svr_bin_engine-final`` and ``make m3-svr_transform-final`` at four
threads side by side (flow of commit 3da41be, the same stage inputs as at
main's 4af9ef5). Each partition's sign-off configuration then judged the
result: the transform by a whole run, the engine by its slack and electrical
checks.

The engine's first detailed route was killed by the kernel at 19.6 GB, when
the two partitions' routes and the two slice sign-off runs of release 1.0.1
shared the 48 GB of the machine; it was started again from its global route
and finished.

Results
-------

=================================  ===========================================  ===============================================
Figure                             ``svr_transform_m3``                         ``svr_bin_engine_m3``
=================================  ===========================================  ===============================================
verdict                            SIGNOFF FAIL, 25 checks pass                 slack and electrical fail (not run whole)
logic cells                        63,155                                       62,386
placed cells, routed utilization   71,850, 54.8%                                72,379 after the first round
setup at SS                        +8.2 ps                                      +7.3 ps
hold at FF                         -13.6 ps, ``frame_start`` to                 -4.0 ps, ``spec_data[8]`` to ``spec_q[8]``,
                                   ``frame_start_raw`` (1 endpoint)             13 endpoints
transition, 90 ps                  6 clock pins over, 139 ps at SS, 145 at FF   28 pins over at FF (106.6 ps), 9 at SS, all on
                                   (``array_clkbuf_6/A`` and ``_7/A``)          constant nets in stage 1's unity twiddle
repair round                       runs twice, 6 misses left                    runs twice, 28 misses left; setup -27.3 ps
                                                                                after the first round's route, -9.0 ps after
                                                                                its threshold swaps, +7.3 ps after the second
power (workload, TT)               71.2 mW (arrays 49.3, clock 8.3,             not run
                                   sequential 9.1, combinational 4.5)
static IR drop                     0.636% (limit 1.0%)                          not run
DRC, LVS, bench, coverage,         pass                                         not run
mutants, gate-level simulation
=================================  ===========================================  ===============================================

Causes
------

In the transform, one ``BUFx24`` of the tree (``clkbuf_5_15_0_clk``) drives
14 loads over 104 um of height: release 1.0's tree hook hangs each array's
clock buffers on the tree net of the register that drives its read address,
and at ``M = 3`` the transform's core is 3.24 um taller and the two upper
arrays' buffers landed 80 um from that net's other loads. The net reaches
139 ps at the two array buffers and 97.6 ps at the leaf buffer
``clkbuf_leaf_214_clk``, whose registers then take the clock 50 ps after the
mean, which is the hold miss at ``frame_start_raw``. The repair round sizes
clock buffers only up to ``BUFx24``, which this driver already is.

In the engine, the remaining transition misses are worst at FF, on the
constant nets of stage 1's unity twiddle: tie cells (``TIELOx1``) that each
hold 19 to 55 inputs, and ``INVx6`` inverters of such nets with 16 to 35
loads, all within about 13 x 4 um. A tie cell comes in one size only, so the
round's sizing of constant drivers cannot reach the first kind. Release 1.0's
stepping B ended at 79.9 ps on the same logic. The hold misses are on the spectrum port registers, as in
release 1.0's stepping B before its ECO.

Second attempt on the transform
-------------------------------

The partitions' tree hook for the derivative (``flow/m3/cts_post.tcl``, a
stage input of the derivative only) runs release 1.0's hook and then puts
repeaters on every clock net longer than 60 um, with timing repaired again.
The transform was built again from the tree with it (commit e1ba087, four
threads, in a build folder of its own, then moved into the derivative's) and
judged by a whole run with ``--record``. The hook found two long clock nets
and inserted three buffers, and the repair round ran once, with no
transition miss left.

=================================  =========================  ==========================
Figure                             first trial                second attempt
=================================  =========================  ==========================
verdict                            SIGNOFF FAIL (25 pass)     SIGNOFF FAIL (26 pass)
setup at SS                        +8.2 ps                    -1.7 ps, ``frame_run`` to
                                                              ``u_frame/frame_block``, 1 endpoint
hold at FF                         -13.6 ps                   +1.0 ps
clock pins over 90 ps              6 (145 ps)                 none
skew inside the transform (SS)     46.4 ps                    65.6 ps
placed cells                       71,850                     72,070
power, drop                        71.2 mW, 0.636%            71.2 mW, 0.636%
=================================  =========================  ==========================

The repeaters mend the transition and the hold miss, but they are added
after the tree was balanced, so the registers behind them are clocked up to
about 25 ps later and the transform's own skew reads 65.6 ps against its
40 ps share of the slice's 100 ps, and one input-port path misses setup by
1.7 ps. The next fix must keep the tree balanced: hang each array's buffers
on a tree net near the array that has the same latency, or put the repeaters
in before the tree builder balances the net. The engine was started on the
same hook and stopped in its detailed route, to keep memory for the
transform's route and the slice's trial; its own misses need another fix
(the constant nets' drivers and the port registers' hold), which is not
written yet.

Slice trial
-----------

The derivative's slice was started on these partition views (``make
m3-svr_slice-final``, six threads) to measure its power and drop. Its tree
stage inserted 853 hold buffers, and global routing first routed without
overflow, but the route stage's hold repair then stopped at -26.2 ps on the
merge's input registers (``u_merge.pin_data[1][0]``, data from the engines)
after 326 more buffers, and the incremental route ended with GRT-0232
(congestion too high). The hold on that interface depends on the engines'
views, whose trial still misses hold at its own port registers, so it was
not pursued before the partitions are fixed. The slice's power and drop were
estimated instead (run record *Derivative at M = 3: power and IR drop before
the outline is fixed*).
