Releases 1.0.2 and 2.0.1: the scan enable held by case analysis at sign-off
===========================================================================

Release 1.0.1 timed the slice's ``scan_en`` in shift at sign-off from its
pin, on both shift clocks (run record *Release 1.0.1: the scan enable timed
in shift*). Its input delays on ``clk`` and ``pclk`` start pairs across the
two clocks, and with false paths on those pairs the sign-off command
reports them as crossings without a bound, as its documentation says that
false paths do. A bound that fits shift would be one 10 ns period, above the
specification's ``max_delay_ns`` of 0.941 ns, which holds every
``set_max_delay`` in every mode. So the item ``constrained``
crossings/shift could not be met by that formulation, and the five rows in
``signoff/pending`` that blamed the command were wrong.

Releases 1.0.2 and 2.0.1 return to release 1.0's practice: the flow leaves
``scan_en`` free so that shift paths get hold repair, and sign-off's shift
mode holds it, with ``test_mode``, at 1 by case analysis.

Change
------

- The ``shift`` mode of ``signoff/svr_slice.toml``, ``svr_slice_b.toml``
  and ``svr_slice_m3.toml`` reads the slice's SDC (with
  ``constraints/stepping_b.sdc`` for B and the derivative) without
  ``constraints/svr_slice_shift.sdc`` (408f255). The early runs of the slice
  read the same configurations.
- ``constraints/svr_slice_shift.sdc`` is read by flat timing alone, which
  times the enable from its pin on each clock against its own clock and
  fails below its margins.
- The five ``tool:`` rows are gone from ``signoff/pending``.
- The specification's limits for the derivative now hold its outline as a
  goal on ``die_area_um2`` (107,833 to 107,834 um2), and the same goal went
  from ``signoff/svr_slice_m3.toml``. The limits for release 3.0 are in
  ``signoff/`` too, since the lock check wants every locked file.
- ``make release`` and ``make m3-release`` run ``RELEASE_JOBS``
  configurations side by side and list each one's verdict. They were seen
  to fail on a fake ``signoff`` that failed one configuration.

No stage input changed. The 54 stage digests of releases 1.0 and 2.0
(``scripts/stage_stamp.py --digest`` for every level and stage) are the same
at 4d92878 and at the commit of this record. The partitions of release 1.0
hold stamps of their repair and final stages from before 06387c6 and
f1dcf51 (run record *Sign-off from an empty build*), as before.

Sign-off runs
-------------

Each slice configuration ran whole with ``--record`` at 408f255, five
threads each, three side by side (53 to 54 minutes each): ``svr_slice`` and
``svr_slice_b`` on release 1.0's databases, ``svr_slice_m3`` on release
2.0's seventh build. Before are the runs of release 1.0.1 (slice A and B)
and of the seventh build (derivative):

=============================  ======================  ======================  ======================
Figure                         ``svr_slice``           ``svr_slice_b``         ``svr_slice_m3``
=============================  ======================  ======================  ======================
verdict                        OPEN to PASS (29)       OPEN to PASS (30)       OPEN to PASS (29)
``constrained`` crossings      fail to pass            fail to pass            fail to pass
timed endpoints                6,831 to 5,684          6,831 to 5,684          6,831 to 5,684
exceptions                     14 to 12                14 to 12                14 to 12
excepted endpoints             3,993 to 552            3,993 to 552            3,993 to 552
hold, shift, FF                +8.8 ps, unchanged      +4.3 to +8.4 ps         +11.5 ps, unchanged
worst hold                     +8.8 ps                 +4.3 to +8.4 ps         +11.5 ps
setup at SS                    +11.4 ps                +6.8 ps                 +1.6 ps
=============================  ======================  ======================  ======================

Stepping B's worst hold in shift at FF was the path from ``scan_en`` to
``u_regs.hold_rdata[13]``/SE (+4.3 ps). With the enable held it is
``scan_in[17]`` to ``u_engine_3/scan_in[1]`` (+8.4 ps). Every other figure, setup and hold in ``func``, power, IR and
the clocks' insertion are as before. The port-skew items in shift now count
61 ``clk`` and 74 ``pclk`` port registers instead of 1,015 and 126, because
the enable's own registers are no longer timed from a port. The
``crossings`` check notes that shift only shifts the chains and does not
search it, as in release 1.0, so it has no items in shift now.

