Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it. A second reading of
the plan added six cases. Each row gives the failing case, its severity, the fix, and the test or run that covers it. Bench tests
are named by their ``+test`` argument. In the release rebuild (run r10, commit 41aef8a) every bench test passed in the sign-off
run, and sign-off timing passed in every mode at SS, TT and FF, though with 15 nets left open and without wire parasitics
by the routed stage (runs/third_route.rst). The rows below give its figures where a row rests on a run. In the later rebuild
(run r11, commit d4fcdb7) every bench test passed again, every net was whole, and sign-off timing failed only hold by
0.25 ps at FF on one scan path (runs/fourth_route.rst). In the closing rebuild (run r12, commit c50ffa2) every bench test
passed and the whole sign-off run ended SIGNOFF PASS in every mode at SS, TT and FF (runs/closing_rebuild.rst). Run r13
(commit 3a88e94, the port-register branch and a second repair round) passed them again and ended SIGNOFF PASS
(runs/branch_rebuild.rst). Run r16, the clean rebuild of the release 1.2 commit 7cf4153, passed every bench test, ended
SIGNOFF PASS and passed every project check, with the same figures as run r15 (runs/release_rebuild.rst). Run r18, the clean
rebuild of the release 1.3 commit 7201ee5, passed every bench test on release 1.2's and release 1.3's sources, and both
sign-offs ended SIGNOFF PASS with every project check passing (runs/metal1_change.rst). The rows' run
figures stay those of the run they name.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Checkpoints only at indirect lookups lose the pushes and path bits of direct calls, returns and taken jumps before a
       mispredicted branch, and with no indirect block in flight nothing can be restored.
     - high
     - Every request whose kind is not none takes a checkpoint of the whole history. Records are a separate queue.
     - bench ``redirect``, history checked against the model after each redirect, and a redirect to an overwritten checkpoint
   * - 2
     - The redirect's own lookup hashes with the wrong-path history, because the restore comes a cycle too late.
     - high
     - The redirect stays in P0 for a second cycle in which the history is restored.
     - bench ``redirect``, indices and prediction after each redirect compared with the model
   * - 3
     - Wrong-path lookups in flight at a redirect write their checkpoints and records after the cut and leak them, until the
       record queue blocks fetch.
     - high
     - Numbers are assigned before P3, a redirect squashes P2 and P3, and the full test counts allocations in flight.
     - bench ``redirect``, a redirect at every offset from a wrong-path indirect lookup, and the record queue filled to its last entry
   * - 4
     - Ports keep accepting for two or three cycles after ``rst_n`` falls, and resetting the fill stages drops a beat of a
       fixed-latency bus.
     - high
     - Reset synchronizers assert at once, the synchronized reset gates every ready and valid output, and the fill stages have no
       reset.
     - bench ``reset``, each reset alone in mid-traffic, an access in the first cycle after each reset ends, fill beats across an
       ``rst_n`` pulse. Bench ``resets``, outputs low 50 ps after ``rst_n`` falls with prefetch lines queued
   * - 5
     - With the macro clocked after the collar registers, macro-input hold at FF needs about 113 ps and thousands of buffers.
     - high
     - Macro clock pins are hung on the register tree about 50 ps before the registers that launch their inputs.
     - clock tree step and sign-off timing: macro-input hold at FF, P2 setup at SS, channel hold-buffer count
   * - 6
     - A point source at each bump cannot hold the drop to 3% with 40 mW of macros under one row.
     - high
     - Each bump is modelled as its pad on the M9 straps, with a bump row over the macro row, and M8 and M9 are widened until the
       measured load reads 2.4% or less.
     - IR-drop run at the floorplan with 4 mW a macro, then the sign-off drop and the project's full-rate and MBIST drop runs.
       Run r8 passed the sign-off drop at the workload and missed 3% at the full-rate load (3.31% VDD, 4.39% VSS), in the
       rails midway between M5 pairs. With M5 pairs every 2.7 um, the release rebuild (run r10) reads 2.59% VDD and 2.18%
       VSS at the full-rate load and 2.48% and 1.92% at the MBIST load (estimates), and passes the sign-off drop
   * - 7
     - Adding 4 mW to each macro on top of its Liberty energy counts about 6.5 mW a macro.
     - medium
     - The power settings add 4 mW less the Liberty's share.
     - sign-off power report, each macro at 4 mW in total
   * - 8
     - Timing ``ring_clk`` against ``clk_core`` in capture mode makes hold misses on every synchronizer's first stage that
       nothing repairs.
     - medium
     - In capture the clocks are asynchronous and each pulse clocks one domain. Only shift times them together, through lockup
       latches.
     - sign-off capture and shift timing, and crossings in every mode. Run r8 missed hold in shift by 299 ps on
       ``ring_clk`` registers into ``clk_core`` synchronizer first stages, because the ``ring_clk`` tree was about 330 ps
       shorter. Run r9 delays ``ring_clk`` at its root to ``clk_core``'s mean and times that hold in phase in the flow,
       and run r10 times the scan ports against their chain end's clock in the flow too. In r10 crossings pass, and shift and
       capture pass at SS, TT and FF (hold +2.6 ps at FF, reset removal +27.1 ps)
   * - 9
     - A record cannot tell whether the alternate agreed with the provider, so the useful bit cannot be decided.
     - medium
     - P3 compares the targets and the record keeps an alternate-differs bit.
     - bench ``update``, useful bit after a right provider with an equal and with a different alternate
   * - 10
     - A line looked up twice passes the prefetch filter while its first copy waits in the queue.
     - medium
     - A line enters the filter when it is queued.
     - bench ``prefetch``, repeated low-confidence lookups with ``pf_ready`` low give one prefetch per line
   * - 11
     - An update built from an older record writes back an old tag and target over a newer allocation.
     - medium
     - An allocation marks stale every record whose provider it overwrites, and a stale record writes nothing to its provider.
     - bench ``update`` and ``stale``, an allocation over a live record's provider and then that record's retire
   * - 12
     - Fill stages behind a clock gate break the port-register skew target.
     - medium
     - No clock gate on any port register, and port-register arrivals are checked at SS and FF after the tree.
     - port-register arrivals from the flow at SS and FF after the tree and after routing, ``make figures``, and signoff's
       ``clocks`` check, which passes. Run r12 reads -14.2 to +37.4 ps at SS and -8.5 to +28.5 ps at FF from the port
       registers' own mean (r10: -13.5 to +35.8 ps). Run r13, with the branch for the late registers
       (``IBP_PORT_BRANCH_LATE``) and a second repair round on the global route, reads -15.7 to +30.2 ps at SS and -8.3 to
       +17.5 ps at FF, a miss at SS by 0.2 ps (runs/branch_rebuild.rst). Run r14, with the routed stage's SLVT clock-buffer swaps,
       reads -12.4 to +19.8 ps at SS and -7.3 to +13.1 ps at FF, with 1,428 port registers in both the project's and the
       sign-off's count (runs/release_rebuild.rst); run r15 reads -15.0 to +16.1 ps at SS and -8.2 to +12.5 ps at FF,
       and run r16 the same
   * - 13
     - The macro row fits the planned width with 1 um to spare, leaving rows of 0.25 um beside macros.
     - medium
     - Back-to-back macros abut, the row is flush with the core's edges, and the channels share the rest, at least 9 um each.
     - floorplan check in CI: macro positions, orientations and channel widths
   * - 14
     - The buffer allowance is short, so the checkpoint depth would overshoot the cell target.
     - low
     - 9,000 cells are allowed for buffers, and ``CKPT_DEPTH`` is set from the first placed trial.
     - placed cell count at the trial and at sign-off, in the run table
   * - 15
     - MBIST started under a lookup in flight corrupts that lookup.
     - low
     - The engine waits until no lookup, redirect or update is in flight.
     - bench ``mbist``, MBIST started during traffic

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With the record queue full, the redirect that would free it is refused on the shared ready, and the core hangs.
     - high
     - ``fe_redirect_ready`` ignores the record count, and the cut comes before the redirect takes its fresh record.
     - bench ``redirect``, queue filled to its last entry, a redirect accepted while full, and an indirect redirect that waits for a retire. Bench ``records``, a non-indirect redirect with 31 records allocated answered without waiting
   * - 2
     - A redirect to an overwritten checkpoint cannot cut the record queue, and a 6-bit checkpoint number aliases after 64
       requests.
     - high
     - The redirect presents the record position from the mispredicted block's answer (``fe_record``), and checkpoint numbers
       are eight bits wide.
     - bench ``redirect``, a checkpoint with ``CKPT_DEPTH`` - 1 newer ones restored and one with ``CKPT_DEPTH`` lost, and a cut outside the allocated records. Bench ``records``, a lost checkpoint with a cut in the middle of the records and a retire of a cut record
   * - 3
     - The core never learns a redirect's new checkpoint and record, nor when the record is live.
     - high
     - Every redirect is answered with ``pr_valid``, ``pr_hit`` low and its new ``pr_ckpt`` and ``pr_record``, and the branch
       retires only after that answer.
     - bench ``redirect`` and ``random``, retires that use the numbers from redirect answers. Bench ``records``, a redirect's record retired in its P3 cycle (dropped) and in its answer cycle (applied)
   * - 4
     - Useful bits of entries that are never looked up again are never cleared, so the tagged tables stop allocating.
     - medium
     - Blocked allocations are counted per table, and with aging enabled a table that reaches ``CONTROL.blocked`` is allocated
       regardless.
     - bench ``update``, pipelined traffic on one set with aging off, then on. Bench ``aging``, each of T1 to T4 blocked with aging off and allocated with it on
   * - 5
     - Paths from the MBIST enable register are untimed at 900 MHz, because both fast modes hold it by case analysis.
     - medium
     - The mbist mode leaves the MBIST enable free, so its paths are timed at 1.111 ns.
     - sign-off timing in mode mbist, and the constraint check of the early run
   * - 6
     - An allocation while a lookup of the same entry is in P2 or P3 misses that lookup's record, which later writes the old
       entry back.
     - medium
     - The allocation is also compared with the providers in P2 and P3, and the result is carried into the stale bit.
     - bench ``update``, an allocation while a lookup of the entry is in flight. Bench ``stale``, the lookup accepted 2, 1 and 0 cycles before the retire, and a redirect reading in the retire's cycle and the next

