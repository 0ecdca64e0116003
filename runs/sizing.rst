Multiplier count
================

Each bin engine has ``M`` complex multipliers, shared by the apply and the
update of all 32 bins, and the frame is ``192/M`` cycles. The specification
lets ``M`` be 2 or 3 and sets it after the first synthesis, to the value that
brings the cell count nearest the estimate (engine 23,000 cells, transform
21,000). The RTL, the model and the testbench take ``M`` from the package
(``svr_pkg::M``), so both values build from one source.

First synthesis at M = 3
------------------------

The partition flow synthesized both partitions at ``M = 3``, flat-mapped per
module (``SYNTH_HIERARCHICAL=1``). The sources were those of commit
``42c2f6d``, the last change to the RTL before the run. Counts are taken on ``1_synth.odb``, without taps and with the arrays apart:

==============  ======  =====  =============  ==========  ========
Partition       Cells   Flops  Std-cell area  SLVT share  Estimate
==============  ======  =====  =============  ==========  ========
svr_bin_engine  69,782  5,485  8,533 um2      29.9%       23,000
svr_transform   80,663  6,183  9,935 um2      33.7%       21,000
==============  ======  =====  =============  ==========  ========

The engine's three ``svr_engine_cmul`` came to 4,300 to 4,500 cells each, and
each twiddle multiplier (``svr_twiddle_mult``, five in an engine and nine in
the transform) to about 5,800.

Decision
--------

We set ``M = 2``. Both values are far above the estimate, and ``M = 2`` is the
nearer one: it removes one complex multiplier from each engine, about 4,400
cells, which puts the engine at about 65,400 cells. ``M`` changes the
transform's broadcast schedule but not its arithmetic. ``M = 4`` is not a
choice, because the RTL does not support it and a frame cannot be shorter than
the 64 cycles a block takes to arrive.

The multiplier work per block is the same at both values: 96 cycles times 2
multipliers, or 64 times 3, is 192 multiplier-cycles, which is the
specification's bound.

Consequences
------------

- The frame, and so the block period of a slice, is 96 cycles (90.4 ns)
  instead of 64 (60.2 ns). With one block a frame at the pins, the testbench
  measures ``bench_block_cycles`` = 96.
- The 17 GS/s stream brings 32 new samples every 1.88 ns, so the chip needs
  48 slices in rotation instead of 32.
- The block buffer can now fill. Blocks that arrive faster than one a frame
  take the four places and the next ``in_start`` is dropped and counted in
  ``DROP_FULL``, which the ``framing`` run checks (two drops). At ``M = 3``
  the same input fills no more than the buffer holds.
- The partition outlines were first derived from the ``M = 3`` counts and
  have been derived again at ``M = 2`` (*Chinquapin-SVR slice plan*, section
  Floorplan).
  The first placement at ``M = 2`` (commit ``76d7c57``) had 61,842 cells in
  the engine and 68,419 in the transform after detailed placement (run record
  *First placement of the partitions*).

Both values on one commit
-------------------------

The first synthesis and the placement at ``M = 2`` come from different RTL,
since the engine and the transform were changed in between (the transform
lost a split unit and its twiddle multiplier, for example). To see the share
of ``M`` alone, we synthesized both partitions at both values from commit
``b5238d4``, with the flow's settings, in two scratch worktrees that differ
only in the ``M`` line::

    make svr_bin_engine-synth PARTITION_BUILD=build/verif2/syn_m2 NUM_CORES=1
    make svr_transform-synth PARTITION_BUILD=build/verif2/syn_m2 NUM_CORES=1

Cells and flops are from ``synth_stat.txt`` and include the arrays, and the
area is the standard-cell area of the same report without them:

==============  ===  ======  =====  ==========
Partition       M    Cells   Flops  Area (um2)
==============  ===  ======  =====  ==========
svr_bin_engine  3    65,018  5,493  7,973
svr_bin_engine  2    61,083  5,355  7,496
svr_transform   3    65,863  5,919  8,179
svr_transform   2    66,001  5,922  8,193
==============  ===  ======  =====  ==========

``M = 2`` saves 3,935 cells (6%) in each engine, which is one
``svr_engine_cmul`` of 4,268 cells less a little schedule logic. The transform
is the same size at both values. At ``M = 2`` the engine is still about 2.7
times the estimate, and most of it is in the five twiddle multipliers of its
transform pipeline (5,800 to 6,400 cells each).

Testbench at both values
------------------------

The testbench was run at the chosen value and once at ``M = 3``, the value
not chosen, to show that the schedule holds at both. Both runs are of commit
``b5238d4``. For ``M = 3`` we made a scratch worktree of that commit, changed
only the ``M`` line of the package and regenerated the cases there::

    git worktree add --detach build/verif2/wt_m3 b5238d4
    # in the worktree: M = 3 in rtl/svr_pkg.sv
    python3 model/make_cases.py
    python3 -m pytest -q tests/model
    signoff run signoff/svr_slice.toml --only design,bench --out build/verif2/bench_m3 -j 3

The model's suite passed at both values (25 tests), and so did every run:

=================  ==============  ==============  ========
Run                Outputs M = 2   Outputs M = 3   APB ops
=================  ==============  ==============  ========
workload           1280            1280            802
gaps               704             704             773
framing            544             608             784
saturation         256             256             869
stop_restart       608             608             824
weight_access      256             256             837
reset_clk          385             385             787
reset_apb          768             928             788
reset_both         353             353             786
reset_in_transfer  96              96              829
monitor            3008            3104            808
=================  ==============  ==============  ========

The bench reported ``BENCH PASS`` in all 22 runs, with the figures below:

======  ==================  ==================  =========================
M       bench_block_cycles  bench_multipliers   multiplier-cycles a block
======  ==================  ==================  =========================
2       96                  2                   192
3       64                  3                   192
======  ==================  ==================  =========================

``framing`` has fewer outputs at ``M = 2`` because two of its blocks are
dropped with the buffer full. ``reset_apb`` and ``monitor`` size their
traffic in frames, so the longer frame carries fewer blocks. Coverage and
mutants were run at ``M = 2`` only, and no partition was placed at ``M = 3``
after the first synthesis.
