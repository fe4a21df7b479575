Third route (run r10)
=====================

Run r9 (runs/second_route.rst) left setup 24.9 ps short at SS, because its routed repair sized and buffered cells and then
routed every signal wire again, which moved the parasitics that the repair had judged. It also missed hold on three scan inputs
and the slew limit on seven pins. Run r10 moves the repair to the global route, where changes cost no reroute, and keeps the
routed stage to changes that leave every wire in place. Before r10 was started, each change was tried on r9's own databases.

Global route against extraction
-------------------------------

The global route's parasitics were set against extraction on the same nets of r9: the estimate from r9's global route
(``5_1_grt.odb``) and the RCX extraction of r9's detailed route before any repair (``5_4_eco_before.spef``). Wire capacitance
agreed (extracted over estimated, 0.98 in total over 44,404 nets, median 0.89), so the gap is resistance: the estimate uses the
platform's layer resistance, while the routes add vias and detours. The layer resistance was then scaled, with capacitance as
the platform gives it, and the setup slack of the 2,416 endpoints that extraction read worst was compared:

==================  ============  =======================================  ===========================
Layer resistance    Setup WNS     100 worst endpoints, estimate minus       2,416 worst, median
                    (estimate)    extraction (mean, largest)                estimate minus extraction
==================  ============  =======================================  ===========================
platform's          -29.2 ps      +14.7 ps, +53.0 ps                        +1.1 ps
1.5 times           -99.1 ps      -24.1 ps, +31.8 ps                        -15.4 ps
2 times             -175.1 ps     -67.3 ps, +15.6 ps                        -42.3 ps
extraction          -67.0 ps
==================  ============  =======================================  ===========================

The mean over the 100 worst endpoints crosses zero near 1.2 times the platform's resistance, which ``flow/grt_repair.tcl``
now uses (``IBP_GRT_RESISTANCE_SCALE``). The spread about that mean is about 30 ps either way, so setup is repaired on the
global route to a margin of 35 ps (``IBP_GRT_SETUP_MARGIN``). Hold is repaired there to 15 ps, slew and capacitance with a
20% margin. A trial of the stage on r9's tree (``4_cts.odb``, with r9's constraints, 4 threads) read setup -54.5 ps with the
scaled estimate, against extraction's -67.0 ps on the same placement. It inserted 121 buffers on 74 nets over the slew limit,
and setup repair reached +35.8 ps with 17 buffers and 106 resized cells (89 of them to a faster threshold voltage). Hold repair
then found 3,534 endpoints within its 15 ps margin and inserted about 3,400 delay cells (2.0% of the area) in 40 minutes, but
could not mend the worst, ``scan_in[9]`` into ``u_ring_node.ring_out_data[28]``, which r9's constraints still timed as a
``clk_core`` port (-42.3 ps). With the hold cells and their routes, setup ended at +0.7 ps, so hold repair gave back the setup
margin::

    stage_figures: global route, scaled resistance setup WNS -54.5 ps, TNS -1530.2 ps, hold WNS -15.6 ps
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    stage_figures: global route, repaired setup WNS 0.7 ps, TNS 0.0 ps, hold WNS -42.3 ps
    stage_figures: global route, repaired 59021 cells (8429 buffers), 9.7% SLVT, area 18137 um2

Hold repair is not told the setup margin (``repair_timing -hold`` without ``-setup_margin``), which is how it spent it. That
was found after run r10 had started, and is left for the next run.

Threshold swaps on the routes
-----------------------------

The kit's three threshold flavours of a cell share its outline and pins and differ only in the implant layer, so a swap leaves
every wire valid. ``flow/eco.tcl`` now repairs setup on the extracted routes by swaps alone and routes nothing. On r9's
unrepaired routes it took setup from -67.0 ps to +5.3 ps with seven swaps::

    [INFO RSZ-0100] Repair move sequence: VTSwapSpeed
    [INFO RSZ-0051] Resized 7 instances: 0 up, 0 up match, 0 down, 7 VT
    eco: 7 threshold swaps, setup 5.3 ps, hold -19.9 ps, 215 slew and capacitance violations