Release 1.3 change
------------------

Before the change was routed, the specification's change, the RTL patch, the plan of the change (spares, gates, crossing,
reset, the new paths' timing on the global route, scan) and the change script went to a reviewer who had no part in them,
who worked concrete cases through them and checked the nets that the script reads against the routed netlist by exhaustive
evaluation and SAT proofs. Rows 1 to 4 are its findings. Rows 5 and 6 were found while the testbench for the change was
written. Row 5 is a fault of release 1.2 that release 1.3 does not mend.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The patch changed only the RTL. The testbench masked ``CONTROL`` to 12 bits and the model ignored bit 12, so a write
       of ``0x1000`` read back as ``0x1000`` against an expected 0, and bench ``ring`` failed on the changed RTL.
     - high
     - The model and both testbenches are part of ``eco/metal1.patch``. ``CONTROL`` is read back with bit 12, and the
       model drops confidence-1 candidates while its core copy has the bit set.
     - bench ``ring`` in the change's sign-off run and in CI
   * - 2
     - No test ran lookups with bit 12 set, so a mutant that drops the new term from the candidate's condition, or a wiring
       slip among the spares, passed every run.
     - medium
     - Directed tests on 40 trained sites whose providers swing between confidence 0 and 1 with the alternate in another
       line.
     - bench ``prefetch``, 1,200 lookups with the bit clear and 1,200 with it set, and a set and a clear in mid-traffic
       checked against the window. Bench ``reset,resets``, ``rst_n`` alone and ``ring_rst_n`` alone (twice) with the bit
       set, with a lookup, a retire and a ring access in the first cycle after each. Bench ``ring``, readback. Mutants of
       the change's sign-off run
   * - 3
     - The plan's timing table put the ring-to-core hold figure on the core reset's row and left out the worst setup into
       ``ring_out_data[12]``. The script reported neither ``pr_conf[0]``, a port register whose next-state net now also
       runs to ``lookup0``, nor the other loads of the existing nets it routes again.
     - low
     - The table is read again from the extracted routes. The change script reports the paths into ``pr_conf[0]`` and
       through every existing net that it routes again.
     - the change's log in the run record, and the change's sign-off timing
   * - 4
     - The new sentence on a write in mid-traffic named an internal clock edge, which a testbench at the ports cannot see.
     - low
     - The rule is stated at the ports: lookups answered before the write packet leaves the node follow the old value,
       those answered more than 9 ``clk_core`` plus 4 ``ring_clk`` cycles after it the new one, with one changeover
       between.
     - bench ``prefetch``, mid-traffic set and clear
   * - 5
     - With an odd number of snapshots completed, a ``SNAPSHOT`` write taken about two ``ring_clk`` cycles after ``rst_n``
       falls is lost: the core reset clears the acknowledge, the request is set from the acknowledge's synchronized copy
       before the clear has crossed, and ``SNAPSHOT`` then reads 0 during the reset. The specification says that a
       snapshot requested during the reset completes after it.
     - medium
     - Not mended. The fault is in release 1.2's RTL, and release 1.3 changes ``CONTROL`` bit 12 alone. A fix takes the
       request from the acknowledge's value after the reset has crossed, for a later release.
     - not covered. Bench ``reset,resets`` requests its snapshot during the reset after an even number of snapshots, as in
       release 1.2, and passes. With one more snapshot before it, the same test fails on both releases
       (``SNAPSHOT not pending during rst_n``), and that variant is not in the bench
   * - 6
     - The reset table said that after ``ring_rst_n`` is released the core copy takes the reset value, while the RTL can
       change it during the ring reset, as soon as the forced toggle has crossed.
     - low
     - The specification gives the window from the assertion to 8 ``clk_core`` plus 4 ``ring_clk`` cycles after release.
     - bench ``reset,resets``, ``ring_rst_n`` alone, the change placed inside the window in both rounds

