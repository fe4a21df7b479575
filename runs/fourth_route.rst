Fourth route (run r11)
======================

Run r11 is the rebuild after r10. It carries two changes to the flow, both found on r10's own databases: the routed stage now
chooses its threshold swaps on the extracted timing, and hold repair on the global route keeps a setup margin of its own.
Everything else (RTL, constraints, floorplan, placement, clock tree) is as in r10.

The routed stage's optimism
---------------------------

On r10's routes taken through the routed stage apart, the stage read +8.1 ps after its five swaps and sign-off read -6.9 ps on
the same database. The gap was traced on r10's detailed route (``5_4_eco_in.odb``) and on the swapped database
(``5_route.odb``):

- Extraction is not the cause. The swapped database extracted in the flow's own way, with and without the platform's via
  resistances set on the cut layers, read -6.9 ps at SS both times, as sign-off did.
- The repair is. ``repair_timing`` gives the nets that it works on estimated parasitics in place of the extracted ones, and
  judges its moves on them. Read again on the extraction after the repair, the same swaps gave a different figure every time:

==============================================  ===============================  ==================================
Trial on r10's routes (-22.0 ps before any      setup on the repair's own        setup on the extraction,
swap, SS)                                       parasitics                       read again
==============================================  ===============================  ==================================
``repair_timing -sequence vt_swap``, round 1    +24.7 ps (12 swaps)              -6.9 ps
round 2 on the extraction                       +23.9 ps (15 swaps)              +7.0 ps
rounds 3 and 4                                  +23.9 ps (one swap each)         +7.5 ps, +7.4 ps
round 2 aimed 31.6 ps higher, by the gap        +54.5 ps                         +7.0 ps
swaps chosen on the extraction, margin 0        (none)                           +2.9 ps (20 swaps, one round)
swaps chosen on the extraction, margin 20 ps    (none)                           +5.1, +9.3, +24.5 ps (84 swaps,
                                                                                 three rounds); hold +2.6 ps
==============================================  ===============================  ==================================

Aiming the repair higher did not move the extraction's figure, because the path that limits it is not the one that the repair
sees as worst. ``flow/eco.tcl`` therefore no longer calls ``repair_timing`` for the swaps. It reads the worst path of each
endpoint below the margin on the extraction, swaps the combinational cells of its data path to the super-low threshold
flavour one at a time, keeps a swap only if the worst hold path through the cell stays at or above the hold margin, and
repeats while a round keeps any swap. Registers, latches, clock gates, hold delay cells and clock buffers keep their flavour.
A swap keeps every net's extracted parasitics, which are read again at the end for the stage's figures. The last trial's own
lines::

    eco: swap round 1, 59 endpoints below the margin, 71 swaps kept and 0 refused for hold so far, setup 5.1 ps
    eco: swap round 2, 9 endpoints below the margin, 81 swaps kept and 0 refused for hold so far, setup 9.3 ps
    eco: swap round 3, 3 endpoints below the margin, 84 swaps kept and 0 refused for hold so far, setup 24.5 ps
    eco: 84 threshold swaps, setup 24.5 ps, hold 2.6 ps, 0 slew and capacitance violations

The margin trial with 20 swaps read the margin in the wrong unit (seconds given where the command takes the SDC's
picoseconds), so it aimed at zero; the committed stage converts it.

Hold repair and the setup margin
--------------------------------

r10's hold repair on the global route took setup from +35.8 to +0.7 ps, since ``repair_timing -hold`` guards setup only down
to zero unless told a margin, and it put the 125 ps delay cell on the path that missed in sign-off. Hold repair is now given
``-setup_margin`` of its own, ``IBP_GRT_HOLD_SETUP_MARGIN`` = 20 ps, below the setup repair's 35 ps: with 35, no hold fix
could be made on a path that setup repair had left at its margin. 20 ps leaves about the gap that r10 measured between the
global route and the extraction (22.7 ps), which the routed swaps then cover.

Port registers: a clock branch of their own
-------------------------------------------

The port registers spread -11.3 to +42.3 ps about their own mean at SS on r10's clock tree database (``4_cts.odb``, placement
estimate with clock wires on M5, as the tree stage reads it), against the specification's 30 ps. The late ones sit on seven
leaf nets under two level-5 nets: leaves 116, 117, 123 and 124 under ``clknet_5_14_0`` (about +22 ps) and leaves 118 to 120
under ``clknet_5_15_0`` (about +42 ps, 34 registers). ``clkbuf_5_15_0`` drives 13 leaf buffers on 40.7 fF, and those leaves
take 66 ps where most take under 50.

``runs/trials/port_clock_branch.tcl`` takes the port registers more than 15 ps after their own mean off their leaf nets and
hangs each leaf's group from a net higher up through buffers of its own. Three trials on r10's database, judged after
legalisation on the same estimate (none of them is in the flow or in run r11):

