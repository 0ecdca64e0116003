Weight access at the rise of STOPPED, and the hold-buffer count
===============================================================

A weight access that the register bank takes in the first cycle in which
``STATUS.STOPPED`` reads 1 was served correctly but fired the engine's
access check, ``assert (!(access_here && (|job_valid)))`` in
``svr_engine_weights``, at the end of frame cycle 1 of the next frame. The
engine's job pipeline shifts on the registered frame start, so its last
stage still held the block that had left F7, although that block's last
update write was at F7:7 (``M = 2``) or F7:6 (``M = 3``). The check and the
top's permission disagreed by a few cycles, and only simulation was
affected.

Separately, the own hold-buffer check counted only the resizer's buffers
(``hold<N>``) and missed those of the port hold pass (``port_hold_<N>``).

Mend
----

- The access check counts the last job stage only from cycle 2 to cycle
  ``LAST_WORK`` of the block's F7 frame, the cycle of its last update write
  at that array (7 or 6). The condition is written inline in the assertion
  (daa0730). The first form (31fc546) used a named signal, and Yosys then
  synthesized the engine to 63,081 cells instead of the signed-off 63,260.
- The interface specification says that a block leaves the engine with its
  last update write.
- The hold-buffer check (``scripts/hold_buffers.tcl``) counts both kinds of
  hold buffer. It also sorts every buffer that the synthesized netlist lacks
  by the pass that names it, and fails on a buffer that no known pass
  names, so that a new insertion pass cannot go uncounted.

Netlists unchanged
------------------

Only the engine reads ``svr_engine_weights.sv``. The engine was
synthesized through the flow's synthesis stage from the RTL before the mend
(a worktree at 31fc546~1) and from the mended RTL:

=======================  ==================================  ==================================
Engine                   RTL before the mend                 mended RTL (daa0730)
=======================  ==================================  ==================================
``M = 2``                63,260 cells, ``1_synth.odb`` MD5   the same MD5 (3cde09c6...)
                         3cde09c6...
``M = 3``                66,277 cells                        ``1_2_yosys.v`` identical but for
                                                             its ``src`` attributes
=======================  ==================================  ==================================

Synthesis is not disturbed by line numbers: a copy with one blank line added
at the top of the file, and one with the new condition on the old line,
gave the same ``1_synth.odb``. Every sign-off run below proved its final
netlist equal to the mended RTL (``equiv``).

The bench case
--------------

``stop_access`` (model/make_cases.py, built for both packages) loads the
weights, then runs 22 rounds. Each round sends two to four blocks, clears
``CTRL.RUN``, makes a refused write and read while the last blocks finish,
and then one access that the register bank takes at a chosen offset from
the rise of ``STOPPED``, followed by a served write and three read-backs.
The case builder times each such access to its exact cycle on the bench's
clocks. Over the 22 rounds every cycle from five before to five after the
first stopped cycle (one ``pclk`` period) takes a write and a read. The
builder asserts that the accesses before the rise are refused and that a
write and a read in the first stopped cycle are served. Four blocks run
after the last round. At ``M = 2`` the run checks 2,208 soft outputs and
971 control operations.

The case was run with ``signoff run --only design,bench`` before and after
the mend:

=================  =========================================  ==============================
Configuration      RTL before the mend (copy of the tree)     mended RTL
=================  =========================================  ==============================
``svr_slice``      FAIL, 15 of 16 items: ``stop_access``      PASS
``svr_slice_m3``   FAIL, 15 of 16 items: ``stop_access``      PASS
=================  =========================================  ==============================

Before the mend, at ``M = 2``::

  [954970000] %Error: svr_engine_weights.sv:268: Assertion failed in
  svr_slice_tb.dut.u_engine_1.u_weights.g_array[1]

The write was taken at case cycle 101,375 (frame cycle 95) and the check
fired at cycle 101,377 (frame cycle 1). At ``M = 3`` it fired in
``u_engine_2`` input 0, two cycles after an access taken in frame cycle 63.
Accesses taken one cycle later did not fire it.

The rebuild
-----------

The machine's build folder was empty, so every database was built again
from the committed files: ``make signoff NUM_CORES=7 SIGNOFF_JOBS=3`` and
``make m3-signoff NUM_CORES=7 SIGNOFF_JOBS=3``, side by side, from 15:53 UTC
at daa0730. Four detailed routes at once (17 to 20 GB each) exceeded the
machine's 48 GB:

- the kernel killed the release 1.0 engine's first detailed route, and
  ``build-svr_bin_engine`` was run again by itself, from its global route;
