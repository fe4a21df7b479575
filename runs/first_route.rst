First route (run r8)
====================

Run r8 takes the frozen RTL (commit c64f899) on the fixed outline through every stage to GDS with the flow of commit
55fb749. The stages were run by ``make cts``, ``make grt``, ``make route`` and ``make final`` in one build folder, with the stops
and restarts described below, so the run is not yet one clean rebuild. It is the first run with a routed database and a GDS.

Scan stitching and hold
-----------------------

Run r7 stopped hold repair at the buffer limit with -53 ps and 11,349 hold buffers, nearly all on scan inputs between a
register behind a clock gate and one on the free tree. The stitch script now keeps the flops of each clock net (a clock gate's
output or a free net) together within a strip and puts a lockup latch wherever the chain changes net, and hold repair may use the
HB delay cells, which the platform bars::

    scan_stitch: 16635 flops in 16 chains, 992 lockup latches
    [INFO RSZ-0046] Found 1409 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 544 hold buffers.

=====================================  ==============  ==============
Figure after the tree                  r7              r8
=====================================  ==============  ==============
Setup WNS at SS                        +1.9 ps         +1.5 ps
Hold WNS, both corners                 -53.1 ps        +4.5 ps
Hold buffers                           11,349          544
Cells (taps, fill and macros aside)    64,032          55,098
Area (cells, taps and macros)          18,186 um2      17,723 um2
SLVT share                             8.9%            10.3%
=====================================  ==============  ==============

The tree itself is unchanged: registers reach 369 to 478 ps at SS and 182 to 260 ps at FF. The flag ``-balance_levels`` was
tried in the same run and is reported obsolete by this version of the tree builder.

Global route
------------

The first global route of r8 again ran into extra iterations. Its congestion report after five of them held 218,507 tracks of
horizontal overflow, nearly all in the band of the record entries (y from 40 to 60 um), and named the upper nets of the record
entries' gated trees. The 32 entries are placed bit by bit across the band, so their 32 trees have the same shape and their
trunks lie on the same rows, and the tree builder had given those nets its double-spacing rule. Trial routes of the same
database in a session of their own, with the rule taken off, finished with no overflow whether the clock nets were held to M5
to M7, to M4 to M7, or left on M2 to M7. The tree is now built with ``-apply_ndr none`` and clock nets stay on M5 to M7. The
flow's global route then finished with no overflow at 28.5% usage, after five extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M5              726154        105012           14.46%             0 /  0 /  0
    M6              533716        215732           40.42%             0 /  0 /  0
    Total          3986171       1135309           28.48%             0 /  0 /  0

With global-route parasitics the design has -35.1 ps of setup at SS (TNS -1.78 ns) and -6.9 ps of hold. The global route
repairs nothing, so these go to the routed repair.

Detailed route
--------------

The detailed route took 81 minutes on eight threads (peak 14.8 GB) and ended with no violation after five passes::

    [INFO DRT-0199]   Number of violations = 32524.     (pass 0)
    [INFO DRT-0199]   Number of violations = 5464.      (pass 1)
    [INFO DRT-0199]   Number of violations = 4255.      (pass 2)
    [INFO DRT-0199]   Number of violations = 129.       (pass 3)
    [INFO DRT-0199]   Number of violations = 0.         (pass 4)

The check for antennas found no violation. Timing read from the flow's own extraction (OpenRCX with the platform's rules, the same
set at both corners) is worse than the global route's estimate, not better as it often is::

    stage_figures: routed setup WNS -96.2 ps, TNS -3403.8 ps, hold WNS -23.4 ps
    clock_trim: routed at SS, 17558 registers 372.4 to 482.4 ps, mean 419.8
    clock_trim: routed at SS, 1428 port registers -13.9 to +29.6 ps from the mean, -9.6 to +33.9 from their own
    clock_trim: routed at FF, 1428 port registers -8.5 to +25.4 ps from the mean, -8.5 to +25.5 from their own

The worst setup paths are one record bit in all 32 entries, from ``u_lookup.p3_way_hit`` through a BUFx3 with a fanout of 42
(150 ps of slew) into an AO221x1 that then takes 184 ps. The port registers sit within 30 ps of their own mean at FF and up to
33.9 ps from it at SS.

Routed repair
-------------

``flow/eco.tcl`` reads the routed database, extracts, sizes for setup and buffers for hold, legalizes only new and resized cells,
removes the wires of every net on them and routes again. Its repair did its part: 19 cells sized and 176 hold buffers took the
flow's view to -8.4 ps of setup, all of it on ``scan_en`` into ``ring_clk`` registers under the flow constraints' crossing bound,
and to -2.4 ps of hold. The routes did not follow:

* Buffer removal in ``repair_timing`` crashed with a segmentation fault in ``UnbufferMove`` on the extracted parasitics. The
  stage now skips it.
* With the detailed route's guides read back, rebuffering stopped with RSZ-0074 (a net whose guides reach one of its three
  pins). The stage now sizes only.
* In both tries, with and without the guides, the detailed route after the repair reported 1,121,412 violations between 20% and
  30% of its first pass and kept them, where the first route had 6,667 at that point. It was stopped each time.

The repair is therefore switched off (``IBP_ECO_REPAIR=0``). The stage still renames the nets described under `Faults found on
the way`_ and extracts, and the routed database goes on to the fill, the final report and the GDS as routed.

