Second route (run r9)
=====================

Run r9 is the first rebuild of the frozen RTL (commit c64f899) from a clean clone, by one ``make signoff`` in an empty build
folder, with 8 threads throughout. The clone was made at commit 1a99a17. The routed stage's script, ``flow/eco.tcl``, was brought
to commit 0a23fcd in the clone before that stage started: the stages before it read none of the files that 0a23fcd changed, so
their results are those of a clean clone of 0a23fcd at the same thread count. The changes since run r8 answer its misses
(runs/first_route.rst):

================================================  ==============================================================================
Change                                            Reason
================================================  ==============================================================================
Delay buffers at the root of ``ring_clk``         shift hold -299 ps: shift runs both clocks in phase, and ``ring_clk``'s
(``flow/clock_trim.tcl``)                         registers were clocked about 330 ps before ``clk_core``'s
Reset removal timed in the flow SDC               removal -69.6 ps at the reset synchronizers in shift and capture, which the
                                                  flow's constraints left untimed (a hold false path from the resets)
``clk_core`` and ``ring_clk`` hold timed in       the flow's constraints dropped that hold as a crossing, so no repair saw the
phase in the flow SDC                             paths that shift times
Scan ports timed against their chain end's        capture -4.34 ns: chains that start on ``ring_clk`` registers were timed
clock (``holme_ibp_ports_test.sdc``)              against the one-period crossing bound from ``clk_core``
A buffer at each clock pin over 70 ps of          one lockup latch at 80.8 ps of clock slew at TT against 60
estimated slew after the tree
M5 power pairs every 2.7 um instead of 5.4        full-rate drop 3.31% VDD, 4.39% VSS, concentrated in the M1 and M2 rails
                                                  midway between M5 pairs
Routed repair in two sessions, with every         the repair's own route: 1.12 million violations on extracted wires, then
signal wire routed again                          pins without access points and 320 stuck violations when only some nets
                                                  were routed again (below)
================================================  ==============================================================================

Clock tree
----------

The tree builder's tree is as in r8. ``flow/clock_trim.tcl`` then found the 73 ``ring_clk`` registers 327.9 ps ahead of the
``clk_core`` registers' mean at SS, and 13 BUFx4 at the root of ``ring_clk`` brought them to 2.3 ps after it. Four clock pins
over 70 ps of estimated slew got a buffer each (three checkpoint history flops and the lockup latch ``scan_lockup_6_370``).
Hold repair in the merged constraints, now with the resets' removal and the in-phase crossing hold, inserted 614 buffers
(r8: 544)::

    clock_trim: 73 ring_clk registers 327.9 ps ahead of clk_core's at SS
    clock_trim: 13 delay buffers at the root of ring_clk, its registers then -2.3 ps ahead of clk_core's
    [INFO RSZ-0046] Found 1731 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 614 hold buffers.
    stage_figures: clock tree setup WNS -1.2 ps, TNS -1.2 ps, hold WNS -31141.9 ps
    stage_figures: clock tree 55455 cells (8288 buffers), 10.2% SLVT, area 17763 um2

The hold figure of -31.1 ns is the flow's own constraints, not the design: ``scan_en`` is a port of ``clk_core`` there, and its
multicycle hold of eight periods meets ``ring_clk``'s 5 ns period, with which ``clk_core``'s 1.111 ns has no common period
(STA-1010). Sign-off holds ``scan_en`` constant in every mode, so the check exists only in the flow. The stage's report of the
five worst hold endpoints of each path group gave +5.0 ps for ``clk_core``, +11.9 ps for ``tck`` and +30.4 ps for the reset
removal; all five of ``ring_clk``'s were these ``scan_en`` paths, so the rest of that group was not read there. The flow SDC
should drop that hold check; it is listed as a weakness, and was left as built so that the repository's flow stays the one
that r9 ran.

The shift SDC read on this database with placement parasitics at SS gave a worst hold of +18.6 ps in shift and capture
(removal at the reset synchronizers +84 ps), where the same reading of r8's tree gave -289.7 ps.

Global route and detailed route
-------------------------------

Global route finished with no overflow at 29.4% usage (r8: 28.5%); M5 carried 16.1% with the denser power pairs (r8: 14.5%).
With global-route parasitics, setup was -29.2 ps at SS (TNS -0.39 ns). The detailed route took 82 minutes on eight threads (peak
15.3 GB) and ended with no violation after eight passes (36,510, 7,089, 5,758, 277, 41, 1, 1, 0), with no antenna violation.
Extracted, before the routed repair, setup was -67.0 ps at SS (TNS -1.50 ns).

Routed repair
-------------

The routed stage runs in two sessions. ``flow/eco_extract.tcl`` writes ``5_4_eco_in.odb`` before anything is extracted, then
extracts it and writes the SPEF; ``flow/eco.tcl`` reads that database and SPEF in a session of its own. Three trials on r8's
routes led to this shape:

=========================================================  ==========================================================
Trial on r8's routes                                       Result
=========================================================  ==========================================================
Repair and route in the session that extracted (r8)        1.12 million violations in the first pass, on wires that
                                                           extraction had already reordered in that session
Repair on the SPEF, reroute the changed cells' nets        stopped at a pin without an access point (DRT-1231) on an
                                                           untouched flop, 4 minutes into the first pass
Also the nets of cells within two sites of changed ones    the same stop in the third pass; after destroying that net's
                                                           wires and routing again, 320 violations (shorts and spacing
                                                           between new and old wires) held through 60 passes
=========================================================  ==========================================================