- the derivative's chain was stopped and started again, and its stages up
  to global route were kept by their stamps;
- later routes and reroutes were held with SIGSTOP while memory was short,
  and the kernel still killed the reroutes of stepping B's ECO rounds of
  both partitions once each.

A stop does not change a route's result, and every stage ran at seven
threads, as the recorded builds did.

The four partition configurations of releases 1.0 (A) and 2.0 ran whole
with ``--record`` on the rebuilt databases, with the configurations of
1b7874b (the later commits change documents and the hold-buffer check):

======================  ============  ==============  ==============  ===============  ==========
Configuration           Verdict       Setup at SS     Hold            Placed cells     Mutants
======================  ============  ==============  ==============  ===============  ==========
``svr_bin_engine``      PASS (27)     +7.9 ps         +6.1 ps         65,382           29/30, 18/20
``svr_transform``       PASS (27)     +1.9 ps         +5.6 ps         69,134           28/30, 18/20
``svr_bin_engine_m3``   PASS (27)     +8.3 ps         +2.6 ps         70,684           29/30, 18/20
``svr_transform_m3``    PASS (27)     +8.9 ps         +4.0 ps         72,660           28/30, 16/20
======================  ============  ==============  ==============  ===============  ==========

Each bench passed its twelve runs, ``stop_access`` among them (2,208
outputs and 971 control operations at ``M = 2``), and gate-level simulation
and equivalence passed. ``runs/signoff.csv`` is unchanged by the four runs,
so every figure that it records for them (synthesized cells, timed
endpoints, slack, power, IR drop, wire length and the rest) came out as
before.

Slices and stepping B
---------------------

The rest of both sign-off graphs ran on the same build at ad11929 (the
commits after daa0730 change documents and the hold-buffer check), step by
step with ``make <step> -o <steps already passed>``, so that no two detailed
routes ran at once: stepping B's ECO rounds one after the other
(``eco-svr_bin_engine``, ``eco-svr_transform``, ``eco-svr_slice``), the
slices' whole runs beside them, then stepping B's three runs, the own
checks and the hand-off views. Signoff runs took four or seven threads and
the routes seven, as before.

The first whole run of ``svr_slice`` failed one check, ``levels``: "no run
of its own has judged this GDS" for ``svr_transform``. The transform's
whole run had judged its GDS at 19:04, and the step ``build-svr_transform``
had then run again (its stages kept by their stamps) and written
``6_final.gds`` anew at 19:42, with the same layout and a new date in the
GDS header. The slice was built on the views of the rewritten files. The
transform's whole run was repeated on the present GDS (PASS, 27, every
recorded figure unchanged), and the slice's run after it passed. The failed
run had also written the slice's power without the transform's share
(220.5 against 291.4 mW); the passing run wrote 291.4 mW back.

Each ECO round repeated the recorded one: the engine 522 cells added and
192 resized of 67,354, the transform 611 and 245 of 72,006, the top 131
added, 57 resized by the round and 12 threshold swaps after it (setup
-11.2 ps after the reroute, +6.8 ps after the swaps), with no transition
miss left at any level.

======================  ============  ==============  ==============  ==========
Configuration           Verdict       Setup at SS     Hold            Bench runs
======================  ============  ==============  ==============  ==========
``svr_transform``       PASS (27)     +1.9 ps         +5.6 ps         12 of 12
``svr_slice``           PASS (29)     +11.4 ps        +8.8 ps         12 of 12
``svr_bin_engine_b``    PASS (28)     +7.2 ps         +2.1 ps         12 of 12
``svr_transform_b``     PASS (28)     +2.0 ps         +1.4 ps         12 of 12
``svr_slice_b``         PASS (30)     +6.8 ps         +8.4 ps         12 of 12
``svr_slice_m3``        PASS (29)     +1.6 ps         +11.5 ps        12 of 12
======================  ============  ==============  ==============  ==========

``runs/signoff.csv`` is unchanged by these runs too, so every level of
every configuration reproduced its recorded figures on the mended RTL. The
slices' coverage (99.4% of lines and 98.6% of branches at ``M = 2``) and
mutants (26 of 30, 16 of 20 of control) are as before.

The own checks (``own-a``, ``own-b``, ``own-m3``: ``make signoff-own``,
``make signoff-own-b`` and ``make m3-own``) passed on these databases with
the figures of the README's table, and the hand-off views were written
(``handoff-a``, ``handoff-b``, ``handoff-m3``). ``make pin-orders`` and
``make m3-pin-orders`` wrote ``doc/pins`` unchanged.