Faults found on the way
-----------------------

* ``flow/clock_trim.tcl`` gives each macro clock buffer and its net one prefix, and ``insert_buffer`` then gives both the same
  name (``macro_clock13004``), so the Verilog netlist declares ten names twice and neither Verilator nor Icarus reads it. The
  routed repair renames such nets before anything else.

Sign-off run
------------

A whole ``signoff run`` was made on the r8 database and GDS (``build/signoff/holme_ibp``), with the configuration of commit
55fb749. Its database was the one the routed stage wrote after extraction.

=============  ========  ====================================================================================================
Check          Verdict   What failed
=============  ========  ====================================================================================================
lock, design   pass
bench          pass      17 items
coverage       pass      100% of lines and branches
mutants        pass      30 of 30 and 20 of 20
gatesim        pass      synthesised and final netlists
size, equiv,   pass
rtl
structure      fail      the 992 lockup latches were not listed; with ``[[allow]]`` added, a run of the check alone passes
crossings      fail      a crossing entry for a chain ending on a ``ring_clk`` flop matched nothing; without it, a run of the
                         check alone passes (16 items)
placement,     pass
grid, macros
parasitics     pass      after the renaming of the macro clock nets
corners,       pass      signoff's own static drop at the workload's power is within 2.4%
power, ir
slack          fail      70 of 90 items; see the table below
electrical     fail      210 pins over the 320 ps slew limit at SS, worst 417 ps
routing        fail      9,351 spacing and end-of-line markers, mostly corner spacing on M3 and M4
drc            fail      12 M2 segments lost from the GDS, 15,975 V1 enclosure and 1,796 corner-spacing markers
lvs            fail      the same 12 M2 segments
sdc,           pass
constrained,
exceptions
clocks         fail      one lockup latch's clock pin at 80.8 ps of slew at TT (limit 60); port registers within the bar
goals          pass      7.0 lookups in 8 cycles, latency 4
record         error     ``runs/signoff.csv`` has no row yet
=============  ========  ====================================================================================================

The verdict was SIGNOFF FAIL: 20 checks passed, and structure, crossings, routing, drc, lvs, slack, clocks, electrical and record
failed.

The routing, drc and lvs failures come from the database, not from the routes. An earlier sign-off run of the same routes, from
a database written before any extraction, passed routing, drc and lvs (its netlist checks failed on the duplicate names, so it
is not the record). OpenRCX orders every net's wires when it extracts, and the DEF written from ordered wires streamed to a GDS
without 12 M2 segments. The routed stage now writes the database before it extracts. With that stage, the same routes give a GDS
that passes lvs, routing and drc in runs of those checks alone (the deck on 69 of 345 windows, as in every run). The sign-off command notes the cause itself::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

====================  ===========  ===========  ===========================================================================
Slack item            SS           FF           Path
====================  ===========  ===========  ===========================================================================
setup, func and       -96.2 ps                  one record bit in all 32 entries (42 endpoints)
mbist
hold, func and                     -23.4 ps     checkpoint history writes (-12.8 ps at TT)
mbist
hold, shift           -299 ps      -181 ps      ``ring_clk`` registers into ``clk_core`` synchronizer first stages, which shift
                                                times together. The ``ring_clk`` tree is about 300 ps shorter.
removal, shift and    -69.6 ps     -42.0 ps     ``rst_n`` and ``ring_rst_n`` at the reset synchronizers, whose clock arrives
capture                                         about 400 ps after the tester's zero minimum input delay
setup, capture        -4.34 ns                  a recovery path of the reset synchronizers, not yet read
====================  ===========  ===========  ===========================================================================

Project checks
--------------

On the routed netlist of r8, ``make scan-sim`` shifts all 16 chains clean from three starting states (1,039 or 1,040 flops, 992
lockup latches, 34 clock or branch changes between registers) and ``make mbist-sim`` reads a clean March C- pass on all ten
macros through the TAP. ``make figures`` gives 52.7% utilization at placement (55.3% after the tree), a 1.601 aspect ratio,
10.3% SLVT and the insertion delays below. ``make ir-loads`` misses 3% at the full-rate lookup, 3.31% on VDD and 4.39% on VSS at
1.25 times 60.6 mW, with the worst nodes at the south end of the base pair's channel. The all-macro MBIST load at 1.25 times
54.2 mW reads 2.64% on VDD and 2.27% on VSS. All four figures are estimates.

=============================  ==========  ==========
Clock insertion, registers     SS          FF
=============================  ==========  ==========
Mean                           419.8 ps    213.2 ps
Earliest to latest             372 to 482  185 to 261
Port registers from the mean   -13.9 to    -8.5 to
                               +29.6       +25.4
=============================  ==========  ==========


What was not done
-----------------

* The routed repair's detailed route is not understood, so setup, hold and slew misses that the repair would have mended remain
  in the routed database.
* The stages ran in one build folder with stops and restarts, and ``make signoff`` has not yet been run from a clean checkout.
* The clock tree is the stock tree builder's, not the plan's trunk through the base pair's channel, and the port registers were
  not trimmed.
* ``flow/clock_trim.tcl`` still names each macro clock buffer and its net alike. The routed repair stage renames the nets, and the
  next tree run should give the nets a prefix of their own.