The stage therefore routes every signal wire again from the guides after the repair, as the first detailed route did. On r9
the repair found 15 nets over the slew limit (20 buffers), sized 19 cells for setup (17 of them to a faster threshold voltage),
which took setup from -67.0 ps to +5.3 ps in its view, and inserted 218 hold buffers. The detailed route then took 77 minutes
(peak 16.8 GB, shared with the unrepaired comparison below) and ended with no violation and no antenna violation. Extracted again, setup read -24.9 ps at SS (TNS -0.15 ns): the new
wires moved the critical nets' parasitics away from those the repair had used::

    eco: 255 cells new, resized or moved; all 55507 signal nets routed again
    stage_figures: after the routed repair setup WNS -24.9 ps, TNS -148.7 ps, hold WNS -31118.9 ps
    stage_figures: after the routed repair 55693 cells (8300 buffers), 10.2% SLVT, area 30421 um2

The hold figure is the flow's ``scan_en`` check described above.

Sign-off
--------

The whole sign-off run of ``make signoff SIGNOFF_FLAGS=--record`` on r9 ended::

    SIGNOFF FAIL holme_ibp (not signed off): 25 passed; failed: slack, clocks, electrical, record

=====================  ========================================================================================
Check                  Result
=====================  ========================================================================================
slack                  setup -24.9 ps at SS in func and mbist (24 endpoints, one record bit from
                       ``u_lookup.p3_way_hit[9]`` through an OR tree and a BUFx3 with a fanout of 32); hold met in
                       func and mbist at every corner (+1.7 ps at FF); shift and capture hold -39.8 ps at SS,
                       -32.0 ps at TT, -26.0 ps at FF on ``scan_in[7]``, ``[8]`` and ``[9]``; setup met in shift
                       and capture; reset removal +80.5 ps
electrical             7 pins over the 320 ps slew limit at SS (worst 410 ps, the inputs of four placement
                       buffers on one net and a wire buffer's output) and that wire buffer, ``wire14556``, at
                       24.2 fF against 23.0 fF at FF
clocks                 every item passed but the r8 pending row for clock slew, which no longer matched a failure
record                 21 figures written to runs/signoff.csv; failed only on the r8 pending row for the record
routing, drc, lvs      pass (drc on 69 of the 345 windows that signoff draws)
ir, power, grid        pass
bench, coverage,       pass: 7.0 lookups in 8 cycles, latency 4; coverage 100% lines and branches with two
mutants, gatesim,      written exclusions; mutants 30/30 and 20/20
equiv, rtl
crossings,             pass
exceptions,
constrained, sdc
=====================  ========================================================================================

The pending list of the run was r8's; it is now r9's (signoff/pending), without the rows that no longer fail. A run of
``signoff --only slack,clocks,electrical,record`` on r9's database with the new list (not recorded) read slack and electrical
OPEN, every miss on a pending row; its clocks and record checks wait on the timing audits, which had not ended when this was
written, so the new list is not yet confirmed for those two.

To see what the repair gained, the same routes before the repair (``5_4_eco_in.odb``) were finished in a folder of their own
and given a whole sign-off run (not recorded): SIGNOFF FAIL, 25 checks passed. Setup was -67.0 ps at SS (38 endpoints), hold
-19.9 ps at FF and -8.0 ps at TT (56 endpoints at FF, checkpoint history scan inputs), and 215 pins were over the slew limit
(131 of them B2 pins behind the lookup's select nets, 35 scan enables); shift and capture missed only those same functional
hold paths. The repair mended the hold and 208 of the slew misses and took 42 ps off the setup miss.

Project checks on the routed netlist
------------------------------------

============================  ====================================================================================
Check                         Result (run r9)
============================  ====================================================================================
``make scan-sim``             16 chains of 1,039 or 1,040 flops, 992 lockup latches, shift clean from three starting
                              states
``make mbist-sim``            full pass on all ten macros, started and read through the TAP
``make figures``              utilization 52.7% at placement (55.5% after the tree and repairs), aspect 1.601, SLVT
                              10.2%; clock insertion 413.5 ps at SS and 210.2 ps at FF; port registers -11.7 to
                              +36.3 ps from their mean at SS and -7.0 to +27.8 ps at FF
``make ir-loads``             full-rate lookup at 1.25 times (75.9 mW): 2.57% VDD, 2.20% VSS; all-macro MBIST
                              (67.8 mW): 2.46% VDD, 1.92% VSS; all under 3% (estimates)
============================  ====================================================================================

``make signoff`` ran these after the sign-off run, with ``make xcheck`` (pass) and ``make views`` (timing models at SS and FF,
abstract, netlist, SPEF and SDC written), and ended with exit status 2 from the failed sign-off after 339 minutes in all; the
same targets run on r9's database from the main checkout while the sign-off ran gave the same figures.

Weaknesses
----------

- Setup misses by 24.9 ps after the repair's reroute; the repair needs a margin for it, or a second round on the new routes.
- The flow's constraints time ``scan_in`` as ports of ``clk_core``, so the inputs of the three chains that start on
  ``ring_clk`` registers cross into ``ring_clk`` within one ``clk_core`` period there. The routed repair's setup sizing then
  swapped their hold delay cells for fast buffers (``scan_in[9]``: HB4xp67 to BUFx4 SLVT), and they miss hold by 26 to 40 ps
  in shift and capture, where the same routes before the repair passed at +23 ps.
- The flow's ``scan_en`` hold check into ``ring_clk`` registers reads -31.1 ns (no common period), and can send hold repair
  after paths that do not exist in any sign-off mode.
- Two macros are clocked late against their targets after the tree (u_bank_t0.u_way0 at 433.9 ps for 362.5, u_bank_t0.u_way1
  at 400.0 for 362.5); timing met at their paths, but the hang-up rule did not hold.
- Port registers spread to +36.3 ps at SS against the 30 ps target.
