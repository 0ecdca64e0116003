Chinquapin-SVR slice release notes
==================================

Each release names the commit whose flow built its databases and the runs
that judged them. The run records in ``runs/`` hold the detail; the figures
of the current releases are in the README's targets table.

Release 1.0 (``M = 2``)
-----------------------

Both steppings of every level as ``make signoff`` builds them at f1dcf51,
with every configuration at SIGNOFF PASS under the release bars
(``make release``). The RTL is frozen at 394fb9a. The freeze moved from
96b7e4a because the engine missed setup by 29.2 ps at SS on its split's
twiddle product, and every general twiddle product of both partitions now
takes three register stages. The outline is 457.92 x 228.96 um, twice as
wide as tall (plan, Floorplan).

``make signoff NUM_CORES=7 SIGNOFF_JOBS=3`` started from an empty
``build/`` at 8bd71a2 and was continued, with the steps that had passed
kept, up to f1dcf51 (run record *Sign-off from an empty build* lists each
stop). Each level and stepping was judged by a whole ``signoff run`` with
``--record`` (``runs/signoff.csv``), the own checks of both steppings ran on
the same databases, and the hand-off views of both steppings
(``make views``) and the pin orders in ``doc/pins/`` come from them.

Release 1.0.1 (9b56825)
-----------------------

Every layout, view and pin order of release 1.0 is kept; checks and
documents changed:

- The slice's ``scan_en`` was timed in shift, at sign-off and in flat
  timing, as a port on both shift clocks with the slice's budgets
  (``constraints/svr_slice_shift.sdc``). Its worst hold in shift was 4.3 ps
  at FF in stepping B's sign-off run and 26.2 ps in flat timing (stepping
  A). The sign-off command counts the enable's pairs across the two clocks
  as crossings without a bound, so both slice configurations ended SIGNOFF
  OPEN on ``constrained`` crossings/shift, listed then as a ``tool:`` row,
  and ``make release`` failed on them (run record *Release 1.0.1: the scan
  enable timed in shift*). Release 1.0.2 takes this back.
- ``make signoff`` and ``make release`` look for every tool they use before
  their first step (``scripts/check_tools.sh``).
- The IR split fails when a level's sign-off report was made on another
  database than the one it judges, and stepping B's own checks hold every
  array and partition to stepping A's location and orientation.
- The flow's fast corner and sign-off's FF load the same Liberty files, and
  hold and slew agree on both partitions (run record *Flow and sign-off
  Liberty at FF*).
- Power is given per level with the arrays' share in the integration notes;
  the review record and the plan's verification section name the release
  build's runs.

Release 1.0.2
-------------

The layouts, views, pin orders and stage stamps of release 1.0 are kept.
Sign-off's ``shift`` mode of ``svr_slice`` and ``svr_slice_b`` (and the
slice's early runs) reads the slice's own SDC alone again, so ``scan_en``
and ``test_mode`` are held at 1 by case analysis in shift, as release 1.0
signed off. ``constraints/svr_slice_shift.sdc`` is read by flat timing
alone, which times the enable from its pin on each clock against its own
clock and fails below its margins. The ``tool:`` rows of release 1.0.1 are
gone from ``signoff/pending``: the item was no fault of the sign-off
command. A crossing there needs a bound, and the one that would fit shift
(a 10 ns period) is above the specification's 0.941 ns ceiling on every
``set_max_delay``.

Both slice configurations are SIGNOFF PASS whole (at 408f255) and under
``--release`` (``make release`` at 40e91da, every configuration of both
steppings), and the own checks of both steppings pass on the same
databases. The runs and figures are in the run record *Releases 1.0.2 and
2.0.1: the scan enable held by case analysis at sign-off*.

Release 2.0, the derivative at ``M = 3``
----------------------------------------

Release 2.0 builds release 1.0's frozen RTL with ``svr_pkg::M = 3``, one
block every 64 cycles, so that the chip needs 32 slices in rotation instead
of 48. It is built beside release 1.0 (``make m3-signoff``, folders
``build/m3``) from a package that ``make m3-package`` generates, on stepping
B's rules, with no ECO revision. Its outline is fixed at 464.40 x 232.20 um
(plan, *Derivative at M = 3*, Closure and the fixed outline).

Builds (run record *Derivative at M = 3: closure of the partitions and the
slice*):