=================================================  ===================  ===================  ============  ===========
Trial                                              port registers, SS   port registers, FF   setup, SS     hold, FF
=================================================  ===================  ===================  ============  ===========
r10's tree as built                                -11.3 to +42.3 ps    -9.1 to +32.3 ps     -1.2 ps       +0.3 ps
r10: the 47 late ones straight onto two            -12.0 to +71.3 ps
level-5 nets (runs/third_route.rst)
one BUFx4 a group from the level-5 net             -11.8 to +56.9 ps
one BUFx12 a group from the level-5 net            -11.6 to +51.1 ps    -9.3 to +38.9 ps     -1.2 ps       -3.7 ps
two BUFx12 in series a group from the level-3 net  -10.9 to +19.9 ps    -6.4 to +9.2 ps      -5.8 ps       -21.2 ps
=================================================  ===================  ===================  ============  ===========

A branch from the level-5 net adds its load to a net that is itself late (356.6 ps at SS on ``clknet_5_15_0``). A branch of two
buffers from the level-3 net (314.4 ps) has the same depth as the tree's own leaves but none of their load, and brings the
spread within 30 ps at both corners. Setup and hold are read there before the tree stage's own repair, which r10's repair took
from -1.2 and +0.3 ps on the tree as built. The trim is not yet in the flow: it needs a run of the tree stage and of the global
route's repair on it before it can go into a rebuild.

Run r11
-------

