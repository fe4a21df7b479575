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
