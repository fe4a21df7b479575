Checkpoint depth 24 and the outline (runs r5 and r6)
====================================================

Commit c64f899 set ``CKPT_DEPTH`` to 24, gave the records a registered copy
of the oldest record and moved the provider select behind registered per-way
hits. Run r5 placed that RTL on an outline estimated from r4 less eight
checkpoints, and run r6 on the outline derived from r5's measured area. Both
use the flow of :doc:`placement_repair`.

Size
----

=========================================  ==========  ==========
Quantity                                   r4 (32)     r5 (24)
=========================================  ==========  ==========
Standard cells after synthesis             57,739      47,144
Buffers among them                         4,585       4,013
Inverters among them                       6,091       3,306
Logic cells (no buffers, ties or macros)   53,152      43,129
Flip-flops                                 17,959      16,701
Clock gates                                80          72
Cell area after synthesis                  9,134 um2   8,125 um2
Placed cells (taps and macros aside)       59,246      48,839
Taps and endcaps                           4,139       4,061
=========================================  ==========  ==========

With about 9,000 cells still to come from the clock tree, hold buffers and
repair, r5 points to about 58,000 cells, 16% over the 50,000 of the
estimate. Eight checkpoints account for about 3,600 of the 10,600 cells
that synthesis lost. The inverters fell by 2,785, and the rest lies in the
records and the lookup that the commit changed.

Outline
-------

The outline is set from r5's placed area at 52% utilization and 1.6:1, with
the width a multiple of five sites so that the channel width falls on the
manufacturing grid.

=========================================  ==============
Quantity                                   Value
=========================================  ==============
Cells, taps and macros placed at r5        16,677 um2
Core at 52%                                32,071 um2
Width at 1.6:1                             226.53 um
Width, 839 x 0.27 um (4,195 sites)         226.53 um
Height, 524 rows of 0.27 um                141.48 um
Core area                                  32,049 um2
Aspect ratio                               1.601
Channel, (226.53 - 167.2) / 5              11.87 um
North band above the macro row             21.48 um
Die, with a 1.08 um margin                 228.69 x 143.64 um
Utilization measured at r6                 52.0%
=========================================  ==============

On r5's own outline (228.96 by 143.10 um) the floorplan check failed, as it
must, at 50.9% against 52% within one point::

    FAIL  utilization 50.9% of a 32764 um2 core, target 52 +- 1
    check_floorplan: 47 checks, 1 failed

Timing
------

=============================  ==========  ==========  ==========
Figure                         r4 (32)     r5 (24)     r6 (24)
=============================  ==========  ==========  ==========
WNS                            -17.0 ps    -37.5 ps    -16.0 ps
TNS                            -45 ps      -1.20 ns    -471 ps
Hold (unrepaired)              -9.5 ps     -9.1 ps     -9.3 ps
SLVT share                     12.0%       9.5%        9.5%
Utilization                    51.8%       50.9%       52.0%
Placed cells                   59,246      48,839      48,795
=============================  ==========  ==========  ==========

The RTL change worked where it was aimed. On r5 the retire stage starts from
``u_records.head_record`` with 330 ps to spare, and the checkpoint restore
into ``u_history.history`` has 158 ps. The worst paths are now P3, from the
registered per-way hits to the record entries::

    119.5  v u_lookup.p3_way_hit[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    672.8  ^ _48787_/Y (AOI21x1_ASAP7_75t_R)        provider select, 303 ps slew
    984.9  v _54219_/Y (OR4x2_ASAP7_75t_SL)         alternate-differs compare
   1081.4  v place8706/Y (BUFx3_ASAP7_75t_L)        to all 32 entries
   1086.5  v u_records.entry[1647]$_DFF_P_/D
    -37.5    slack (VIOLATED)

The provider select, the 46-bit compare of provider and alternate targets,
and the fan-out of the alternate-differs bit to every record entry share
P3. Repair reached +11 ps on this path before legalization, and the
legalizer's moves cost about 48 ps. Two changes would remove it: comparing
the candidate targets of each table pair in parallel with the select, or
writing the record a cycle later from registered data. A second round of
repair after detailed placement would recover part of the legalization loss
and was not tried.

Run r6
------

On its derived outline r6 passed every item of the floorplan check and of the
flow checks, and the early sign-off run gave SIGNOFF PARTIAL with no
failures::

    pass  utilization 52.0% of a 32049 um2 core, target 52 +- 1
    check_floorplan: 47 checks, 0 failed
    ci_checks: 0 failed
    SIGNOFF PARTIAL holme_ibp (not signed off): 5 passed; not run: ...

A global route of r6 in a scratch session had no overflow on any layer
(22.8% usage, 636 mm of wire) and read -37.0 ps and -1.08 ns with parasitics
from the routes. The crossings check from the scratch configuration passed
all 17 items on r6's placed database.

``make ci-flow`` took 12 min 48 s from a clean folder with eight threads:

==========================================  ==========
Step                                        Time
==========================================  ==========
Synthesis (Yosys and odb)                   1 min 40 s
Floorplan, macros, taps and grid            1 min 5 s
Global placement with scan stitching        3 min 40 s
Resizing, setup repair, detailed placement  1 min 40 s
Flow checks and floorplan check             about 2 min
Early sign-off run                          2 min 45 s
==========================================  ==========

The placement picture (``runs/holme_ibp_place.png``) is from r6. Without the
routability passes the units form compact groups: the record flops (yellow)
fill the middle of the south band, the checkpoint flops (green) lie in the
north band and just below the macro row, and the retire and update logic
sits under the records, near the retire pins. The specification's floorplan
puts the checkpoints in the south band with the records.

What was not checked
--------------------

Hold is unrepaired (ideal clocks). No clock tree, detailed route or
extraction was run, and the global route and the crossings run were made
from scratch sessions outside the flow.