Run r11 is one ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` from a clean clone of commit d4fcdb7 in an empty build
folder, with 12 threads throughout. A first start of the same command on commit 84b15d5, which still chose the swaps with
``repair_timing``, was stopped at the clock tree stage once the trials above had shown why, and the build folder emptied. Up to
the clock tree the databases equal r10's (the inputs did not change): setup -1.2 ps and hold +0.3 ps after the tree, port
registers -11.3 to +42.3 ps about their own mean at SS.

======================  =========================================================================================
Stage                   r11
======================  =========================================================================================
Clock tree              as r10; 17 minutes (CI and the trials above ran beside it)
Global route            as r10: no overflow, 790,013 um; setup -29.2 ps with the platform's resistance, -54.5 ps with
                        1.2 times it
Repair on the global    slew and setup as r10 (121 buffers, setup to +35.8 ps); hold repair on 3,530 endpoints within
route                   15 ps, now keeping 20 ps of setup, then setup +8.5 ps (r10: +0.7 ps), hold +5.2 ps (r10:
                        +11.8 ps), 59,024 cells, area 18,138 um2; 53 minutes
Detailed route          no violation after eight passes (37,850, 7,783, 6,010, 284, 28, 1, 1, 0), 62 minutes on 12
                        threads, peak 16.0 GB
Extracted routes        setup -13.1 ps at SS (TNS -25.3 ps; r10: -22.0 ps), hold -0.2 ps at FF, one pin over the slew
                        limit
Threshold swaps         65 swaps chosen on the extraction, in two rounds: setup -3.9 ps, then +20.1 ps; hold and slew
                        untouched; every wire kept; 7 minutes
======================  =========================================================================================

The routed stage's own lines::

    stage_figures: routed setup WNS -13.1 ps, TNS -25.3 ps, hold WNS -0.2 ps
    eco: swap round 1, 53 endpoints below the margin, 63 swaps kept and 0 refused for hold so far, setup -3.9 ps
    eco: swap round 2, 21 endpoints below the margin, 65 swaps kept and 0 refused for hold so far, setup 20.1 ps
    eco: 65 threshold swaps, setup 20.1 ps, hold -0.2 ps, 1 slew and capacitance violations
    eco_swap: 65 threshold swaps applied, every net keeps its wire

The setup swaps did what the trials said: sign-off read the same setup as the stage. The stage had no repair for the two other
misses that its extraction showed, and both went to sign-off:

- hold -0.25 ps at FF on a scan path with no cell between its flops: ``u_checkpoints.entry_history[5112]`` QN straight into
  ``u_checkpoints.entry_history[5072]`` SI. The capturing flop's leaf buffer (``clkbuf_leaf_31`` of a checkpoint entry's
  gated clock) takes 78.8 ps at FF, 39.6 ps more than the launching flop's.
- slew 320.4 ps at SS against 320 ps at ``u_checkpoints.entry_history[1261]`` SI, driven over a long scan wire by the hold
  delay cell ``hold14849`` (HB4xp67, R flavour).

Sign-off
--------

The whole sign-off run of r11's ``make signoff SIGNOFF_FLAGS=--record`` ended::

    SIGNOFF FAIL holme_ibp (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack and electrical failed on the two misses above, in every mode::

    fail hold/func/FF: -0.000248 ns (at least 0), u_checkpoints.entry_history[5112]$_DFF_P_/QN to u_checkpoints.entry_history[5072]$_DFF_P_/SI; 1 of 35126 endpoints miss, by 0.000248 ns in all
    fail slew/func/SS: 1 pins over; worst u_checkpoints.entry_history[1261]$_DFF_P_/SI 0.3204 ns (at most 0.32)

==========================  ==================================================================================
Check                       r11
==========================  ==================================================================================
slack                       fail: hold -0.25 ps at FF in func, mbist, shift and capture on the one scan path;
                            setup passes in every mode, +20.1 ps at SS in func and mbist (from
                            ``u_lookup.p3_way_hit[9]`` into ``u_records.entry[3477]``), hold +15.2 ps
                            at TT and +24.1 ps at SS
electrical                  fail: one pin at 320.4 ps at SS; no capacitance over
routing, lvs, parasitics    pass: every net whole, r10's 15 open nets gone
drc, ir, power, grid        pass
clocks                      pass, 44 of 44 items
bench, coverage, mutants,   pass
gatesim, equiv, rtl
sdc, constrained,           pass
exceptions, crossings
==========================  ==================================================================================

The project's checks ran beside it and all passed: scan shift through all 16 chains and MBIST through the TAP from three
starting states each, the four-state reset check, the figures (utilization 52.7% at placement and 56.6% after the tree and
repairs, SLVT 9.8%, insertion 414.9 ps at SS and 211.0 ps at FF, port registers -14.1 to +37.4 ps at SS and -8.5 to +28.4 ps at
FF from their own mean), the static drop (full-rate lookup 2.58% VDD and 2.18% VSS, MBIST 2.47% and 1.92%, estimates) and the
views (every compared arc within 0.7 ps). ``make signoff`` took 215 minutes, with CI, the trials above and, at the end,
the run below beside it.

============================  =============  ==============  ==============
Figure                        r9             r10             r11
============================  =============  ==============  ==============
setup at SS, func             -24.9 ps       +8.0 ps (open   +20.1 ps
                                             nets)
hold at FF, func              +1.7 ps        +2.6 ps         -0.25 ps
pins over the slew limit      7              0               1
open nets                     0              15              0
routed-stage swaps            (sizing)       5               65
``make signoff``              339 minutes    163 minutes     215 minutes
============================  =============  ==============  ==============

Run r11 with the new routed stage apart
---------------------------------------

r11's detailed route database was taken through the routed stage of commits 7a4279c and 13aa5e2 (hold and slew swaps, and the
swap list read with escaped names) and the finishing stage in a folder of its own, and given a whole sign-off run, not
recorded and not a clean rebuild. The stage's own lines::

    eco: swap round 1, 53 endpoints below the margin, 63 swaps kept and 0 refused for hold so far, setup -3.9 ps
    eco: swap round 2, 21 endpoints below the margin, 65 swaps kept and 0 refused for hold so far, setup 20.1 ps
    eco: 1 swaps to a slower flavour on 1 hold paths below the margin, 1 faster drivers on 1 slew or capacitance violations
    eco: 67 threshold swaps, setup 20.1 ps, hold 8.5 ps, 0 slew and capacitance violations
    eco_swap: 67 threshold swaps applied, every net keeps its wire

The launching flop ``u_checkpoints.entry_history[5112]`` went from SDFHx1 L to R (hold through it from -0.25 to +11.0 ps, setup
through it +655 ps), and the hold delay cell ``hold14849`` from R to L. The first try of the swap session stopped at the flop,
since the list was read as a Tcl list, which drops the backslashes of its escaped name (fixed in 13aa5e2).

The whole sign-off run of that database (not recorded, with the pending list of the time, which held only the project's
port-register row) passed every check: slack 90 of 90 items and electrical 25 of 25, with no hold or setup miss in any mode at
SS, TT or FF and no pin over the slew or capacitance limit, and routing, LVS, DRC, clocks and the rest as in r11. It ended::

    SIGNOFF PASS holme_ibp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This is not the closing run: its stages up to the detailed route are r11's, built from commit d4fcdb7, and the routed stage is
of 13aa5e2. It took 73 minutes, beside r11's own sign-off run.

Weaknesses
----------

- r11 is not signed off. The routed stage's hold and slew swaps have run only on r11's routes apart, where sign-off passed,
  not in a clean rebuild.
- Hold and slew are repaired on the routes only where a swap of flavour reaches; a miss that needs a delay cell or a buffer
  there would still need the stage's full reroute (``IBP_ECO_REPAIR=2``), which takes about as long as the detailed route.
- The hold miss's cause is clock skew between a checkpoint entry's gated leaves (39.6 ps at FF), which no trim addresses.
- The port-register trim is a trial on r10's tree, judged before the tree stage's repair; it is not in the flow.
- r11's stage times ran with CI and trials beside it, so they do not compare one for one with r10's.