- The first routed trial of the partitions, the power and IR reading before
  the outline was fixed, and the second and third builds are in the run
  records *Derivative at M = 3: first routed trial of the partitions*,
  *Derivative at M = 3: power and IR drop before the outline is fixed* and
  the closure record's first sections.
- The fourth build (81c3fcf) ran ``make m3-signoff`` from an empty build:
  both partitions SIGNOFF PASS, the whole slice's skew 107.6 ps.
- The fifth build balanced the top's register trees branch by branch
  (``flow/m3/slice_cts_post.tcl``), and the sixth (422a33e, 0669157) the
  transform's tree at its leaves (``flow/m3/cts_post_balanced.tcl``): the
  transform's own skew 34.0 ps, the whole slice's 71.5 ps.
- The seventh build, ``make m3-signoff NUM_CORES=7 SIGNOFF_JOBS=3`` from an
  empty build on a clean clone of 054358c, took 209 minutes and repeats the
  sixth build exactly (stage reports, final netlists and sign-off figures).
  Every build step, both partitions' runs (SIGNOFF PASS whole and with
  ``--release``), the own checks and the hand-off views passed.

Release 2.0 was not signed off: the slice's runs ended SIGNOFF OPEN (29 of
30 items under the release bars) on the same ``constrained`` crossings/shift
item as release 1.0.1's slice.

Release 2.0.1
-------------

Release 2.0's seventh build, unchanged, with the slice's ``shift`` mode at
sign-off holding ``scan_en`` by case analysis as in release 1.0.2. The
specification's limits now hold the derivative's outline as a goal on
``die_area_um2`` (107,833 to 107,834 um2), in place of the goal that
``signoff/svr_slice_m3.toml`` carried. The slice is SIGNOFF PASS whole (at
408f255) and under ``--release`` (``make m3-release`` at 40e91da, with both
partitions), and the own checks pass on the same databases. Runs and
figures: run record *Releases 1.0.2 and 2.0.1: the scan enable held by case
analysis at sign-off*.

After releases 1.0.2 and 2.0.1
------------------------------

Not released yet. The engine's weight-access check counts the last job
stage only until the block's last update write, so an access that the top
takes in the first cycle that ``STATUS.STOPPED`` reads 1 no longer fires it
(daa0730). The check is simulation only, and the engine synthesizes to the
signed-off netlists at both ``M``. The bench has a twelfth run,
``stop_access``. The own hold-buffer check counts the port hold pass's
buffers as well as the resizer's: release 2.0's engine reads 1.88% (7 port
hold buffers) where it read 1.87%, and every other level is unchanged.
Every database was built again from an empty build at daa0730, and every
configuration of releases 1.0 (A and B) and 2.0 is SIGNOFF PASS whole on
it, with every recorded figure unchanged and every own check passing on
it. Under ``--release`` on it, every configuration but ``svr_slice_m3``
passes; that one's release run on it did not end, and its release bars
stand on the earlier build (run record *Weight access at the
rise of STOPPED, and the hold-buffer count*).

CI timings
----------

Each row is ``.ci/run`` on a clean clone with an empty HOME.

======== ======================================================= =========
Commit   Steps                                                   Minutes
======== ======================================================= =========
9667123  8 of 8, before the gates                                11
d84e74c  8 of 8, before the gates                                12
b921d5d  14 passed, flow gate skipped, at four threads beside    34
         other runs
694965d  9 passed, 8 skipped, eight threads                      12
6cc02e1  9 passed, 8 skipped                                     18
0910a6e  9 passed, 8 skipped                                     18
0669157  9 passed, 8 skipped                                     12
f3c7c79  9 passed, 8 skipped, eight threads                      11
a443b35  9 passed, 8 skipped, eight threads beside other runs    13
6a7863d  9 passed, 8 skipped, eight threads beside other runs    11
7b6c220  17 passed (every gate reopened), six threads beside     44
         layout runs
======== ======================================================= =========

``make ci-record`` ran every step of every gate at 60d2e0c (9 of 9 steps,
35 minutes at three threads on a loaded machine), at 4301269 (17 of 17
steps at four threads) and at 40e91da (17 of 17 steps in 46 minutes at four
threads on a loaded machine, on a clean clone with an empty HOME), after
the slice's sign-off configurations had changed the coverage and synthesis
gates' inputs.
