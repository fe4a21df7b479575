Holme-IBP specification
=======================

Holme-IBP predicts the targets of indirect branches for one core of a 96-core server processor, so 96 copies sit on the chip. It
follows the TAGE scheme for targets (ITTAGE): a PC-indexed base table and four tagged tables whose indices and tags are hashed
with growing lengths of global path history and call-depth history. The longest matching entry provides the prediction, as in
the TAGE predictor described in *Hot Chips 2026: Fujitsu's Monaka CPU* (section on branch prediction). The block accepts one
lookup for a 64-byte fetch block every cycle, the fetch width given in *The Cortex-A77 µarch: Going For A 6-Wide* Front-End*
(section on the branch predictor's runahead bandwidth), and answers four cycles later.

Retired indirect branches update the tables. A redirect restores the speculative history from a recovery checkpoint. A
low-confidence prediction sends the alternate target to the instruction cache as a line prefetch. The block also carries the
cache team's fill bus from its west edge to its east edge.

The design is one flat level, ``holme_ibp``, in ASAP7 with ten ``fakeram_256x64`` macros, signed off at 900 MHz at the SS corner
(0.63 V, 100 C) with hold at FF. Since it is the only level, its own timing is the flat timing of the block. Everything seen at
the ports and in the registers is specified in :doc:`interface`.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Work
   * - ``ibp_history``
     - path history (64 bits, two bits per history-changing block) and call stack (sixteen 10-bit hashed return addresses)
   * - ``ibp_checkpoints``
     - ``CKPT_DEPTH`` recovery checkpoints of the 224-bit history with 8-bit numbers, in a circular store that wraps without
       waiting for retire
   * - ``ibp_records``
     - 32 update records, one for each lookup of an indirect kind, freed in order at retire, with stale marking
   * - ``ibp_index_hash``
     - per table, an 8-bit index and a 14-bit tag from the PC and the table's folds of the history
   * - ``ibp_table_bank``
     - one table's two ways (two macros), their collars, and per-way parity and tag check
   * - ``ibp_sram_256x64``
     - wrapper of ``fakeram_256x64``
   * - ``ibp_mbist_collar``
     - mux in front of every macro input and the per-macro MBIST comparator
   * - ``ibp_provider_select``
     - longest hit as provider, next hit as alternate
   * - ``ibp_lookup``
     - P0 to P3 control, macro port arbitration, initialization sweep, redirect restore and squash, ``fe_ready`` and
       ``fe_redirect_ready``
   * - ``ibp_update``
     - retire port, confidence and useful update, allocation gated by confidence and throttled per table
   * - ``ibp_prefetch``
     - duplicate filter over the last 16 lines queued, four-entry queue, ``pf`` port
   * - ``ibp_fill_pipe``
     - the two fill bus stages
   * - ``ibp_mbist``
     - March C- engine over all ten macros in parallel at ``clk_core``
   * - ``ibp_tap``
     - IEEE 1149.1 controller with IDCODE, BYPASS and the MBIST registers
   * - ``ibp_ring_node``
     - ring packet stage, address decode, ``CONTROL``, counter snapshots, crossings to ``clk_core``
   * - ``ibp_counters``
     - event counters in ``clk_core``
   * - ``ibp_clock_gate``, ``ibp_sync``, ``ibp_reset_sync``
     - wrappers of the ICG cell, of two-flop synchronizers and of the reset synchronizer

History lengths per table are: base none, T1 8 path bits and 2 call entries, T2 16 and 4, T3 32 and 8, T4 64 and 16. The call
stack needs no depth count, because entries beyond the live depth are zero.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - Stage
     - Cycle
     - Work
   * - P0
     - 0
     - request presented and captured in the port registers
   * - P1
     - 1
     - folds and hashes from the history register, macro port arbitration, collar, macro address and enables. The history
       register takes the request's update at the end of the cycle. Checkpoint number and record position assigned
   * - P2
     - 2
     - ten words read, parity and tag check per way, and each way's hit, target, confidence and useful bit registered
   * - P3
     - 3
     - provider and alternate chosen, alternate-differs bit, answer registered onto ``pr_*``, prefetch candidate, checkpoint
       and record written
   * -
     - 4
     - ``pr_valid``

The update of the history and the fold and hash of the next index form the one-cycle loop. The budget of a stage at SS is the
1,111 ps period less 33 ps of setup uncertainty and the launch and capture overheads, about 1,000 ps. P2 carries the macro's
clock-to-output (240 ps with its derate), the 64-bit parity tree and the tag compare, and ends on registers in the channels. The
priority select and the 46-bit target muxes therefore sit in P3, which keeps the answer at four cycles and leaves the fifth
cycle that the latency limit allows unused.

The macros serve one user a cycle, in this priority: MBIST engine, initialization sweep, update, lookup. An update writes every
macro it touches in one cycle, two cycles after its retire, and takes that cycle from lookups. One retire in eight cycles
therefore leaves seven lookups in eight cycles, the throughput that the requirements ask. ``fe_ready`` is registered, so the
grant is decided a cycle ahead.

Recovery and update
-------------------

Every request whose kind is not none takes a checkpoint of the whole history, so a redirect after a call, a return or a taken
jump restores that block's effect as well as an indirect one's. The redirect stays in P0 for a second cycle, in which the
history is restored, the checkpoint and record tails are cut back and the requests in P2 and P3 are squashed. It then runs as a
lookup on the restored history, so an indirect block gets a fresh record with the right indices, and its answer gives the core
the new checkpoint number and record position. The record cut comes from ``fe_record``, not from the checkpoint, so a redirect
to an overwritten checkpoint still frees exactly the records younger than the mispredicted block.

``fe_redirect_ready`` is separate from ``fe_ready`` and ignores the record count. A full record queue therefore never blocks the
redirect that frees it. Only 31 of the 32 records are allocated at once, which keeps the 5-bit record position of a redirect
unambiguous.

An allocation marks stale every record whose provider is the overwritten entry, including records of lookups still in P2 and
P3, and a stale record writes nothing to its provider. Useful bits that block allocation are counted per table, and when useful
aging is enabled a table whose count reaches ``CONTROL.blocked`` is allocated regardless, with its useful bit clear. This lets
new code displace entries of code that a JIT compiler has discarded, whose useful bits would otherwise never clear. The full
rules are in :doc:`interface`.

Size
----

.. list-table::
   :header-rows: 1

   * - Part
     - Flops
     - Cells, estimate
   * - recovery checkpoints, 24 of 224 bits plus numbers, with the restore mux
     - 5,600
     - 10,800
   * - update records, 32 of about 185 bits, read mux and stale compare
     - 5,900
     - 9,800
   * - lookup, hashes, banks, collars, provider select
     - 900
     - 8,000
   * - history, update, prefetch
     - 1,200
     - 5,000
   * - ring node, counters, TAP, MBIST
     - 1,200
     - 4,000
   * - fill bus stages
     - 1,058
     - 1,200
   * - clock tree, scan-shift and macro-input hold buffers, repair
     -
     - 9,000
   * - spare cells for metal-only changes, 34 clusters (:doc:`integration`)
     - 46
     - 556
   * - total
     - about 15,950
     - about 48,350

``CKPT_DEPTH`` is chosen within 24 to 40 to come nearest 50,000 placed cells. A checkpoint measured about 450 cells, and the
first placement of 32 checkpoints pointed to about 69,000 cells once the clock tree and hold buffers are in, mostly because the
record read multiplexer and the prefetch filter are larger than the estimate. ``CKPT_DEPTH`` is therefore 24, the lowest value
allowed. Placed with it, the block has 16,701 flops and 48,795 cells before the clock tree (run r6 in runs/), and about 58,000
are expected at sign-off.

Area. The plan's estimate of about 17,700 flops at 0.36 um2 and 32,000 other cells at 0.095 um2 gave 9,400 um2 of cells, and the
ten macros take 10 x 16.72 x 42 = 7,022 um2. The placed design of run r6 measures 16,677 um2 of cells, taps and macros. At 52%
utilization that needs a core of 32,071 um2, which at 1.6:1 and on the site grid is 226.53 by 141.48 um (4,195 sites by 524
rows), in a die of 228.69 by 143.64 um.

RTL freeze. The RTL is frozen at commit c64f899, the RTL of runs r5 to r8. Later RTL changes need a reason from a report, a
review or a failing test. Run r8 places the frozen RTL on the outline above with 16,888 um2 of cells, taps and macros, 211 um2
more than r6, which is the 992 scan lockup latches that the clock-net stitching adds. That is 52.7% of the core, within one
point of 52%, so the outline derived from r6 stands and is fixed from here on:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width
     - Height
     - Area
   * - Core
     - 226.53 um (4,195 sites)
     - 141.48 um (524 rows)
     - 32,049 um2
   * - Die
     - 228.69 um
     - 143.64 um
     - 32,849 um2

The macro channels that follow are 11.87 um wide (see Floorplan).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func and mbist
     - shift and capture
     - Registers
   * - ``clk_core``
     - 1.111 ns
     - 10 ns
     - everything except the ring node's ring side and the TAP
   * - ``ring_clk``
     - 5 ns
     - 10 ns
     - ring node, ``CONTROL``, snapshot request
   * - ``tck``
     - 20 ns
     - 20 ns
     - TAP controller and its registers

900 MHz is a third of the 2.7 GHz DDR5-5400 clock, which keeps the core-to-memory crossing ratio-synchronous. The three clocks
are asynchronous to each other in func, mbist and capture. In capture each pulse clocks one domain, so paths between ``clk_core``
and ``ring_clk`` are not captured. In shift the tester drives ``clk_core`` and ``ring_clk`` in phase from one 100 MHz source, so
they are timed together and a chain that passes between them does so through a lockup latch.

.. list-table::
   :header-rows: 1

   * - Mode
     - Held by case analysis
   * - func
     - ``test_mode`` 0, ``scan_en`` 0, MBIST enable 0
   * - mbist
     - ``test_mode`` 0, ``scan_en`` 0. The MBIST enable is left free, so the paths from its register are timed at 1.111 ns
   * - shift
     - ``test_mode`` 1, ``trst_n`` 0. ``scan_en`` is left free, so its changes between shift and capture are timed at the
       test clock with the tester's budget (:doc:`test`)
   * - capture
     - ``test_mode`` 1, ``scan_en`` 0, ``trst_n`` 0

The flow uses one merged SDC with ``scan_en`` and ``test_mode`` free, so shift paths get hold repair. It gives ``scan_en``
nine ``clk_core`` periods of setup, a multicycle that the scan testbench asserts at every change of the enable. Sign-off uses one SDC per
mode. The resets and what each does alone are given in :doc:`interface`.

Floorplan
---------

::

    north   fe_* in, pr_* out (centre)
    +------------------------------------------------------------------+
    | P0 regs  history  hashes  provider select  P3 regs      ~20 um   |
    | [T1][c][T1] [T2][c][T2] [B][c][B] [T3][c][T3] [T4][c][T4]  42 um  |
    |   checkpoints and records (centre), update, MBIST engine          |
    | fill stage 1 |---- fill bus, M4 and M6, straight ----| stage 2    |
    | retire  prefetch  ring  TAP  clk/rst  scan pins          ~78 um   |
    +------------------------------------------------------------------+
    west: fill_in_*                south                 east: fill_out_*

The macros form one row of five facing pairs across the whole width, one table a pair, base in the centre. Back-to-back macros
abut and the row's ends are flush with the core's west and east edges. The five channels share what is left, (W - 167.2) / 5 um
for a core W um wide, and never less than 9 um, so the core is at least 212 um wide and no row under 14 um lies beside a macro.
For the 226.53 um core a channel is 11.87 um. Each channel holds both collars, the per-way checks and the macros' input hold
buffers. Orientations are MX and R180 only, so read data leaves each macro at its top half toward the lookup band, and address
and write data enter at its bottom half from the update unit and the MBIST engine. The macros block M1 to M4, and signals cross
the row on M5 and M7.

The checkpoints and records are the largest units. The checkpoints are placed along the north band beside the history register
that they restore, and the records fill the middle of the south band beside the update unit. The fill bus pins sit at equal heights
on the west and east edges in the southern part, and its wires run straight on M4 and M6 over the south band's logic. Stage 1 is
within 10 um of the west edge and stage 2 within 10 um of the east edge. The fill bus never enters a macro channel.

Power grid
----------

Signals use M1 to M7. Cell rails on M2 are strapped on M5 (a VDD and VSS pair every 2.7 um) and M6 (every 5.4 um), then M7, and wide straps on M8 and M9 carry the supply from
bumps on a 50 um array, VDD and VSS alternating, with a bump row over the macro row. Straps on M5 over every macro join its M4
rails. Each bump is modelled as its pad on the M9 straps beneath it.

The limit is 3% drop per rail at 1.25 times the larger of the full-rate lookup and the all-macro MBIST loads, counting 4 mW for
each macro accessed every cycle. Static drop is linear in current, so the measured workload is held to 3% / 1.25 = 2.4%. The
macro's Liberty already charges energy on every clock edge, so the power settings add only the rest of the 4 mW. Every figure that
rests on the macro's abstract is an estimate.

Clock tree
----------

``clk_core`` enters at the south centre. The plan drew a trunk running north through the base pair's channel, with branches
to the west fill column, the east fill column, the south band, the channels and the north band. The tree as built is the tree
builder's own balanced tree of BUFx12 over all registers, with the trims below, and no hand-drawn trunk. Its registers' mean
arrival is about 410 ps at SS and 210 ps at FF (run r10 after the tree), spread over about 125 ps at SS, and 5% OCV is paid on
the part that launch and capture do not share. The tree builder clusters nearby sinks, so neighbouring registers share most
of their path. A hand-drawn trunk has not been built, so whether it would share more has not been measured. Double-spacing
on the root nets cost 11% more wire in the global route and broke its timing (runs/third_route.rst); on r12's tree the rule
on the 39 upper nets gave the register tree's root net a 225 um detour on M5 and M6, which put the latest registers about 140 ps
late (runs/closing_rebuild.rst). Two more variants on that tree did no better: the rule on M6 and M7 alone gave the root net
the same detour, on M5, and the rule on every layer with all clock nets held to M6 and M7 routed the root straight but spread
the register arrivals over 157 ps against 117 (setup -123.3 ps before repair, against -29.2 ps without the rule). The tree is
routed without a non-default rule, so its upper nets have no more spacing from their neighbours than signal nets have. The port registers (P0, P3, ``fe_ready``,
``fe_redirect_ready``, retire, prefetch and both fill stages) sit behind no clock gate and are to be balanced to within 30 ps of their
mean at SS and FF. They are the ``clk_core`` registers that end a timed path from an input port, or start one to an output port,
under the func constraints, and ``make figures`` finds them by that rule (1,428 registers in run r13). The scan ports are not
among them. The chains shift only at the test clock, and in func and mbist nothing drives ``scan_in`` or samples ``scan_out``, so
the constraints of those modes make the scan ports' paths false, and the first and last register of each chain are outside the
target. Before that exception, those 28 chain ends on ``clk_core`` counted as port registers in the sign-off (1,456 in r13), and
the latest of them, ``u_checkpoints.entry_history[2525]`` behind the history's clock gate, stood 46.8 ps after the register mean.
The flow picks the port registers by the port groups in ``IBP_PORT_GROUPS`` (flow/cts.mk) before the mode constraints are read,
and ``make figures`` fails if that set differs from the one the rule finds (``make port-set-bad``). The tree builder's tree put them at -14.2 to +37.4 ps at SS and -8.5 to +28.5 ps at FF about their own
mean (run r12). The flow now hangs those more than 15 ps late at the tree stage on a branch of two BUFx12 from the level-3
clock net, and the routes of run r13 put them at -15.7 to +30.2 ps at SS and -8.3 to +17.5 ps at FF: one register over by
0.2 ps at SS. The routed stage now gives the clock buffers of port registers more than 20 ps late on the extracted routes the
SLVT flavour, the leaf first and then one level up, and run r14 reads -12.4 to +19.8 ps at SS and -7.3 to +13.1 ps at FF. The macros' clock pins are taken off the macro tree, hung on the register tree, and clocked about 50 ps before
the registers that launch their inputs. That keeps the macro's hold (50 ps plus its 10% typical-view derate) from needing long
buffer chains, and gives P2 the 50 ps that P1 can spare. Clock gates sit on each checkpoint and record entry, the history and the
counters.

``ring_clk`` clocks the ring node's registers through a tree of its own. Shift runs ``clk_core`` and ``ring_clk`` in phase from
one tester clock, and data and chains pass between them there, so a chain of delay buffers at the root of ``ring_clk`` brings its
registers' mean arrival to that of ``clk_core``'s registers at SS. Functional ring ports count from ``ring_clk``'s own mean, so
they follow it.

Test
----

Sixteen mux-D scan chains of SDFH flops, of equal length within 2%, are stitched by placement in sixteen vertical strips, each
between its ``scan_in`` and ``scan_out`` pin on the south edge. Within a strip, the flops of each clock net (a clock gate's
output, or the free net of ``clk_core`` or ``ring_clk``) are visited together, and a DLLx1 lockup latch is placed wherever a
chain passes from one clock net to another. The latch is clocked from the launching flop's clock net and stands at that flop,
among the other sinks of its net, so that the tree builds it into the same leaf without a long branch to it. Each latch stands within 10 um of its launching flop, centre to centre in x plus y, which ``make figures`` judges on the placed and the routed database (``make latch-distance-bad`` shows it failing on a latch moved 60 um). Legalization alone moved them up to 3.5 um in run r16's placement; in run r14, which placed them at the next group's first flop, some stood 45 to 76 um from the rest of their leaf net and two broke the clock-pin slew limit. That covers every change between ``ring_clk`` and ``clk_core`` and every change
between branches of the ``clk_core`` tree, since the tree builder can clock gated and free branches well apart. The 46 spare registers are
stitched like every other flop, which gives chains of 1,042 or 1,043 flops. The TAP and the reset synchronizers are not scanned. Clock gates take ``scan_en`` on their test enable, and in ``test_mode`` the reset synchronizers
are bypassed.

MBIST is started and read through the TAP. The engine runs March C- on all ten macros in parallel at 900 MHz, in 2,560 cycles,
and reports done, a fail flag per macro and the first failing address and macro.

Hand-off views
--------------

``make views`` writes what a chip team needs from the routed block: a timing model of the func mode at SS and at FF, the
abstract LEF, the netlist without physical-only cells, the extracted SPEF, the constraints of all four modes as signed off, and
the scan chain description (production test is described in :doc:`test`). Each corner's model and each mode's constraints are
written in a session of their own, since with both corners loaded the fast model takes the slow delays, and a second mode's
constraints add to the first's. The database is read without the flow's merged constraints. The model is written from the func
constraints without their driving cells and port loads, which the top counts with its own: a driving cell would be counted into
every arc from an input, and a load present while the constraints time the tree stays in every output arc under a table that
the top reads at its own load. The model's clock-to-output and its setup and hold times include the block's own tree, so the
top balances its clock to the block's port timing, not to an ideal clock. ``make views`` then compares an input's setup, an
output's clock-to-output and the tree's arcs of each model with the block's own timing of the same paths, within 5 ps.

Releases
--------

Release 1.4 is the routed design that ``make`` builds from the RTL in ``rtl/``. It contains release 1.3's
``CONTROL.prefetch_conf0_only`` (bit 12, :doc:`interface`, sections *Prefetch* and *Register ring*) and mends three faults of
the earlier releases. The ``clk_core`` copies of ``CONTROL`` and of the counter snapshot take only the ring reset, which
reaches ``clk_core`` through a synchronizer of its own, so a core reset neither loses a ``CONTROL`` write nor leaves the block
acting on another setting than the one that ``CONTROL`` reads. The snapshot request is a level that the acknowledge's
return takes down, so that a request is neither lost nor raised by a reset in either domain (section *Snapshots*). The TAP
captures the MBIST ``running`` bit only while the synchronized ``done`` is clear (:doc:`test`). Releases 1.0 to 1.3 carry
the three faults, which :doc:`integration` gives as errata with what software or a tester can do about them.