Release 1.4
-----------

Release 1.4 was first planned as a second metal-only change that mended only the snapshot handshake. Before that change
was routed, the specification of the handshake, the RTL patch and the plan of the change (runs/snapshot_fix_change.rst)
went to a reviewer who had no part in them. It worked the cases through them, by hand and
in a zero-delay simulation of the ring node with the clock phase and the reset times swept, and checked the gate mapping
against release 1.3's routed netlist. Rows 1 to 5 are its findings. Its sweeps were then run again on the fixed RTL, about
416,000 runs, which showed no handshake failure and found rows 6 to 8 in the specification. The reviewer ran no gate-level simulation, timing
or extraction, and judged metastability from the clock periods alone.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With the acknowledge cleared by the core reset, as in releases 1.2 and 1.3, a core reset shorter than about two
       ``ring_clk`` cycles that falls after a request's first copy lowers the acknowledge for so short a time that the
       ring side sees it fall and rise again. ``SNAPSHOT`` then read 1, 0, 1, 0 after one write, a second write was taken
       and cut to one cycle, and its copy was made while ``SNAPSHOT`` already read 0.
     - medium
     - The core reset no longer clears the acknowledge. It may fall with the request but not rise, so it only moves the
       way the request does. Holding it outright left it unknown after power-up, which the four-state check showed.
     - the four-state check, and bench ``snapshot_core`` with core resets of three and seven ``ring_clk`` cycles. No run
       holds ``rst_n`` for less than two ``ring_clk`` cycles
   * - 2
     - The row for the first cycle after a reset said that a ``COUNT`` read after ``ring_rst_n`` returns the last copy,
       while it returns zero while ``SNAPSHOT`` still reads 1 for a request that the ring reset took down.
     - low
     - The row gives zero while ``SNAPSHOT`` reads 1.
     - bench ``snapshot_ring``
   * - 3
     - ``rst_n`` clears the snapshot copy at a ``clk_core`` edge that is not aligned to ``ring_clk``, and nothing qualifies
       that clear, so a ``COUNT`` read in the cycle in which ``rst_n`` falls can take a mix of old and cleared bits.
     - low
     - Mended in release 1.4's new layout: only the ring reset, through its ``clk_core`` synchronizer, clears the copy, and
       the ring reads nothing while it is in reset. The core reset leaves the copy alone (row 12 gives what remains).
     - bench ``snapshot_core,snapshot_cycles``, ``COUNT`` read through ``rst_n``
   * - 4
     - The plan said that every new path ran from a ring node flop through at most three gates, while one starts at the
       ``ring_in_addr`` inputs and the pending bit runs on through the read multiplexer.
     - low
     - The plan names the paths as they are. Their margins are several nanoseconds at SS.
     - the change's timing report before the route, and its sign-off timing
   * - 5
     - The patch's new comments were capitalized prose that restated the design.
     - low
     - Shortened to the hazard that they guard.
     - none needed
   * - 6
     - For a request held through the core reset the specification counted the normal figures from the release, while
       the release plays the part of cycle *n* + 1, so ``SNAPSHOT`` read 0 one cycle sooner than the figures said.
     - low
     - The row gives the held request's own figures from the release cycle *R*.
     - bench ``snapshot_core``
   * - 7
     - The row for both resets said that a request taken down by the ring reset during the core reset is dropped without a
       copy, while a core reset released within about two ``clk_core`` cycles of the ring reset's first edge still lets
       ``clk_core`` see it and copy twice after the release.
     - low
     - The row allows zero or counters copied after the release. In release 1.4 the ring reset clears the copy
       through its ``clk_core`` synchronizer, so the row gives zero.
     - bench ``snapshot_both``
   * - 8
     - At power-up with unknown registers, a ring reset over only two ``ring_clk`` edges leaves the acknowledge's second
       synchronizer stage unknown in the first cycle after it, so ``SNAPSHOT`` could read 1 with no write.
     - low
     - The reset table asks for ``ring_rst_n`` over at least two ``ring_clk`` rising edges at power-up with ``clk_core``
       running.
     - the four-state check, whose resets are longer than that

