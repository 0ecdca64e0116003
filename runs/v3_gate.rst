Release 3.0: synthesis counts at the area gate
==============================================

Release 3.0's partitions were synthesized with the lean transform's units and
counted by unit against release 2.0's netlists. Every run below was made on
the working tree on top of 34690f4, with ``rtl_v3/`` as it stood then
(``svr_engine_cmul``, ``svr_engine_xform``, ``svr_fft32``, ``svr_fft_split``,
``svr_fft_stage``, ``svr_ifft_pre``, ``svr_transform``, ``svr_twiddle_mult``
and ``svr_twiddle_rom``, whose digests the synthesis stamps in ``build/v3``
hold), one thread to a synthesis and two side by side:

- ``make v3-svr_bin_engine-synth`` and ``make v3-svr_transform-synth``, which
  generate the ``M = 3`` package and the combined constraints into
  ``build/v3`` and run ORFS on ``flow/<level>_v3/config.mk``;
- ``make v3-svr_slice-synth``;
- ``make v3-svr_bin_engine-cells`` and ``make v3-svr_transform-cells``, with
  ``V3_COUNT`` set to ``cells``, ``logic`` and ``registers``, which run
  ``scripts/unit_cells.py`` on release 2.0's netlist and release 3.0's.

Release 2.0's netlists are those of its build in ``build/m3``, which sign-off
counted for ``runs/signoff.csv``. They were only read.

Counting
--------

``scripts/unit_cells.py`` expands the netlist's hierarchy and counts each
connected cell under the first two levels of its instance path, with arrays
and the top's partitions left out. It gives two figures, as sign-off's size
check does. ``synth_cells`` counts buffers and ties, and it is the figure
that ``runs/signoff.csv`` records and the specification's goals bound. The size
check's own cell count (``logic_cells``) leaves buffers and ties out, and it
is the count of the plan's *First synthesis* table. On release 2.0's
netlists the script gives both sets of sign-off's figures exactly:

=========  ===============  ===============  ===========
Partition  ``synth_cells``  ``logic_cells``  Registers
=========  ===============  ===============  ===========
engine     66,277           62,386           6,049
transform  67,138           63,155           6,621
=========  ===============  ===============  ===========

The script fails (exit 1, with the cause) on a missing netlist, on copies of
the engine's netlist cut off after 4 MB or before their last ``endmodule``,
on one with an unmapped cell (``$_NOT_``), on an empty file and on a
statement that it cannot parse, each tried once on scratch files.

The flow was first run on an export of 34690f4 with the new flow files and
no ``rtl_v3/``, in a scratch folder. There both partitions synthesize to
release 2.0's netlists unit for unit, 66,277 and 67,138 cells. The second
call of each target found its synthesis up to date by content.

Engine
------

Units under 40 cells (the schedule events) are counted in their parent.

==================================  ===========  ===========  ======
Unit                                Release 2.0  Release 3.0  Change
==================================  ===========  ===========  ======
(top)                               360          360          0
``u_mac``                           3,594        3,594        0
``u_mac.g_mul[0].u_cmul``           4,454        4,020        -434
``u_mac.g_mul[1].u_cmul``           4,268        3,861        -407
``u_mac.g_mul[2].u_cmul``           4,268        3,861        -407
``u_weights``                       2,939        2,939        0
``u_weights.g_array[*].u_array``    3 x 209      3 x 209      0
``u_xform``                         4,453        4,548        +95
``u_xform.u_buffer``                288          288          0
``u_xform.u_error_im``              188          188          0
``u_xform.u_error_re``              188          188          0
``u_xform.u_out_error``             188          188          0
``u_xform.u_fft``                   24,565       17,048       -7,517
``u_xform.u_pre``                   8,106        7,717        -389
``u_xform.u_split``                 7,791        7,495        -296
total                               66,277       56,922       -9,355
==================================  ===========  ===========  ======

Transform
---------

=================================  ===========  ===========  ======
Unit                               Release 2.0  Release 3.0  Change
=================================  ===========  ===========  ======
(top)                              154          157          +3
``u_bcast``                        496          496          0
``u_bcast.g_array[*].u_spectrum``  2 x 292      2 x 292      0
``u_block_buffer``                 292          292          0
``u_feed``                         213          213          0
``u_fft_a``                        82           82           0
``u_fft_a.g_stage[0].u_stage``     8,738        2,300        -6,438
``u_fft_a.g_stage[1].u_stage``     8,203        7,322        -881
``u_fft_a.g_stage[2].u_stage``     4,409        4,209        -200
``u_fft_a.g_stage[3].u_stage``     1,266        1,266        0
``u_fft_a.g_stage[4].u_stage``     1,150        1,202        +52
``u_fft_b``                        82           82           0
``u_fft_b.g_stage[0].u_stage``     8,660        2,108        -6,552
``u_fft_b.g_stage[1].u_stage``     8,203        7,322        -881
``u_fft_b.g_stage[2].u_stage``     4,409        4,209        -200
``u_fft_b.g_stage[3].u_stage``     1,266        1,266        0
``u_fft_b.g_stage[4].u_stage``     1,150        1,202        +52
``u_frame``                        345          345          0
``u_split``                        1,131        1,147        +16
``u_split.u_split_first``          7,859        7,700        -159
``u_split.u_split_second``         7,658        7,298        -360
``u_store``                        212          212          0
``u_store_a``, ``u_store_b``       2 x 288      2 x 288      0
total                              67,138       51,590       -15,548
=================================  ===========  ===========  ======

