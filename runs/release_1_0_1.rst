Release 1.0.1: the scan enable timed in shift
=============================================

Release 1.0 timed the slice's ``scan_en`` nowhere at sign-off. The slice's
SDC holds it at 0 in ``func`` and at 1 in ``shift`` by case analysis, so no
setup or hold check covered its net from the pin to the partitions'
``scan_en`` pins, the top's scan flops and the top's clock gate, and flat
timing inherited the same constants. The partitions already time their own
``scan_en`` in ``shift``. Release 1.0.1 keeps every layout as released and
times the slice's enable in ``shift`` at sign-off and in flat timing.

Cause and fix
-------------

The flow reads ``constraints/svr_slice.sdc`` and every stage stamp of the
slice hashes it, so the change is a second file,
``constraints/svr_slice_shift.sdc``, that only the shift mode of
``signoff/svr_slice.toml`` and ``signoff/svr_slice_b.toml`` and the shift runs
of ``scripts/flat_timing.sh`` read after the slice's own SDC. It takes the
constant off ``scan_en`` and gives it input delays on ``clk`` and on ``pclk``
with the slice's budgets (425 ps and 0 from the mean clock arrival), as the
scan inputs have. The stage stamps of every release 1.0 level are unchanged,
so no layout was rebuilt.

The enable feeds both clocks' chains. Three trials on the released slice
database (``signoff run --only slack,constrained,exceptions``) found how the
two input delays meet the slice's clock-crossing bound of one clk period:

=====================================================  =========================================================================
Trial                                                  Result
=====================================================  =========================================================================
input delays on both clocks, nothing else              setup/shift/SS -385.5 ps, ``scan_en`` (clk) to ``u_apb.hold_wdata[4]``/SE through the crossing bound; 967 endpoints miss
false paths ``-from`` one clock ``-through scan_en``   slack passes; exceptions fails ("match no path in any mode"); ``-through`` the net instead crashed openroad (exit -11)
false paths ``-setup`` to the other clock's enables    slack and exceptions pass; constrained fails ``crossings/shift`` on the 126 pclk and 1,021 clk enable pins
=====================================================  =========================================================================

The clk input delay launches at the mean clk arrival plus 425 ps, 904 ps at
SS, and the crossing bound's ``-ignore_clock_latency`` keeps that reference,
so no path from it can meet 941 ps at a pclk flop, and the pclk delay misses
the same way at the clk enables (-363.5 ps at ``u_transform/scan_en``). Each
clock's enables are timed against their own clock, and the pairs across the
clocks carry no transfer, because the tester holds ``scan_en`` for many cycles
of both clocks around a switch. The third form stands: its exceptions name
only enable pins (the flops' SE pins by clock, the partitions' ``scan_en`` and
the top's clock gate). The sign-off command counts those pairs as crossings
without a bound, and no bound of at most one clk period (the limit of
``max_delay_ns``) can be met, so ``svr_slice:constrained:crossings/shift`` and
the same item of ``svr_slice_b`` stand in ``signoff/pending`` as tool rows.
Flat timing in shift now reports the worst setup and hold of paths from
``scan_en`` and fails below its margins. It stands in for that item.

Results
-------

Both slice configurations were run whole with ``--record`` on release 1.0's
databases (``signoff run signoff/svr_slice.toml`` and ``svr_slice_b.toml``,
four threads each), and flat timing ran in both modes at SS, TT and FF for
both steppings (``make flat-timing``, ``scripts/flat_timing.sh --revision b``):

======================================  ======================  ===========================  ======================  ===========================
Figure                                  Stepping A, 1.0         Stepping A, 1.0.1            Stepping B, 1.0         Stepping B, 1.0.1
======================================  ======================  ===========================  ======================  ===========================
verdict                                 SIGNOFF PASS            SIGNOFF OPEN (constrained)   SIGNOFF PASS            SIGNOFF OPEN (constrained)
timed endpoints, all modes              5,684                   6,831                        5,684                   6,831
exceptions (excepted endpoints)         12 (552)                14 (3,993)                   12 (552)                14 (3,993)
setup at SS, shift                      +11.4 ps                +11.4 ps                     +13.6 ps                +13.6 ps
hold at FF, shift                       +8.8 ps                 +8.8 ps                      +8.4 ps                 +4.3 ps (``scan_en`` to ``u_regs.hold_rdata[13]``)
worst of every other figure             as recorded             unchanged                    as recorded             unchanged
``scan_en`` setup, flat, SS             not timed               +8,643.8 ps                  not timed               +8,636.9 ps
``scan_en`` hold, flat, SS / TT / FF    not timed               +66.2 / +42.3 / +26.2 ps     not timed               +54.4 / +33.6 / +14.7 ps
flat timing, both modes, every corner   PASS                    PASS                         PASS                    PASS
======================================  ======================  ===========================  ======================  ===========================

Every other check of both runs passed with the figures of release 1.0
(``runs/signoff.csv``, recorded by these runs), electrical included, so the
enable's net meets the transition limit at every corner and no repair was
needed. The runs took 78 minutes each beside other work, most of it in
mutants and DRC. The sign-off run times the partitions by their views and
reads the enable's hold at a top register, where flat timing's reference
(the mean arrival over every register of the slice) is later; both pass.

CI's early run of the slice on its synthesized netlist, which has no scan
flops yet, failed at first on the false path to the pclk enables ("no valid
objects specified for -to"), so that one is set only where the netlist has
pclk enables, and the early run carries the same tool row. The whole runs
above read the file before that guard; slack, sdc, constrained, exceptions
and electrical ran again with the final file on both databases and gave the
same figures.

Flat timing's new report was seen to fail once: in shift without
``constraints/svr_slice_shift.sdc``, where ``scan_en`` is still held at 1, it
stops with "no setup path starts at scan_en in shift".

Not checked
-----------

- The hand-off views' shift SDC is copied from each run (``make views``),
  so it carries the new file's constraints after these runs; LEF, Liberty,
  GDS, netlist and SPEF are those of release 1.0.
- Capture with ``scan_en`` switching is not a mode of this slice's sign-off;
  only shift times the enable.

The item was tried again with signoff 1.6d at f3c7c79: ``signoff run
signoff/svr_slice.toml --only constrained`` and the same for
``svr_slice_b.toml``, on the released databases, each left
``constrained`` open with 18 of 19 items passing and the same 126 pclk and
1,021 clk enable pins without a bound.