Release 1.4 then mends two more faults of the earlier releases in the RTL and is laid out anew: the ``clk_core`` copy of
``CONTROL`` took the core reset, so a write during that reset was lost and after any core reset the block acted on another
setting than the one ``CONTROL`` read, and ``MBIST_STATUS`` could read ``running`` and ``done`` together. With row 3, the
copies of ``CONTROL`` and of the snapshot take the ring reset alone. The mends, their specification and the constraints
went to a second reviewer who had no part in them, who worked the cases through the RTL by hand and in small zero-delay
Icarus and Verilator runs of the ring node and the TAP, before the layout was made. Rows 9 to 14 are its findings. It did
not run timing, a placed netlist, the scan simulation or the crossing check, and judged metastability from the clock
periods and the structure.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 9
     - The ring reset's first ``clk_core`` synchronizer cleared asynchronously, so ``ring_rst_n`` reached the core copy of
       ``CONTROL`` at any phase of ``clk_core``. With ``CONTROL`` at 0x0834 and retires flowing, a fall inside an edge's
       window let each of bits 0 and 7:4 keep its value, take the reset value or go metastable for a cycle, so an update could
       allocate with a setting that was neither.
     - medium
     - The synchronizer is a plain two-flop one, so the copies assert and release the ring reset on ``clk_core`` edges,
       at the third or fourth edge after ``ring_rst_n`` falls.
     - the sign-off's crossing check; the bench's ring reset cases for the value taken. No simulation shows the
       metastability itself
   * - 10
     - The asynchronous synchronizer's flops would have been on no scan chain and outside the scan check's exempt list, so
       ``make scan-sim`` would have failed.
     - medium
     - The plain synchronizer's flops are scan flops on the chains like the other synchronizers.
     - ``make scan-sim`` in the rebuild
   * - 11
     - The *Snapshots* row for a request whose first copy was made before ``rst_n`` fell left out the second copy, which is
       kept when it was made before the fall.
     - low
     - The row names the second copy.
     - bench ``snapshot_core,snapshot_cycles``
   * - 12
     - ``rst_n`` asserts asynchronously, so a snapshot copy whose edge meets its fall can take a mix of old and new bits, and
       no longer cleared by the core reset, the mix stays until the next snapshot.
     - low
     - Not mended. The *Snapshots* table gives such a copy as undefined until the next snapshot.
     - the specification, and no test
   * - 13
     - The bench, the model and the test document still expected the core copy and the snapshot to take the core reset,
       and applied a ring reset shorter than two ``ring_clk`` edges.
     - low
     - The model, the runs and the test document follow the new reset table.
     - bench
   * - 14
     - The status read after ``rst_n`` was given as not valid without a window, while the synchronized ``done`` stays set
       for up to three ``tck`` edges after the clear, so a short core reset with ``start`` set could read a clean pass of a
       run that had only restarted.
     - low
     - The production test gives the window, from the fall of ``rst_n`` to the third rising edge of ``tck`` after it.
     - the specification, and no test
