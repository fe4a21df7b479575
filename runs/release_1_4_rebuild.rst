Release 1.4 rebuild (run r19)
=============================

Release 1.4 mends three faults of releases 1.0 to 1.3 in the RTL (doc/integration.rst, *Errata of releases 1.0 to 1.3*):
the ``clk_core`` copy of ``CONTROL`` took the core reset, so a write during that reset was lost and after any core reset the
block acted on another setting than the one that ``CONTROL`` read; ``MBIST_STATUS`` could read ``running`` and ``done``
together; and the snapshot handshake could lose, raise or repeat a request around either reset. The first mend takes the
core reset off the copies of ``CONTROL`` (13 registers) and of the snapshot (480 registers) and gives them the ring reset
through a new ``clk_core`` synchronizer. That is a change to the reset of about 500 registers, against the 46 spare
registers and the one spare gate a register that such a change would need, so release 1.4 is a new layout from the RTL
instead of a third metal-only change. The floorplan, pins, macro places and flow are those of releases 1.2 and 1.3.

The first form of the synchronizer had an asynchronous clear, like the other two. The review of the mends (design review,
release 1.4, row 9) showed that ``ring_rst_n`` then reached the running core copy of ``CONTROL`` at any phase of
``clk_core``, so the synchronizer became a plain two-flop one. A trial build of that form (t19b, 8 threads) reached the clock
tree with setup +22.0 ps and hold -4.9 ps, and the global route's repairs with setup +27.6 ps and hold +11.6 ps.

Run r19 was first started on commit dd94b2f. CI of the same commit, in a clean clone beside it, failed the early sign-off:

::

    FAIL  constrained  31 of 33 items passed, 201 s
            fail crossings/shift: ring_clk to clk_core: no bound on the paths to u_ring_node.snapshot_q[0]$_SDFFE_PN0P_/D, u_ring_node.snapshot_q[100]$_SDFFE_PN0P_/D and 479 more

In shift and capture ``test_mode`` bypassed the new synchronizer, so ``ring_rst_n``, a port of ``ring_clk`` with half the
test period as its budget, reached ``clk_core`` registers. The false path that dd94b2f gave it counts as no bound, and a
bound of one test period broke the sign-off's limit of 1.111 ns on ``set_max_delay`` (``fail limits/shift: set_max_delay:
10 (at most 1.111)``, an early run on t19b's placement). Commit 15c4ec3 holds the synchronizer's input high in test mode and
lets the copies take ``rst_n`` there, which is a port of ``clk_core``. Its early sign-off passed (``PASS constrained 33 of
33``), the run on dd94b2f was stopped at the global route, and r19 was started again on 15c4ec3.

Tests that show the faults
--------------------------

The bench, the model and the status test were written from the specification by another author than the RTL's. On the
sources before these mends (release 1.3 with the snapshot handshake mend) three bench runs fail:

::

    reset,resets,control_resets: ERROR 3149.130 ns cycle 2835: prefetch offered with no line queued
    snapshot_core,snapshot_cycles: ERROR 4393.170 ns cycle 3953: request pending as rst_n fell in n + 3: COUNT0 reads 0, expected a copy made before the fall, 10
    snapshot_ring,snapshot_both,snapshot_traffic: ERROR 668.170 ns cycle 601: COUNT0 reads 10 after ring_rst_n in cycle n + 1, expected zero

Run alone, ``control_resets`` fails all 28 field trials there, and the ring reset round that meets the update toggle at zero,
while its first-cycle accesses pass. On the sources of releases 1.2 and 1.3 themselves, the snapshot runs of commit de742ba
fail with ``SNAPSHOT not pending during rst_n`` and ``ring_rst_n in cycle n + 1: snapshot taken twice``. ``make
status-sim-bad`` runs the status test on the TAP of releases 1.0 to 1.3 and reads ``0x800001`` in 1,601 of 51,204 reads. On
release 1.4 the bench passes 17 of 17, the mutants 30 of 30 and 20 of 20, line and branch coverage 100%, and the status test
51,204 reads with no error.

Run r19
-------

Run r19 is one ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record RUN=r19`` from a clean clone of commit 15c4ec3 in an empty
build folder, started in an empty environment (``env -i`` with ``PATH`` and an empty ``HOME``).
It took 107 minutes, CI of the same commit running beside its first 12 minutes.