Hold and slew are left to the repair on the global route. The sizing, buffering and full reroute of r9 stay behind
``IBP_ECO_REPAIR=2``. A first trial without the global router set up for incremental changes crashed in the router's
callback (a segmentation fault in ``addDirtyNet``), so the stage starts an incremental global route before the swaps.

The worst path
--------------

The worst setup path of r9's routes before any repair, read on the same extraction (-67.0 ps at SS), is not long in logic. It
runs from ``u_lookup.p3_way_hit[9]`` through the way-select AND gates and two placement buffers (fanout 23 and 43), an
AO221 at the end of the fanout-43 net (188 ps, mostly that net's wire), the XNOR of a tag compare and four levels of OR, and a
BUFx3 with a fanout of 32 into ``u_records.entry[3477]``. What decides it is the clock: the launching register is clocked at
428.3 ps and the capturing record entry at 343.2 ps, so 85 ps of skew works against the path::

                      428.3  428.3   clock network delay (propagated)
     43   47.4   63.8   49.3  718.5 v place10078/Y (BUFx5_ASAP7_75t_SL)
      1    0.6   29.1  188.3  906.9 v _48410_/Y (AO221x1_ASAP7_75t_SL)
     32   32.7  113.1   67.6 1416.8 v place8766/Y (BUFx3_ASAP7_75t_L)
                      343.2 1454.2   clock network delay (propagated)
                             -67.0   slack (VIOLATED)

Against the registers' mean of 413.5 ps, the launch is 14.8 ps late and the capture 70.3 ps early. The record entries sit
on gated branches that the tree builder clocked well ahead of the rest. The repairs close the path by speed, and the skew that
causes it stays. Clocking the record entries' gates no earlier than the registers' mean would remove most of the cause, and
is the next change to the clock trims.

Constraints
-----------

The flow's constraints now time each ``scan_in`` and ``scan_out`` against the clock of the register at its end of the chain,
as shift and capture do. On r9's placement, the clock tree stage then bounded ``scan_in[7]`` to ``[9]`` against
``ring_clk`` (``4_cts.sdc``), and its hold figure read +0.3 ps where r9's read -31.1 ns: ``scan_en``'s multicycle paths now
end at ``clk_core`` registers, and its hold into ``ring_clk`` registers is timed in phase as shift times it. The mean clock
arrival is found once per clock for all scan ports, since each search times the whole tree.

Clock tree
----------

A first start of r10 (commit 1e81a96) gave the tree's root nets the double-spacing rule, as a production block routes its
trunk. The global route then needed 28 of its 30 extra passes to clear overflow (r9: 3), laid 874,389 um of wire against
790,012 um on the same placement without the rule, and read setup -463.6 ps (TNS -74.8 ns) and hold -220.0 ps at SS before any
repair, where r9's tree read -29.2 ps. The run was stopped there and started again from an empty folder at commit 41aef8a, with
the rule off (``flow/cts.mk``). Where the rule costs so much is not yet found. The global route's picture of the clock nets
was not read.

The port registers spread -11.3 to +42.3 ps about their own mean at SS after the tree (r10's database before global route,
the same as r9's). The late ones sit on five leaf buffers of the lookup's P0 registers (``u_lookup.request_pc``,
``request_kind``, ``restore_ckpt``) and of ``pr_ckpt``. A trial on that database hung the 47 port registers more than 22 ps
late one level up the tree, onto two nets. Those nets' buffers then drove far more load, and the spread grew to -12.0 to
+71.3 ps at SS, so the trial was dropped. A trim that gives the late registers a buffer of their own, sized for their load, is
the next thing to try.

Run r10
-------

Run r10 is one ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` from a clean clone of commit 41aef8a in an empty build
folder, with 12 threads throughout. The stages before the global route give the same databases as r9's (the synthesis,
floorplan and placement inputs did not change), and took 22 minutes at 12 threads.

======================  =========================================================================================
Stage                   r10
======================  =========================================================================================
Clock tree              hold repair inserted 614 buffers as in r9; setup -1.2 ps, hold +0.3 ps (r9: -31.1 ns from the
                        flow's ``scan_en`` check); 13 minutes
Global route            no overflow, 29.4% usage, 790,013 um; setup -29.2 ps with the platform's resistance, -54.5 ps
                        with 1.2 times it; hold -3.7 ps
Repair on the global    121 slew buffers on 74 nets; setup to +35.8 ps with 17 buffers and 103 resized cells (86 to a
route                   faster threshold voltage); hold repair on 3,530 endpoints within 15 ps, about 3,400 delay cells;
                        then setup +0.7 ps, hold +11.8 ps, 59,024 cells, area 18,138 um2 (r9: 17,763); 37 minutes
Detailed route          no violation after six passes (26,168, 6,191, 5,069, 150, 9, 0), 42 minutes on 12 threads
                        (r9: 82 minutes on 8), peak 16.0 GB
Extracted routes        setup -22.0 ps at SS (TNS -47.5 ps), hold +2.6 ps; r9 read -67.0 ps here
Threshold swaps         five swaps, setup +8.1 ps, hold +2.6 ps, no slew or capacitance violation; nothing routed again
======================  =========================================================================================

The routed stage's own lines::

    stage_figures: routed setup WNS -22.0 ps, TNS -47.5 ps, hold WNS 2.6 ps
    eco: 5 threshold swaps, setup 8.1 ps, hold 2.6 ps, 0 slew and capacitance violations
    stage_figures: after the routed repair 59024 cells (8426 buffers), 9.7% SLVT, area 30421 um2

The global route read +0.7 ps where extraction read -22.0 ps, within the spread measured on r9 but on the optimistic side,
because hold repair had spent the setup margin (above). The swaps covered the rest.

Open nets after the swaps
-------------------------

Run r10's sign-off found 15 nets open in the routing, lvs and parasitics checks::

    fail opens: 15 of 58840 nets open: net8897 (place8892/A on M1 at 145.945 44.082 um does not reach place8896/A), ...
    fail SS: 15 of 58838 loaded nets have no or partial parasitics (unrouted or open?): net8899, _22603_, ...

The detailed route had left every net routed (``5_4_eco_in.odb``: no net of two or more pins without a wire). In
``5_route.odb`` the 15 nets of the five swapped cells (``_48573_``, ``_70971_``, ``place8890``, ``place8897``,
``place8899``) had no wire at all. Swapping the same five masters in a separate session, by ``swapMaster`` or by
``replace_cell``, with or without the guides and the incremental global route, kept every wire, so the wires were lost in the
repair's own session and not by the swap. The routed stage now writes the swaps to a list, and ``flow/eco_swap.tcl`` applies
them to the detailed route's database in a session of its own and stops if any net has lost its wire. On r10's database it
applied the same five swaps with every wire kept::

    eco_swap: 5 threshold swaps applied, every net keeps its wire

The sign-off timing of r10 saw those 15 nets without wire parasitics, so its slack on the five swapped cells' paths is
optimistic by their wires.

Sign-off
--------

The whole sign-off run of r10's ``make signoff SIGNOFF_FLAGS=--record`` took 30 minutes on 12 jobs (r9: about 90 on 8; the
scan ports' mean clock arrival is now found once a clock, where r9's test constraints searched the whole tree for each of 32
ports) and ended::

    SIGNOFF FAIL holme_ibp (not signed off): 25 passed; failed: routing, lvs, parasitics; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ==================================================================================
Check                       r10
==========================  ==================================================================================
slack                       pass in every mode at SS, TT and FF: setup +8.0 ps at SS (func and mbist, from
                            ``u_lookup.p3_kind[2]`` into ``u_records.head_record[157]``), hold +2.6 ps at FF (a
                            checkpoint scan path), shift and capture hold +2.6 ps at FF and reset removal
                            +27.1 ps at FF; read without the wires of the 15 open nets
electrical                  pass: no pin over 320 ps (worst 310 ps at SS) or over its capacitance (17.4 fF)
clocks                      pass: clock slew 56.1 ps at TT; port skew 40.1 to 43.5 ps against signoff's bars
routing, lvs, parasitics    fail on the 15 open nets described above
drc, ir, power, grid        pass
bench, coverage, mutants,   pass: 7.0 lookups in 8 cycles, latency 4; coverage 100% and 100%; mutants 30/30 and
gatesim, equiv, rtl         20/20
sdc, constrained,           pass
exceptions, crossings
==========================  ==================================================================================

The project's checks ran beside it and all passed: scan shift through all 16 chains from three starting states, MBIST through
the TAP from three starting states, the four-state reset check, the figures (utilization 52.7% at placement and 56.6% after the
tree and repairs, aspect 1.601, SLVT 9.7%, insertion 414.5 ps at SS and 210.7 ps at FF, port registers -13.5 to +35.8 ps at
SS and -7.9 to +27.3 ps at FF from their own mean), the static drop (full-rate lookup 2.59% VDD and 2.18% VSS, MBIST 2.48% and
1.92%, estimates), and the views, whose timing models agreed with the block's own timing within 0.6 ps on every compared arc.
``make signoff`` ended with status 2 from the failed sign-off, 163 minutes after it started (r9: 339 minutes).

============================  =============  ==============
Figure                        r9             r10
============================  =============  ==============
setup at SS, func             -24.9 ps       +8.0 ps
hold at FF, func              +1.7 ps        +2.6 ps
hold in shift and capture     -39.8 ps       +2.6 ps
pins over the slew limit      7              0
routed-stage reroute          every wire     none
``make signoff``              339 minutes    163 minutes
open nets                     0              15
============================  =============  ==============

Run r10 with the swaps applied apart
------------------------------------

To see what the swaps fix leaves, r10's detailed route database was taken through the new routed stage (commit 0cefa09:
``flow/eco.tcl`` then ``flow/eco_swap.tcl``) and the finishing stage in a folder of its own, and given a whole sign-off run (not
recorded, not a clean rebuild: the stages up to the detailed route are r10's). Routing, LVS and parasitics then passed, and
slack failed on two endpoints at SS in func and mbist::

    fail setup/func/SS: -0.006898 ns (at least 0), u_lookup.p3_kind[2]$_DFF_P_/QN to u_records.head_record[4]$_DFF_P_/D; 2 of 35137 endpoints miss

That path carries a 125 ps delay cell (``hold16323``, HB4xp67) that hold repair on the global route inserted without regard to
setup, and the swapped BUFx2 ``place8897``. The routed stage had read it at +8.1 ps and sign-off reads it at -6.9 ps, a gap of
15 ps whose cause was then not known (it is the repair's own estimated parasitics: runs/fourth_route.rst). Hold repair on the global route is now given the setup margin, and the routed swaps aim
20 ps above zero (commit f87d618). Neither has run in a rebuild yet. The run ended::

    SIGNOFF FAIL holme_ibp (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

with routing, drc, lvs, parasitics, electrical, clocks, ir and the rest passing.

Weaknesses
----------

- The 15 open nets. The fix is in the flow and was tried on r10's own database, but no clean rebuild has run it yet.
- Hold repair on the global route spends the setup margin, since it is not given one.
- The worst setup path owes its miss before repair to about 85 ps of clock skew, which no trim addresses yet.
- The port registers miss their 30 ps target at SS by 5.8 ps.
- r10 ran on 12 threads and r9 on 8, so their stage times do not compare one for one.
