Flow and sign-off Liberty at FF
===============================

The partitions are repaired for hold in the flow's two-corner sessions
(``CORNERS = slow fast``, with ``FAST_LIB_FILES`` set to the kit's
``BC_NLDM_LIB_FILES`` and the array views) and signed off in one session a
corner. In both partitions every OpenROAD stage log from synthesis to the
final report carries 28 STA-1111 warnings (56 in the repair stage, which loads
the Liberty twice). They name a library
``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407``, which appears nowhere in sign-off's
configuration. We checked whether the flow times hold at FF with other Liberty
than sign-off does.

Every figure below comes from release 1.0's clean build: each partition's
``6_final.odb`` with sign-off's ``FF.spef``, in mode func with the SDC that
sign-off reads (``constraints/<level>.sdc``, ``SIGNOFF_MODE=func``), set up as
sign-off's FF session sets it up. The script is ``scripts/ff_liberty.sh`` at
caf0698, run as ``scripts/ff_liberty.sh OUT`` from the repository root, with
``build`` pointing at the release's build. It takes about 20 minutes at three
threads and prints the tables that ``OUT/summary.txt`` and
``OUT/endpoints.txt`` keep.

Cause
-----

The files are the same. The flow's final report lists 17 ``read_liberty
-corner fast`` files, and sign-off's FF session of each partition
(``timing/func/FF/sta.tcl``) reads the same 17 paths. Only the order differs
(the flow reads LVT first, sign-off RVT first). Every cell name carries its
threshold, so the order selects nothing.

The library name differs because of how the kit is installed. The file that
both tools read as ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz`` is a link to
``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407.lib.gz``, a later characterization
whose library statement carries the newer name.

The content of that file does differ from its SS twin. Every other SIMPLE file
of the kit (LVT and SLVT at all three corners, RVT at SS and TT) gives XOR2
and XNOR2 (xp5, x1, x2) and HAxp5 two conditional arcs from each input
(``when B`` and ``when !B``). The RVT FF file adds an unconditional non-unate
arc beside them, 14 arcs in all. The engine has 5,425 of these RVT cells
(XNOR2x2 and XOR2x2) and the transform 5,736.

A session with only the FF corner links the FF cells and times all three
arcs. This is true of sign-off and of the flow's fast set read alone. In the
flow's sessions the SS files are read first and linked, and each FF cell is
attached to its SS twin arc by arc. The 14 unconditional arcs have no twin,
so they are dropped. Each STA-1111 warning (printed twice) names one of them:

::

  [WARNING STA-1111] cell asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/HAxp5_ASAP7_75t_R A -> SN
  timing group combinational not found in cell asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120/HAxp5_ASAP7_75t_R.

The unconditional arc is the faster one on some edges. For an engine XNOR2x2
(``_440_``, A to Y), the FF-only session has:

::

  A -> Y combinational
    Condition: !B
    ^ -> v 29.93:31.21
  A -> Y combinational
    ^ -> v 24.71:26.21
    ^ -> ^ 25.44:26.60

The flow's session keeps only the conditional arcs, so its earliest rise to
fall from A is 29.93 ps where sign-off's is 24.71 ps. Paths through these cells
therefore read up to 5.8 ps more hold slack in the flow than at sign-off.

The two corners have one more effect, which is not caused by the Liberty.
``at_mean_arrival`` picks the register nearest the mean arrival at every
corner loaded, so the engine's two-corner session counts its port budgets from
``u_xform/u_split/u_mult/g_halves.im_cos_high[22]`` (125.46 ps) instead of
``u_xform/u_pre/a_im[11]`` (125.65 ps). This moves the engine's port paths by
up to 0.2 ps. The two STA-1140 warnings in each two-corner session come from
the array views, because the same typical file is read for both corners.

Results
-------

Worst figures at FF, mode func. The slew column gives the pin with the least
slew slack, with its slew against its limit. Sign-off's run keeps no log of
its Liberty warnings. The session with its files reads +6.108 ps and +5.633 ps,
which are the figures in its ``sta.tsv`` to the last digit written.