======================  =========================================================================================
Stage                   r19
======================  =========================================================================================
Synthesis to placement  9 minutes; 47,376 cells after synthesis
Clock tree              8 minutes; setup +1.6 ps, hold +0.3 ps
Global route and its    28 minutes; setup -47.1 ps (-56.0 ps with 1.2 times the platform's resistance); after the first
repair                  round setup +8.3 ps, hold +11.0 ps; after the second setup +35.9 ps, hold +13.3 ps; 59,061 cells
Detailed route          23 minutes; no violation after eight passes (37,993, 7,545, 6,094, 281, 21, 3, 3, 0)
Routed stage            extraction: setup +3.7 ps at SS, hold +1.2 ps at FF; port registers -9.1 to +28.5 ps about their
                        own mean at SS; seven leaf and branch clock buffers to SLVT (-8.6 to +19.9 ps), then 193 threshold
                        swaps for setup and 5 faster drivers for one slew miss; setup +29.0 ps, hold +1.2 ps, every wire
                        kept
Finish, GDS             4 minutes
Sign-off and project    28 minutes, side by side
checks
======================  =========================================================================================

The routed stage's own lines::

    eco: port registers over 20 ps late, 6 clock buffers 0 levels above the registers swapped: -8.8 to +20.2 ps at SS, -5.5 to +15.4 at FF, before -9.1 to +28.5 ps at SS, -5.6 to +18.4 at FF; setup 3.7 ps, hold 1.2 ps
    eco: port registers over 20 ps late, 1 clock buffers 1 levels above the registers swapped: -8.6 to +19.9 ps at SS, -5.4 to +15.5 at FF, before -8.8 to +20.2 ps at SS, -5.5 to +15.4 at FF; setup 3.7 ps, hold 1.2 ps
    eco: 193 threshold swaps, setup 29.0 ps, hold 1.2 ps, 0 slew and capacitance violations

Every project check passed: the scan chains and their shift and capture from three starting states, MBIST through the TAP
from three starting states, the layout figures, IR drop at both loads, the four-state check, the MBIST status test and the
hand-off views with their timing models within 5 ps of the block. The sign-off ended
``SIGNOFF FAIL holme_ibp (not signed off): 26 passed; failed: rtl``:

::

    FAIL  rtl          4 of 6 items passed, 1048 s
            fail registers: 84 of 16806 registers' next states differ from the RTL: u_prefetch.queue_line[1][0], u_prefetch.queue_line[1][10], ...

Yosys's memory passes had turned the prefetch queue's four 42-bit words into two words of 84 bits, named
``queue_line[0][0]`` to ``queue_line[1][83]``, so the check paired registers by names that mean other bits in the RTL.
Release 1.2's synthesis, run again for this comparison, keeps four words of 42; the queue's RTL is unchanged since, and the
merge follows from the logic around it. The equivalence with the synthesized netlist, the netlist simulations (24 of 24) and
the bench passed. Commit dc605d4 lists the queue's registers under ``[[retimed]]`` with that reason, so that what they feed
rests on the check's random runs, and ``signoff run --only rtl`` on r19's build then passed (7 of 7; 16 of 51,628 compare
points rest on 20,000 random cycles).

Run r20
-------

Run r20 is the same command from a clean clone of commit dc605d4 in an empty build folder, started in an empty environment.
It took 107 minutes and ended ``SIGNOFF PASS holme_ibp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
faults, record``, with ``PASS rtl 7 of 7 items passed`` and every project check passing, and ``make signoff`` exited 0. Its
routed ``6_final.def`` has the same bytes as r19's, and every figure of its sign-off report equals r19's but the time of the
RTL simulation. Its ``--record`` wrote release 1.4's rows in runs/signoff.csv; the rows of release 1.3's change left with its
configuration. ``lock`` reads as not applicable in both runs, because the clones stood outside the project's folder, where there is no
lock to compare; ``signoff run --only lock`` in the project's folder, on the same files, passed (2 of 2 items).

Before and after
----------------

=======================================  ==========================  ==========================
Figure                                   r18 (releases 1.2 and 1.3)  r19 (release 1.4)
=======================================  ==========================  ==========================
Setup, func at SS                        +22.2 ps                    +29.0 ps
Hold, func at FF                         +6.6 ps (scan SI path)      +1.2 ps (scan SI path)
Clock-pin slew at TT (at most 60 ps)     49.7 ps                     58.4 ps
Port registers about their mean, SS      -15.0 to +16.1 ps           -8.6 to +19.9 ps
Placed cells                             59,519                      59,157
Synthesized cells                        47,144                      47,376
Wire length                              684,958 um                  683,108 um
Scan flops, lockup latches               16,681, 993                 16,685, 910
IR drop, full rate, VDD and VSS          2.71%, 2.01%                2.06%, 1.84% (estimates)
Workload power at TT                     62.52 mW                    62.39 mW
Rebuild time                             291 minutes (with a change) 107 minutes
=======================================  ==========================  ==========================

Hold at FF is the smallest margin of any release, +1.2 ps on the scan input of a checkpoint flop, and the clock-pin slew
is 58.4 ps against 60; neither is repaired further, since the routed stage mends hold only below 0 ps. Of the four more scan
flops two are the new synchronizer's; the other two were not traced. Nothing of the 1.2 or 1.3 layouts was
compared, since release 1.4 is a new layout.
