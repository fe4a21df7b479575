Floorplan trial before the RTL
==============================

The constraints, the floorplan hooks and the flow through detailed placement
were run on a placeholder netlist before the RTL existed. The placeholder had
the top's ports, the ten ``fakeram_256x64`` macros behind ``ibp_sram_256x64``,
3,584 flip-flops and about 11,000 gates. It is not part of the repository, and
none of its timing or area figures stands for the design. What the run decided
is the outline, the macro row, the pin plan and the M8 and M9 straps.

Outline
-------

The core is sized from the cell estimate in the specification at 52%
utilization and 1.6:1. Its width is a multiple of five sites, so that the
channel width falls on the manufacturing grid.

=====================================  ===================
Quantity                               Value
=====================================  ===================
Flip-flops, 17,000 at 0.36 um2         6,120 um2
Other cells, 32,000 at 0.095 um2       3,040 um2
Macros, 10 at 16.72 x 42 um            7,022 um2
Core at 52%                            31,120 um2
Width at 1.6:1                         223.1 um
Width, 4,150 sites of 0.054 um         224.10 um
Height, 519 rows of 0.27 um            140.13 um
Core area                              31,403 um2
Utilization at the estimate            51.5%
Aspect ratio                           1.599
Macro row                              167.20 um
Channel, (224.10 - 167.20) / 5         11.38 um
Channel row, less two 2 um halos       7.34 um (136 sites)
South band                             78.00 um
Macro row height                       42.00 um
North band                             20.13 um
Die, with a 1.08 um margin             226.26 x 142.29 um
Fill bus pins, 529 at 0.096 um         14.0 to 64.7 um
Scan strips, 16 across the die         14.14 um
=====================================  ===================

The macro row starts 78.00 um above the core, which puts the pins of MX and
R180 macros on M4 tracks. Back-to-back macros abut and the row ends are flush
with the core, so the only rows beside a macro are the channel rows.

Static drop at the floorplan
----------------------------

``make ir-floorplan`` loads the floorplan database, gives every macro 4 mW and
spreads a logic estimate of 35 mW evenly over the tap cells, then solves each
rail with ``analyze_power_grid`` at 0.63 V. Each bump of the 50 um array is a
16 um square pad that feeds the M9 straps of its own net beneath it. VDD and
VSS alternate in a checkerboard, with one bump row over the macro row. The
platform gives M8 and M9 no resistance, so the script sets them to 8.4e-3 and
8.9e-3 kohm/um.

The logic estimate comes from the placed placeholder at the slow corner with
an input activity of 0.1: 7.1 mW over 12,840 cells, which is 27.6 mW at 50,000
cells, plus a quarter for the clock tree that is not built yet. The macro's
Liberty charges 2.56 mW a macro at 900 MHz (2.43 mW internal, 0.13 mW
leakage), so the sign-off configuration adds 1.44 mW a macro.

The first runs missed the 2.4% target on VSS. Two causes were found:

* The logic load had been put on the endcaps too, which gave the short
  channel rows a share out of all proportion to their area. Only the periodic
  tap cells carry it now.
* The worst nodes then lay in the first row above the macro row. The macro
  grid's 2 um halo cut the core M5 straps back to the row edge, so that row
  had no M2 to M5 vias on its outer rail. The macro grid halo is now 1 um,
  inside the 2 um row halo.

Widening the M8 and M9 straps did the rest. 2.0 um is the widest strap that
the layers allow, and 1.0 um is their wide-metal spacing, so a 6 um pitch is
the densest legal grid.

===========  ===========  ================  ======  ======
M8 and M9    Macro grid   Logic load        VDD     VSS
straps       halo                           drop    drop
===========  ===========  ================  ======  ======
1.6 / 10 um  2.0 um       taps, endcaps     2.58%   3.43%
2.0 / 10 um  2.0 um       taps, endcaps     2.56%   3.46%
2.0 / 10 um  2.0 um       taps              1.63%   2.98%
2.0 / 6 um   2.0 um       taps              1.30%   2.35%
1.6 / 10 um  1.0 um       taps              1.82%   2.45%
2.0 / 6 um   1.0 um       taps              1.29%   1.48%
===========  ===========  ================  ======  ======

The first row used 30 mW of logic, the others 35 mW. The solver's own lines
for the last row::

    Net              : VDD
    Total power      : 7.50e-02 W
    Worstcase IR drop: 8.12e-03 V
    Percentage drop  : 1.29 %
    Net              : VSS
    Worstcase IR drop: 9.30e-03 V
    Percentage drop  : 1.48 %

The figure of 1.48% is an estimate. It rests on the macro's abstract (its M4
rails and no internal grid), on a uniform logic load and on the resistances
set for M8 and M9, which differ from the kit's values that sign-off uses.

Flow through placement
----------------------

``make ci-flow`` builds synthesis, floorplan and placement, each stage only
when the content of its inputs has changed, and then runs the flow checks, the
floorplan check and the early sign-off run. On the placeholder, with eight
threads, the stages took these times.

==========================  ==========
Step                        Time
==========================  ==========
Synthesis (Yosys and odb)   40 s
Floorplan and pins          19 s
Macro row and fill fences   16 s
Taps                        12 s
Power grid                  20 s
Global placement            1 min 43 s
Resizing                    49 s
Detailed placement          44 s
Flow checks                 about 1 min
Early sign-off run          73 s
==========================  ==========

Global placement takes most of the time, because timing-driven and
routability-driven passes alternate for several hundred iterations. It varied
between 1 min 43 s and 3 min 0 s over the trial's runs.

Scan
----

Before placement every plain flip-flop outside the TAP becomes an SDFH flop of
the same strength, with SE on ``scan_en``. After global placement the flops
are sorted west to east into 16 strips of equal count, so chain lengths differ
by one flop at most. Each chain runs up the west half of its strip and down
the east half, from ``scan_in[i]`` to ``scan_out[i]`` at the foot of the
strip, and a DLLx1 lockup latch is placed where it passes from one clock to
another. On the placeholder, 3,584 flops formed 16 chains of 224 with three
lockup latches. Lockup latches between branches of the clk_core tree are not
placed yet, because the tree does not exist at this stage.

Faults found by the checks
--------------------------

* The flow checks first reported 4,336 supply pins without a net. The buffers
  that repair adds after the power grid had no VDD or VSS. A
  ``global_connect`` after detailed placement mends them.
* The detailed placer left 82 fill stage 1 flops outside their fence
  (DPL-0008), because the fence edges lay between rows. The fences now follow
  rows and sites.
* The early sign-off run rejected two case values whose comments were too
  short, four crossing bounds between the TAP and the ring node, which
  exchange nothing, and ports that had a driver but no budget entry (the
  clocks and resets). All three were corrected in the constraints and the
  sign-off configuration.

What was not checked
--------------------

* Utilization fails the floorplan check on the placeholder (29.7% against
  52 +- 4%), because the placeholder holds about a fifth of the design's
  cells. Every other item of ``scripts/check_floorplan.tcl`` passed, and the
  flow checks passed.
* Setup slack after placement (175 ps, ideal clocks) says nothing about the
  design. No clock tree, routing or hold repair was run.
* The static drop was solved at the floorplan only, with the load described
  above. Sign-off's own drop check and the runs at the full-rate lookup and
  MBIST loads are still to come.
* ``scripts/check_floorplan.tcl`` was shown to fail on a placed database in
  which one macro was turned to R0 (``make check-floorplan-bad``): nine items
  failed, among them the orientation, the single row, the abutment, the
  channel widths and the macro halo.