Release runs
------------

``make release RELEASE_JOBS=2 NUM_CORES=4`` and ``make m3-release
RELEASE_JOBS=1 NUM_CORES=3`` ran side by side at 40e91da, against the
record that the whole runs wrote to ``runs/signoff.csv``:

=====================  ================  =======================  =========
Configuration          Verdict           Checks passed            Minutes
=====================  ================  =======================  =========
``svr_bin_engine``     SIGNOFF PASS      28                       24
``svr_transform``      SIGNOFF PASS      28                       19
``svr_bin_engine_b``   SIGNOFF PASS      29                       27
``svr_transform_b``    SIGNOFF PASS      29                       21
``svr_slice``          SIGNOFF PASS      30                       73
``svr_slice_b``        SIGNOFF PASS      31                       72
``svr_bin_engine_m3``  SIGNOFF PASS      28                       34
``svr_transform_m3``   SIGNOFF PASS      28                       33
``svr_slice_m3``       SIGNOFF PASS      30                       82
=====================  ================  =======================  =========

``make release`` ended "every configuration passed the release bars" after
118 minutes, and ``make m3-release`` ended "every configuration of the derivative passed the
release bars" after 163 minutes. Both ran beside the own
checks, the CI record and a release 3.0 trial on a loaded machine, and the
derivative's chain was held for 17 minutes before its slice (SIGSTOP on its
sub-make, 22:38 to 22:55 UTC) while the machine was short of memory, so
their times are not comparable with earlier ones. Each run's ``record``
check compared its figures with the whole runs' rows in
``runs/signoff.csv`` and passed.

Own checks
----------

The own checks ran on the same databases:

==============================  ==================  ==================  ==================
Check                           Stepping A          Stepping B          Release 2.0
==============================  ==================  ==================  ==================
scan shift, every chain         PASS                PASS                PASS
four-state reset                PASS                RTL of A            PASS
physical targets, IR split      PASS                PASS                PASS
flat timing, setup at SS        +11.4 ps            +6.8 ps             +1.6 ps
flat timing, hold at FF         +5.9 ps             +2.0 ps             +7.2 ps
``scan_en`` hold, SS            +66.2 ps            +54.4 ps            +44.0 ps
``scan_en`` hold, TT            +42.3 ps            +33.6 ps            +28.5 ps
``scan_en`` hold, FF            +26.2 ps            +14.7 ps            +19.3 ps
insertion at SS, whole slice    504.8 ps            504.5 ps            578.6 ps
skew at SS, whole slice         75.2 ps             74.0 ps             71.5 ps
clock-tree slew, worst          74.4 ps             74.3 ps             76.9 ps
unit benches, model tests       PASS                in A                model tests PASS
minutes                         54                  57                  49
==============================  ==================  ==================  ==================

The columns are ``make signoff-own`` and ``make signoff-own-b`` at 40e91da
and ``make m3-own NUM_CORES=4`` at a443b35. ``scan_en``'s worst setup in
shift is at least +8.6 ns of the 10 ns period in every column.

The flat timing and clock-tree figures equal those of the earlier own checks
on the same databases (release 1.0.1's and the seventh build's), since both
read
``constraints/svr_slice_shift.sdc`` in shift, as before. ``make m3-own``
first stopped its flat timing and clock-tree checks at 40e91da, because its
constraints check still expected sign-off's shift mode to read the shift
file. The check was corrected (a443b35), and ``make m3-own NUM_CORES=4`` ran
again.

Views
-----

``make views m3-views`` copied the hand-off views again from the new runs.
The GDS, LEF, Liberty and netlist of every level are byte for byte the
files they replaced. The slices' SPEF files differ only in their date line.
Each slice's ``svr_slice_shift.sdc`` is now the SDC of its shift mode with
the enable held (the input delays on ``scan_en`` and the false paths to
its 1,147 enable pins are gone), and ``svr_slice_signoff.json`` is the new
report. The pin orders were not written again, since the layouts did not
change.

Not run or weak
---------------

- Release 1.0's partitions were not run whole again; their records are
  those of release 1.0 (run record *Sign-off from an empty build*), and
  their configurations did not change.
- Sign-off no longer times ``scan_en`` in shift. Flat timing does, and it is
  an own check, not a sign-off item.