Release bars
------------

Each configuration ran again with ``signoff run --release`` on the same
databases at ad11929 (the steps of ``make release`` and ``make m3-release``,
four or six threads each, into ``build/signoff-release``), where nothing may
stay open and every figure is compared with ``runs/signoff.csv``:

======================  ==========================  ================================
Configuration           Verdict                     Record check
======================  ==========================  ================================
``svr_bin_engine``      PASS (28)                   16 of 16 figures as recorded
``svr_transform``       PASS (28)                   16 of 16 figures as recorded
``svr_bin_engine_b``    PASS (29)                   16 of 16 figures as recorded
``svr_transform_b``     PASS (29)                   16 of 16 figures as recorded
``svr_slice``           PASS (30)                   18 of 18 figures as recorded
``svr_slice_b``         PASS (31)                   18 of 18 figures as recorded
``svr_bin_engine_m3``   PASS (28)                   16 of 16 figures as recorded
``svr_transform_m3``    PASS (28)                   16 of 16 figures as recorded
``svr_slice_m3``        not finished                not reached
======================  ==========================  ================================

The release run of ``svr_slice_m3`` ran at four threads beside the other
steps and had not ended when the runs were stopped, so its release bars
stand on the run of 40e91da, which judged the database of the earlier
build with the same figures. A killed
``make release`` left its sub-make running, which started a second
``svr_slice_b`` release run into the same folder; that one ended at once
with SIGNOFF ERROR ("another run is using") and truncated
``build/signoff-release-svr_slice_b.log``.

Hold-buffer area
----------------

The new check on the rebuilt final databases (``own-a``, ``own-b`` and
``own-m3`` above), beside the check before it (``hold<N>`` alone):

====================  ==========================  ==========================  ==================
Level                 Before (resizer only)       Now (with port hold)        Port hold buffers
====================  ==========================  ==========================  ==================
1.0 engine (A)        1.33%                       1.33% (1,552 buffers)       0
1.0 transform (A)     1.58%                       1.58% (1,978 buffers)       0
1.0 top (A)           3.82%                       3.82% (734 buffers)         0
1.0 engine (B)        1.75%                       1.75% (2,054 buffers)       0
1.0 transform (B)     2.03%                       2.03% (2,559 buffers)       0
1.0 top (B)           4.41%                       4.41% (854 buffers)         0
2.0 engine            1.87%                       1.88% (2,327 buffers)       7
2.0 transform         2.73%                       2.73% (3,522 buffers)       5
2.0 top               8.24%                       8.24% (1,784 buffers)       0
====================  ==========================  ==========================  ==================

The top's port hold pass found no register left short of hold after the
resizer's repair in any top's tree database, so the port hold buffers sit
in release 2.0's partitions only, where its tree hooks buffer the port-fed
registers. Stepping B's ECO rounds insert only the resizer's buffers (502
in the engine, 581 in the transform, 120 in the top). Every level stays
under 10%, so no repair was needed. The figures that earlier run records
give for this check (*Sign-off from an empty build*, *Derivative at M = 3:
closure of the partitions and the slice*) are those of the resizer's
buffers alone.

The check was seen to fail twice on bad inputs:

- on release 2.0's rebuilt engine with the limit lowered to 1.875%, the new
  check fails at 1.88% (2,327 buffers, 7 of them the port hold pass's),
  where the check before it passes at 1.87% (2,320 buffers);
- on a copy of release 1.0's rebuilt transform with one hold buffer renamed
  ``mystery_buffer_0``, it fails with "1 buffers inserted after synthesis
  are named by no known pass".

Not run or weak
---------------

- The ``--release`` run of ``svr_slice_m3`` was not run to its end on this
  build (*Release bars* above).
- The model bounds the cycle in which an access lands at 4 to 32 cycles
  after its start (``APB_LAND`` and ``APB_REACH`` in
  ``model/svr_model.py``), while the bench's accesses are taken 33 to 44
  cycles after their start. The older cases keep their framed writes in
  frame cycles 0 to 15, which leaves about three cycles of margin at
  ``M = 3``. ``stop_access`` times its accesses exactly and does not rely on
  the bounds. The model was not changed.
- Release 3.0's design files do not run ``stop_access``, although its
  engine uses the same ``svr_engine_weights.sv``.
- Two detailed routes at once is the most that the machine's 48 GB holds;
  the graph of ``make signoff`` can start more, so it was run step by step.