==============  ==================  ========  =======  ========  ===============================  ===========================================
Level           Liberty             STA-1111  other    hold ps   hold path                        slew ps
==============  ==================  ========  =======  ========  ===============================  ===========================================
engine          flow fast alone     0         0        +6.11     spec_data[9] to spec_q[9]/D      98.72 / 120 ``u_xform/u_pre/u_mult/_07790_/A``
engine          sign-off FF         0         0        +6.11     spec_data[9] to spec_q[9]/D      98.72 / 120, same pin
engine          flow, two corners   28        2        +5.91     spec_data[9] to spec_q[9]/D      98.72 / 120, same pin
engine          sign-off's run      n/a       n/a      +6.11     spec_data[9] to spec_q[9]/D      98.72 / 120, same pin
transform       flow fast alone     0         0        +5.63     frame_start to frame_start_raw   99.06 / 120 ``u_split/u_split_first/u_rom/_477_/A1``
transform       sign-off FF         0         0        +5.63     frame_start to frame_start_raw   99.06 / 120, same pin
transform       flow, two corners   28        2        +5.60     frame_start to frame_start_raw   99.06 / 120, same pin
transform       sign-off's run      n/a       n/a      +5.63     frame_start to frame_start_raw   99.06 / 120, same pin
==============  ==================  ========  =======  ========  ===============================  ===========================================

Worst setup at FF reads +60.95 ps in the engine (``wacc_wdata[5]``) and
+52.02 ps in the transform for the flow's fast set, for sign-off's set and in
sign-off's own run. The two-corner session reads +60.68 ps and +51.88 ps.

The flow's fast set and sign-off's set give the same slack at every endpoint.
Endpoints that move by more than 0.05 ps in the two-corner session, against
sign-off's set:

==========  =====  =========  ===========  ===========  ==============================
Level       check  endpoints  port paths   registers    largest move, least slack
==========  =====  =========  ===========  ===========  ==============================
engine      hold   12,039     158          682          +5.82 ps, sign-off +42.5 ps
engine      setup  12,035     154          241          +10.89 ps, sign-off +410.4 ps
transform   hold   13,593     0            665          +5.80 ps, sign-off +38.3 ps
transform   setup  13,589     98           255          +9.84 ps, sign-off +422.0 ps
==========  =====  =========  ===========  ===========  ==============================

A positive move means that the flow reads more slack than sign-off. The last
column also gives the smallest sign-off slack among the register endpoints
that move. Every register endpoint whose hold slack moves has at least 38 ps
at sign-off, so on these databases the optimism hides no hold miss and no
endpoint close to one. The port paths move by the reference register alone,
at most 0.20 ps for hold and 0.27 ps for setup (engine).

The flow's own fast-corner figure
---------------------------------

The flow's final report reads hold +1.46 ps at fast in the engine (a scan path,
``g_stage[0].u_stage/delay_im[4][9]`` to ``delay_im[7][7]/SI``) and +2.48 ps in
the transform (``u_block_buffer/wr_data_q[10]`` to the array's
``wdata_in[10]``), against sign-off's +6.11 ps and +5.63 ps. The Liberty does
not cause this. The script replays the report (both corners, the flow's
written ``6_1_fill.sdc``, its ``6_final.spef`` read once without a corner, as
the stock final report reads it) and gets the same +1.46 ps and +2.48 ps. Read
for each corner, as the repair hooks read it (``route_snapshot.tcl``), the same
SPEF gives +5.96 ps and +5.60 ps. The engine's worst path in the report is a
scan path, which the flow times because its SDC leaves ``scan_en`` free.
Sign-off times it in shift, at +12.05 ps at FF (its
``timing/shift/FF/sta.tsv``).

==============  ==========================  ==========================  ==========================
Level           final report (logged)       replay, SPEF read once      replay, SPEF per corner
==============  ==========================  ==========================  ==========================
engine          +1.46 ps                    +1.46 ps                    +5.96 ps
transform       +2.48 ps                    +2.48 ps                    +5.60 ps
==============  ==========================  ==========================  ==========================

Outcome
-------

The flow already loads sign-off's FF files, so no change to
``FAST_LIB_FILES`` could bring the two closer. Read alone, the flow's fast set
reproduces sign-off's FF run exactly, and the two-corner session stays within
0.2 ps of it on the worst hold of each partition. The only Liberty effect is
the drop of the 14 unconditional arcs in the flow's own sessions. It gives at
most 5.8 ps of optimism, on paths that have 38 ps or more. No flow
configuration was changed.

Not checked
-----------

- Only mode func at FF was replayed. Shift was read only from sign-off's
  reports, and SS was not run. The flow links the SS cells, so no SS arc
  should be missing there, but this was not measured.
- Stepping B's databases, the slice and the derivative were not run. On these
  base databases, stepping B's 4 ps of added hold uncertainty would still
  leave every moved endpoint more than 30 ps clear.
- Only the final databases were timed. The earlier stages' repairs ran in the
  same two-corner sessions, and how many hold buffers they would have added
  with the unconditional arcs was not measured.
- The 250407 file's conditional arcs were not compared with the 211120 RVT FF
  file that it replaced, which is not installed on this machine.