Totals and goals
----------------

=============================  ===========  ===========  ================
Figure                         Release 2.0  Release 3.0  Change
=============================  ===========  ===========  ================
engine ``synth_cells``         66,277       56,922       -9,355 (-14.1%)
engine ``logic_cells``         62,386       53,642       -8,744 (-14.0%)
engine registers               6,049        5,846        -203
transform ``synth_cells``      67,138       51,590       -15,548 (-23.2%)
transform ``logic_cells``      63,155       48,668       -14,487 (-22.9%)
transform registers            6,621        6,219        -402
slice top ``synth_cells``      7,630        7,630        0
=============================  ===========  ===========  ================

The specification's goals are at most 59,649 synthesized cells for the
engine and 60,424 for the transform, 90% of release 2.0's ``synth_cells``.
Sign-off's design, size and goals checks were also run on the two release
3.0 netlists, with the configurations in the working tree (``signoff run
signoff/<level>_v3.toml --only design,size,goals``). They read the script's
totals and print::

    pass synth_cells: 56922 (at most 59649)
    pass synth_cells: 51590 (at most 60424)

The design check passes on all three design files. The slice's size check
needs the partitions' views, which were not built.

Where the cells went
--------------------

The rows below are the twiddle products and tables at full depth of the
instance path (``scripts/unit_cells.py --depth 9``), in the engine and in
pipeline A and the first split of the transform.

==========================================  ===========  ===========
Unit                                        Release 2.0  Release 3.0
==========================================  ===========  ===========
engine stage 0 product and two tables       6,436        none
engine stage 1 product and tables           6,436        5,509
engine stage 2 eighth-turn product, tables  2,882        2,705
engine split: product, table, own logic     6,020, 319,  5,334, 406,
                                            1,452        1,755
engine pre-processing: the same             6,423, 319,  5,689, 406,
                                            1,364        1,622
transform stage 0 product and two tables    6,356        none
transform stage 1 product and tables        6,356        5,423
transform first split: the same as above    6,112, 319,  5,716, 406,
                                            1,428        1,578
==========================================  ===========  ===========

Stage 0 loses its product and tables as planned. A three-product twiddle
product is 6% to 12% smaller than the four-product one (5,017 to 5,716
cells against 5,718 to 6,423), and its table of ``c``, ``c - s`` and
``c + s`` has 406 cells against 319. The pre-add, and in the split its added
cycle, put 150 to 303 cells into the unit's own logic, so the split and the
pre-processing end 159 to 389 cells smaller.

Weight products
---------------

The engine was synthesized once more with release 2.0's four-product
``svr_engine_cmul`` in place of the one in ``rtl_v3/``, from a scratch copy
of the engine's source list in ``build/v3`` (ORFS on a configuration that
includes ``flow/svr_bin_engine_v3/config.mk`` and swaps that one file, into
``build/v3/svr_bin_engine_cmul4``). Everything else is release 3.0's.

================================  =============  ==============  ======
Unit                              Four products  Three products  Change
================================  =============  ==============  ======
``u_mac.g_mul[0].u_cmul``         4,454          4,020           -434
``u_mac.g_mul[1].u_cmul``         4,268          3,861           -407
``u_mac.g_mul[2].u_cmul``         4,268          3,861           -407
the three, ``logic_cells``        12,260         11,107          -1,153
the three, registers              708            684             -24
engine ``synth_cells``            58,228         56,922          -1,306
engine ``logic_cells``            54,835         53,642          -1,193
================================  =============  ==============  ======

The four-product units have release 2.0's counts. Of the engine's
difference, 58 cells are not in the weight products but in the split's
twiddle product, whose RTL is the same in both runs (5,392 against 5,334),
so a unit's count can move by about 1% when only other units change.

Not run
-------

No later stage of release 3.0 was built, so nothing here says anything of
timing, area after placement or the outline. The bench, coverage, mutants,
equivalence and the gate-level runs were not run on these netlists.
