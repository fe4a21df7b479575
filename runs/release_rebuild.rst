Release 1.2 rebuild (run r14)
=============================

Run r14 rebuilds commit 5ae39ab, which adds four things to the flow and constraints of run r13 (commit 3a88e94). RTL,
floorplan and the clock tree's settings are as in r13.

- Spare cells. ``flow/spares.tcl`` places 556 cells in 34 clusters right after global placement, ahead of the scan stitching,
  and detailed placement legalizes them with the design. The 46 spare registers join the chains (doc/integration.rst).
- Port registers by rule. The func and mbist constraints make the scan ports' paths false, since the chains shift only at the
  test clock. The 28 chain ends on ``clk_core`` that the sign-off counted as port registers in r13 (1,456 against the
  project's 1,428) are then outside the set. ``make figures`` finds the port registers as the ``clk_core`` registers on timed
  port paths under the func constraints, and fails if the flow's port groups give another set.
- Port-register clock swaps in the routed stage. Port registers more than 20 ps after their own mean at SS on the extracted
  routes get their leaf clock buffers in the SLVT flavour of the same cell, then the buffers one level up for those still
  late. A round stands only if the spread narrows at SS and FF and hold keeps its margin.
- Scan enable timed in sign-off. Shift mode leaves ``scan_en`` free, so its changes between shift and capture are timed at the
  test clock with the tester's budget. The scan testbench makes a load, capture and unload and asserts the flow's multicycle
  of nine ``clk_core`` periods at every change of ``scan_en``.

Trials on r13's build came first. On r13's routed database the routed stage's swaps took the port registers from -15.7 to
+30.2 ps to -15.1 to +19.6 ps at SS (18 leaf buffers, then one buffer a level up), with setup +22.3 ps and hold +3.8 ps
after the stage as before. The sign-off's clocks, constrained, exceptions, sdc and slack checks passed on r13's routes with
each constraint change, and counted 1,428 port registers with the scan ports' paths false.

Run r14
-------

Run r14 is one ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record RUN=r14`` from a clean clone of commit 5ae39ab, placed where
the lock check applies, in an empty build folder, started in an empty environment (``env -i`` with ``PATH`` and a ``HOME`` of
its own). It started at 03:21 and ended at 06:59 (218 minutes). CI in a clean clone of the same commit ran beside its
first 26 minutes.

======================  =========================================================================================
Stage                   r14
======================  =========================================================================================
Synthesis to placement  about 20 minutes; 34 spare clusters, 556 cells; 16,681 flops in 16 chains of 1,042 or 1,043 and
                        993 lockup latches
Clock tree              14 minutes; 32 late port registers on three leaves hung from ``clknet_3_3_0_clk_core_regs``;
                        port registers -11.7 to +30.1 ps about their own mean at SS, -6.9 to +18.2 ps at FF; setup
                        -6.2 ps, hold +1.0 ps
Global route and its    54 minutes; 792,215 um; setup -69.6 ps with 1.2 times the platform's resistance; after the first
repair                  round setup +16.3 ps, hold -14.4 ps; after the second setup +36.0 ps, hold +11.2 ps; 59,405 cells
Detailed route          58 minutes; no violation after eight passes (38,409, 7,241, 6,159, 295, 14, 1, 1, 0); 679,485 um
Routed stage            extraction: setup +19.0 ps at SS, hold +0.9 ps at FF, one slew miss; port registers -12.5 to
                        +20.3 ps at SS; one leaf clock buffer to SLVT (-12.4 to +19.8 ps), 11 setup swaps and one
                        driver for slew: 13 threshold swaps in all, then setup +22.7 ps, hold +0.9 ps, no slew or
                        capacitance miss, every wire kept
Finish, GDS             about 7 minutes
Sign-off and project    51 minutes, side by side
checks
======================  =========================================================================================

The routed stage's own lines::

    clock_trim: routed at SS, 1428 port registers -13.5 to +19.2 ps from the mean, -12.5 to +20.3 from their own
    stage_figures: routed setup WNS 19.0 ps, TNS 0.0 ps, hold WNS 0.9 ps
    eco: port registers over 20 ps late, 1 clock buffers 0 levels above the registers swapped: -12.4 to +19.8 ps at SS, -7.3 to +13.1 at FF, before -12.5 to +20.3 ps at SS, -7.3 to +13.1 at FF; setup 19.0 ps, hold 0.9 ps
    eco: 13 threshold swaps, setup 22.7 ps, hold 0.9 ps, 0 slew and capacitance violations

The branch at the tree stage and the second repair round on the global route brought the port registers to +20.3 ps before
the routed stage, against +30.2 ps in r13, so the routed stage had one register over its 20 ps mark to act on.

Sign-off
--------

The whole sign-off run of r14's ``make signoff`` (with ``--record``, so runs/signoff.csv holds its figures) ended::

    FAIL  clocks       40 of 44 items passed, 2827 s
    SIGNOFF FAIL holme_ibp (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clocks check failed on clock-pin slew at TT in all four modes: two of 17,740 clock pins were over the kit's 60 ps, the
worst ``scan_lockup_10_657/CLK`` at 92.5 ps (r13: 53.8 ps at worst). That lockup latch stands at y 142.3 um, while the other
twelve sinks of its clock net, the gated record-entry leaf ``clknet_4_13__leaf_u_records.g_entry[26].gated_clk``, stand at y of
about 59 to 75 um, so the leaf drives some 74 um of wire to it. The tree stage buffers clock pins over 70 ps in the placement
estimate, and this one was not caught there. Why the stitching put that latch so far from its clock net, now that the spares
are on the chains, was not traced. The miss stands in signoff/pending.

==========================  ==================================================================================
Check                       r14
==========================  ==================================================================================
slack                       pass, 90 of 90 items: setup +22.7 ps at SS in func and mbist (``u_lookup.p3_way_hit[4]``
                            into ``u_records.entry[3477]``), +167.6 ps at TT, +231.2 ps at FF; hold +0.9 ps at FF
                            (``u_checkpoints.entry_history[4968]`` QN into ``entry_history[4981]`` SI, a scan path),
                            +14.4 ps at TT, +24.1 ps at SS; shift and capture setup +884 and +534 ps at SS, hold +0.9 ps
                            at FF; 160,314 timed endpoints, 16,941 more than r13 with ``scan_en`` free in shift
clocks                      FAIL: clock-pin slew, above; port registers within 17.1 ps (SS) and 16.7 ps (FF) of the
                            register mean, 1,428 of them, against the sign-off's 55.6 ps (r13: 1,456 and 46.8 ps)
electrical                  pass, 25 of 25: no pin over; worst slew 301.1 ps at SS
routing, lvs, parasitics    pass: no open net, no router violation
drc, ir, power, grid        pass; drop at the workload 1.50% VDD, 1.17% VSS
lock                        pass
bench, coverage, mutants    pass
gatesim, equiv, rtl,        pass; the spare registers need no entry
structure, crossings
sdc, constrained,           pass; 29 exceptions
exceptions
==========================  ==================================================================================

Hold at FF is 2.9 ps worse than r13's +3.8 ps. Both are scan paths in a checkpoint entry's gated tree, a flop's QN straight
into the next flop's SI: here the capturing flop's leaf (``clkbuf_leaf_27_u_checkpoints.g_entry[1].gated_clk``, 84.4 ps)
is 32.8 ps slower than the launching flop's (51.6 ps), so the capture clock is 58.7 ps later. The routed stage mends hold only
below its 0 ps margin, so +0.9 ps stands. Setup at SS is 0.4 ps better than r13's.


Project checks
--------------

``make signoff`` ran the project's checks beside the sign-off. ``scan-sim``, ``mbist-sim``, ``xcheck`` and ``views`` passed.
``figures`` and ``ir-loads`` failed, so ``make signoff`` ended with status 2::

    clock_insertion: FAIL 1 clock net drivers without parasitics in .../6_final.spef, such as clkbuf_leaf_118_clk_core_regs/Y
    ir_loads: FAIL 1 clock net drivers without parasitics in .../6_final.spef, such as clkbuf_leaf_118_clk_core_regs/Y

The tree stage's port branch had moved all 14 registers of ``clknet_leaf_118_clk_core_regs`` to the branch, which left its
leaf buffer driving a net with no load and no wire. Both checks require parasitics on every clock net driver, and counted
that one. Commit 6b828e7 makes the check pass over a driver whose net has no load, as it already passed over the tree
builder's dummy loads, and makes the tree stage remove a leaf buffer left without sinks, with its net. The tree stage run
again from r14's placed database with that commit removed ``clkbuf_leaf_118_clk_core_regs`` and went on through its repair.
With the check's fix, ``make figures`` and ``make ir-loads`` passed on r14's build (run by hand after the rebuild, not part of
its ``make signoff``):

==========================  ==================================================================================
Project check               r14
==========================  ==================================================================================
scan-sim                    pass from three starting states: 4,172 shift cycles with one capture, 1,831 to 1,832
                            captured bits changed, no mismatch; 16 chains of 1,042 or 1,043 flops, 993 lockup
                            latches, the 46 spare registers on them
mbist-sim                   pass from three starting states
xcheck                      pass
views                       pass: every compared arc within the 5 ps tolerance at SS and FF
figures                     failed in the run; by hand with the fixed check: port registers -12.4 to +19.8 ps about
                            their own mean at SS and -7.3 to +13.1 ps at FF, pass; utilization 52.9% at placement,
                            aspect 1.601, SLVT 9.6%
ir-loads                    failed in the run; by hand with the fixed check: full-rate lookup 2.76% VDD and 2.35% VSS,
                            all-macro MBIST 2.66% and 2.17% at 1.25 times the load, against 3% (estimates; r13: 2.55% and
                            2.19%, 2.45% and 1.93%)
==========================  ==================================================================================


Against r13
-----------

==================================  ======================  ======================
Figure                              r13                     r14
==================================  ======================  ======================
sign-off verdict                    PASS, 27 checks         FAIL on clocks, 27 pass
setup at SS, func                   +22.3 ps                +22.7 ps
hold at FF, func                    +3.8 ps                 +0.9 ps
port registers about their own      -15.7 to +30.2 ps       -12.4 to +19.8 ps
mean at SS
the same at FF                      -8.3 to +17.5 ps        -7.3 to +13.1 ps
port registers, sign-off's count    1,456                   1,428
worst clock-pin slew at TT          53.8 ps                 92.5 ps
spare cells                         none                    556 in 34 clusters
flops on the chains                 16,635                  16,681
cells after the routed stage        59,543                  59,405
routed-stage threshold swaps        4                       13
IR drop, full-rate at 1.25x         2.55% / 2.19%           2.76% / 2.35%
``make signoff``                    status 2 (ir-loads and  status 2 (figures and
                                    views could not start)  ir-loads failed)
==================================  ======================  ======================


What failed or went unchecked
-----------------------------

- The sign-off failed on clock-pin slew at two lockup latches, which the tree stage's sink buffers did not catch.
- ``figures`` and ``ir-loads`` failed in the run on the leaf buffer without sinks. Their passing figures above come from runs
  by hand on r14's build with the fixed check. Commit 6b828e7 has not been through a rebuild.
- ``signoff run --release`` was not run, because r14 is not signed off, and release 1.2 is not tagged.
- The metal-only procedure for the spares is written down (doc/integration.rst) but has not been exercised.
- The scan testbench's assertion has been seen to fail on its setup side only (``scan-sim-bad``, ``scan_en`` 6 ns before
  the capture edge); its hold-window side has not been seen to fail.



Run r15
-------

Run r15 rebuilds commit dbc10a2, which changes one thing against r14's commit line (5ae39ab with 6b828e7): the scan
stitching places each lockup latch at the launching flop, among the other sinks of the clock net that clocks it, instead of
at the next group's first flop. In r14's routed database the latches so placed stood up to 76 um from the rest of their leaf
net (seven over 50 um), and the two worst read 92.5 ps of clock-pin slew at TT. Commit 6b828e7 (a leaf clock buffer left
without sinks is removed; the parasitics check passes over a net with no load) goes through a rebuild here for the first
time.

Run r15 is one ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record RUN=r15`` from a clean clone of commit dbc10a2, placed
where the lock check applies, in an empty build folder, in an empty environment (``env -i`` with ``PATH`` and an empty
``HOME``). It started at 11:22 and ended at 14:41 (199 minutes). CI in a clean clone of the same commit ran beside its first
21 minutes and passed (1,238 s).

======================  =========================================================================================
Stage                   r15
======================  =========================================================================================
Synthesis to placement  about 18 minutes; 34 spare clusters, 556 cells; 16 chains of 1,042 or 1,043 flops, 993 lockup
                        latches; every latch within 3.3 um of another sink of its clock net after placement
                        (r14: 45 to 76 um for the worst seven)
Clock tree              16 minutes; 32 late port registers on four leaves hung from ``clknet_3_3_0_clk_core_regs``;
                        port registers -14.9 to +33.0 ps about their own mean at SS, -8.1 to +18.3 ps at FF; setup
                        +5.6 ps, hold +0.4 ps
Global route and its    48 minutes; setup -69.0 ps with 1.2 times the platform's resistance; after the first round
repair                  setup +13.4 ps, hold +5.3 ps; after the second setup +35.3 ps, hold +12.7 ps; 59,519 cells
Detailed route          56 minutes; no violation after eight passes (38,925, 7,468, 6,177, 387, 29, 3, 3, 0);
                        684,958 um
Routed stage            extraction: setup +9.3 ps at SS, hold +2.6 ps at FF; port registers -15.1 to +33.4 ps at SS;
                        one leaf clock buffer to SLVT (+23.9 ps), then one buffer a level up (-15.0 to +16.1 ps at SS,
                        -8.2 to +12.5 ps at FF); 17 setup swaps in three rounds; 19 threshold swaps in all, setup
                        +22.2 ps, hold +2.6 ps, no slew or capacitance miss
Finish, GDS             about 7 minutes
Sign-off                44 minutes, then the project checks, 13 minutes
======================  =========================================================================================

After the routed database was written, every lockup latch stood within 8.8 um of another sink of its leaf clock net (a scratch
query on ``6_final.odb``, not part of the flow).

The whole sign-off run ended::

    FAIL  clocks       44 of 45 items passed, 2619 s
            fail pending/slew/*/TT: nothing fails under the pending row holme_ibp:clocks:slew/*/TT: remove the row
    SIGNOFF FAIL holme_ibp (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every design item passed. The one failed item is the pending row for r14's clock-pin slew, which the sign-off asks to remove
once nothing fails under it: the worst clock pin at TT reads 49.7 ps (``u_records.entry[1896]``), against 60 ps (r14:
92.5 ps; r13: 53.8 ps). ``make signoff`` ended with status 2 on that verdict alone; every project check passed.

==========================  ==================================================================================
Check                       r15
==========================  ==================================================================================
slack                       pass, 90 of 90 items: setup +22.2 ps at SS in func and mbist (``u_lookup.p3_way_hit[9]``
                            into ``u_records.entry[4758]``), +167.0 ps at TT, +229.7 ps at FF; hold +6.6 ps at FF
                            (``u_history.history[152]`` QN into ``history[22]`` SI, a scan path), +13.6 ps at TT,
                            +24.8 ps at SS; shift and capture setup +893 and +530 ps at SS, hold +6.6 ps at FF;
                            160,310 timed endpoints
clocks                      all design items pass: clock-pin slew 49.7 ps at worst at TT; port registers within
                            17.4 ps (SS) and 16.3 ps (FF) of the register mean, 1,428 of them, against the sign-off's
                            55.6 ps; the item that failed is the pending row, above
electrical                  pass, 25 of 25: no pin over; worst slew 305.2 ps at SS
routing, lvs, parasitics    pass: no open net, no router violation
drc, ir, power, grid        pass; drop at the workload 1.47% VDD, 1.07% VSS; 62.5 mW at TT
lock                        pass
bench, coverage, mutants    pass
gatesim, equiv, rtl,        pass
structure, crossings
sdc, constrained,           pass; 29 exceptions
exceptions
==========================  ==================================================================================

==========================  ==================================================================================
Project check               r15, in the run
==========================  ==================================================================================
scan-sim                    pass from three starting states: 4,172 shift cycles with one capture, 1,831 or 1,832
                            captured bits changed; 16 chains of 1,042 or 1,043 flops, 993 lockup latches
mbist-sim                   pass from three starting states
xcheck                      pass
views                       pass: every compared arc within the 5 ps tolerance at SS and FF
figures                     pass: port registers -15.0 to +16.1 ps about their own mean at SS and -8.2 to +12.5 ps
                            at FF, against 30 ps; utilization 52.9% at placement, 56.8% after the tree; SLVT 9.7%
ir-loads                    pass: full-rate lookup 2.71% VDD and 2.01% VSS, all-macro MBIST 2.61% and 1.95% at 1.25
                            times the load, against 3% (estimates)
==========================  ==================================================================================

Setup at SS is 0.1 ps worse than r13's +22.3 ps and 0.5 ps worse than r14's. The worst path is of the same kind in all three
runs, a lookup way-hit register into a record entry bit, and each rebuild places it anew; the routed stage's setup swaps end
where no endpoint is below their margin, so the figure stands within a picosecond of it from run to run. Hold at FF is
+6.6 ps, 2.8 ps better than r13's +3.8 ps.

Commit 7cf4153 then removes the pending row and commits r15's figures to runs/signoff.csv (written by the run's
``--record``). It changes no file that a flow stage reads, so r15's build is the build of that commit too.

==================================  ======================  ======================  ======================
Figure                              r13                     r14                     r15
==================================  ======================  ======================  ======================
sign-off verdict                    PASS, 27 checks         FAIL on clocks, 27 pass FAIL on the stale
                                                                                    pending row, 27 pass
setup at SS, func                   +22.3 ps                +22.7 ps                +22.2 ps
hold at FF, func                    +3.8 ps                 +0.9 ps                 +6.6 ps
port registers about their own      -15.7 to +30.2 ps       -12.4 to +19.8 ps       -15.0 to +16.1 ps
mean at SS
the same at FF                      -8.3 to +17.5 ps        -7.3 to +13.1 ps        -8.2 to +12.5 ps
worst clock-pin slew at TT          53.8 ps                 92.5 ps                 49.7 ps
cells after the routed stage        59,543                  59,405                  59,519
routed-stage threshold swaps        4                       13                      19
IR drop, full-rate at 1.25x         2.55% / 2.19%           2.76% / 2.35%           2.71% / 2.01%
``make signoff``                    status 2                status 2                status 2 (the verdict
                                                                                    only; project checks pass)
rebuild time                        84 minutes (alone)      218 minutes             199 minutes
==================================  ======================  ======================  ======================

What failed or went unchecked in r15
------------------------------------

- The sign-off verdict of the rebuilt commit (dbc10a2) is FAIL, on its stale pending row alone. When r15 was recorded, no
  clean ``make signoff`` of commit 7cf4153, which removes the row, had been run; run r16, below, is that rebuild.
- The latch distances above come from a scratch query, not from a check of the flow.
- The metal-only procedure for the spares has not been exercised.

Release run
-----------

``signoff run signoff/holme_ibp.toml --release -D run=r15 -j 12`` with commit 7cf4153 checked out over r15's build, in a
folder of its own, with CI of the same commit beside it, took 42 minutes and ended::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS holme_ibp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Commit 7cf4153 is tagged ``v1.2``.


Run r16: the release commit rebuilt
-----------------------------------

Run r16 is one ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record RUN=r16`` from a clean clone of commit 7cf4153, the
commit tagged ``v1.2``, placed where the lock check applies, in an empty build folder on a newly set-up machine, in an empty
environment (``env -i`` with ``PATH`` and an empty ``HOME``). It started at 17:59 and ended at 21:30 (210 minutes). CI of
commit 1880014 in a clean clone ran beside its first 22 minutes and passed (1,321 s).

======================  =========================================================================================
Stage                   r16, minutes from the start
======================  =========================================================================================
Synthesis to placement  15; the same 556 spare cells, 16 chains of 1,042 or 1,043 flops, 993 lockup latches
Clock tree              31; 52 late port registers on six leaves hung from ``clknet_3_3_0_clk_core_regs``; port
                        registers -14.9 to +33.0 ps about their own mean at SS, -8.1 to +18.3 ps at FF, as r15;
                        setup +5.6 ps, hold +0.4 ps. r15's record above reads 32 registers on four leaves; r15's
                        logs are no longer on hand to compare
Global route and its    84; 59,519 cells after the routed stage, as in r15
repair
Detailed route          151; no violation after eight passes (38,925, 7,468, 6,177, 387, 29, 3, 3, 0), the same
                        counts as r15
Routed stage, finish    168
Sign-off and project    210, side by side
checks
======================  =========================================================================================

The whole sign-off run ended::

    SIGNOFF PASS holme_ibp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check does not apply when ``--record`` writes the figures. ``make signoff`` exited 0, with every project check
passing in the same run: ``scan-sim`` and ``mbist-sim`` from three starting states, ``figures``, ``ir-loads``, ``xcheck`` and
``views``.

Run r16 repeats run r15 exactly. Its ``--record`` wrote runs/signoff.csv again with the same bytes, and every figure read
from both runs is the same: setup +22.2 ps at SS (``u_lookup.p3_way_hit[9]`` into ``u_records.entry[4758]``), hold +6.6 ps at
FF (``u_history.history[152]`` into ``u_history.history[22]/SI``), worst clock pin 49.7 ps at TT, port registers -15.0 to
+16.1 ps about their own mean at SS and -8.2 to +12.5 ps at FF, worst slew 305.2 ps at SS, drop at the workload 1.47% VDD and
1.07% VSS, 62.5 mW at TT, ``make ir-loads`` 2.71% / 2.01% at the full-rate load and 2.61% / 1.95% at the MBIST load, and the
layout picture, whose PNG has the same bytes. The flow pins 12 threads and each stage's inputs are the same, so this is what
a repeatable flow gives; it also means r16 tells nothing new about the margins.

The lockup latch figure that commit 1880014 adds to ``make figures`` was run by hand, with that commit's script, on r16's
databases: the farthest latch, ``scan_lockup_4_257``, stands 3.5 um from its launching flop after placement, after the clock
tree and after routing (993 latches, none over the specification's 10 um). Commit 7cf4153's own ``make figures`` has no such
figure.

Release run on r16's build
--------------------------

``signoff run signoff/holme_ibp.toml --release -D run=r16 -j 12`` with commit 7cf4153 checked out over r16's build, in a
folder of its own, with nothing beside it, took 37 minutes and ended::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS holme_ibp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What r16 leaves open
--------------------

- The margins are those of r15: setup +22.2 ps at SS and hold +6.6 ps at FF, on scan and record paths.
- The metal-only procedure for the spares has not been exercised.
