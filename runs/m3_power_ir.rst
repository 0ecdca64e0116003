Derivative at M = 3: power and IR drop before the outline is fixed
==================================================================

The review of the derivative (finding D1) expected the slice to draw 13% to
33% more power at one block every 64 cycles, which would take the top's drop
past its 2.0% share. We measured the partitions on their first routed trial
and estimated the slice from them before fixing the outline.

Runs
----

- ``signoff run signoff/svr_transform_m3.toml --record`` (whole run) and
  ``signoff run signoff/svr_bin_engine_m3.toml --only power,ir`` on the
  partitions of the first routed trial (run record *Derivative at M = 3:
  first routed trial of the partitions*), at TT in mode ``func`` with the
  activity of the ``workload`` run at ``M = 3``.
- The slice at M = 3 has not been routed: its first trial stopped at global
  route (GRT-0232, congestion after 326 hold buffers at the merge's input
  registers). The slice was therefore estimated on release 1.0's routed slice
  database and outline, with ``signoff run --only power,ir`` of a scratch
  copy of ``signoff/svr_slice.toml`` in which each partition's power is given
  as ``power.macro_mw`` (55.993 mW for the engine, 71.221 mW for the
  transform) instead of its run's report, once with release 1.0's bump sites
  and once with ``scripts/bump_sources.py --site-pitch 25``. The scratch
  copies are not committed.

========================  ==============  ==============  =================
Figure                    Release 1.0     Release 2.0     Change
========================  ==============  ==============  =================
engine power              54.30 mW        55.99 mW        +3.1%
transform power           70.94 mW        71.22 mW        +0.4%
slice power               291.4 mW        298.4 mW        +2.4% (estimate)
engine drop               0.66%           0.65%
transform drop            0.63%           0.64%
top drop, 50 um sites     1.77%           1.83%           estimate
top drop, 25 um sites                     1.70%           estimate
worst sum                 2.38%           at most 2.48%   sum of maxima
========================  ==============  ==============  =================

Cause
-----

The partitions' power hardly moves with ``M``. Each array draws its
model's 5.85 mW from its clocks whatever the access rate, the clock
network is clocked in every cycle, and the engine's extra complex
multiplier and the shorter frame add about 1.7 mW to an engine. The review's
upper estimate scaled the datapath and the arrays by the access rate, which
the models do not follow.

Result
------

At the measured power the top stays within its 2.0% share with release
1.0's bump pattern (one site of each rail every 50 um along each M9 group),
so no lever is needed and the derivative asks the chip for no denser
pattern. Sites every 25 um would gain only 0.12%, since most of the top's
drop is in the M8 run to the sites. The figures for the integration notes
are in the notes' release 2.0 section.

Not checked
-----------

- The slice at ``M = 3`` has not been measured: the top's own cells are
  release 1.0's (3.25 mW), on release 1.0's outline, which is 2.85% smaller
  than the derivative's. The top's drop must be measured again on the
  routed derivative slice before its sign-off.
- The engine's power and drop come from its first trial, which still misses
  hold and transition; the fixes add or resize a few hundred cells.
