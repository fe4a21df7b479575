Holme-IBP integration notes
===========================

``holme_ibp`` is a hard block, placed once in each core of the chip. It is one flat level in ASAP7 with ten
``fakeram_256x64`` macros, and it is handed over as its GDS, the abstract LEF, a Liberty timing model of the func mode at SS and
at FF, the netlist without physical-only cells, the extracted SPEF, the constraints of all four modes and the scan chain
description (``make views``, production test in :doc:`test`). What is
seen at the ports and in the TAP's MBIST registers is specified in :doc:`interface`, and the reasons for the floorplan, grid and
clocks are in :doc:`specification`.

The block is signed off: run r12, one ``make signoff`` from a clean clone of commit c50ffa2 in an empty build folder, ended
SIGNOFF PASS in all four modes at SS, TT and FF, and the release run of its database passed too; commit c50ffa2 is release
1.1, tagged ``v1.1``. One target of the specification is still missed (see `Known limits`_). The
figures below come from run r12, from run r11 (commit d4fcdb7), whose stages up to the detailed route r12 reproduced, or from
run r10, the rebuild of release 1.0 (commit 41aef8a, tagged ``v1.0``) with the same outline, floorplan and clock tree. Each
table names the run that measured it. The outline, pins, macro row and bump sites read on r10's routed database are the same
as in run r9, the earlier rebuild of the frozen RTL (commit c64f899) with the flow of commit 0a23fcd, and in r11 and r12.

Run r13 rebuilt commit 3a88e94, whose flow adds the port-register clock branch and a second repair round on the global route,
and its sign-off also ended SIGNOFF PASS (run record *Rebuild with the port-register branch*). Its figures differ from r12's
where noted below; it is not a release.

Outline and pins
----------------

The outline is fixed from the RTL freeze. Coordinates are in um from the lower left corner of the die, with the block in R0.

.. list-table:: Outline (run r10, routed database, as in r9)
   :header-rows: 1

   * - Box
     - x
     - y
     - Size
   * - Die, the abstract's ``SIZE``
     - 0 to 228.69
     - 0 to 143.64
     - 228.69 x 143.64 um, 32,849 um2
   * - Core
     - 1.08 to 227.61
     - 1.08 to 142.56
     - 226.53 x 141.48 um, 1.601:1

Every signal pin is a rectangle 0.032 um wide and 0.2 um deep at the die edge. On the north and south edges the pins are on M5
at a pitch of 0.192 um. On the west and east edges the fill bus pins alternate between M4 and M6 at a pitch of 0.096 um, lowest
first ``fill_in_valid`` and then ``fill_in_data[0]`` upward, and ``fill_out_*`` bit *n* lies at exactly the height of
``fill_in_*`` bit *n*, so the cache team's bus continues straight on both sides. Ports are placed in the order listed below,
with buses in index order, from west to east on the north edge and outward from the centre on the south edge. The abstract
gives every pin's rectangle.

.. list-table:: Pins (run r10, routed database, as in r9)
   :header-rows: 1
   :widths: 20 38 8 12 22

   * - Interface
     - Ports
     - Edge
     - Layer
     - Span of pin centres
   * - Fetch request
     - ``fe_valid``, ``fe_redirect``, ``fe_kind``, ``fe_ckpt``, ``fe_record``, ``fe_pc`` (64 pins)
     - north
     - M5
     - x 101.052 to 113.148
   * - Fetch readies, prediction
     - ``fe_ready``, ``fe_redirect_ready``, ``pr_valid``, ``pr_hit``, ``pr_conf``, ``pr_ckpt``, ``pr_record``,
       ``pr_target`` (65 pins)
     - north
     - M5
     - x 115.356 to 127.644
   * - Prefetch
     - ``pf_valid``, ``pf_ready``, ``pf_line`` (44 pins)
     - south
     - M5
     - x 114.108 to 105.468
   * - Retire update
     - ``rt_valid``, ``rt_ready``, ``rt_record``, ``rt_target`` (53 pins)
     - south
     - M5
     - x 105.276 to 95.292
   * - Clocks, resets
     - ``clk_core``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - south
     - M5
     - x 114.300 to 114.876
   * - Register ring
     - ``ring_in_valid``, ``ring_in_write``, ``ring_in_ack``, ``ring_in_addr``, ``ring_in_data``, then the same five of
       ``ring_out_*`` (102 pins)
     - south
     - M5
     - x 115.068 to 134.844
   * - TAP
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - south
     - M5
     - x 135.036 to 136.188
   * - Scan control
     - ``scan_en``, ``test_mode``
     - south
     - M5
     - x 136.380 to 136.572
   * - Scan chains
     - ``scan_in[n]`` and ``scan_out[n]`` side by side at the middle of the *n*-th of sixteen 14.29 um strips
     - south
     - M5
     - x 7.164 to 221.628
   * - Fill bus in
     - ``fill_in_valid``, ``fill_in_data[527:0]``
     - west
     - M4, M6
     - y 13.980 to 64.668
   * - Fill bus out
     - ``fill_out_valid``, ``fill_out_data[527:0]``
     - east
     - M4, M6
     - y 13.980 to 64.668
   * - Supply
     - ``VDD``, ``VSS``
     - top
     - M9
     - the straps of `Power connection`_

Macro row and blockages
-----------------------

The ten macros form one row across the core, from y = 79.08 to 121.08 um, in five facing pairs with the base table's pair in the
centre. In each pair way 0 is placed in R180 on the west and way 1 in MX on the east, with the pair's channel between them.
Back-to-back macros of neighbouring pairs abut, and the row's ends are flush with the core. Each macro is
``u_bank_t<table>.u_way<way>.u_sram.u_macro``.

.. list-table:: Macro row (run r10, routed database, as in r9)
   :header-rows: 1

   * - Pair
     - Way 0, R180, x
     - Channel, x
     - Way 1, MX, x
   * - T1 (``u_bank_t1``)
     - 1.080 to 17.800
     - 17.800 to 29.666
     - 29.666 to 46.386
   * - T2 (``u_bank_t2``)
     - 46.386 to 63.106
     - 63.106 to 74.972
     - 74.972 to 91.692
   * - base (``u_bank_t0``)
     - 91.692 to 108.412
     - 108.412 to 120.278
     - 120.278 to 136.998
   * - T3 (``u_bank_t3``)
     - 136.998 to 153.718
     - 153.718 to 165.584
     - 165.584 to 182.304
   * - T4 (``u_bank_t4``)
     - 182.304 to 199.024
     - 199.024 to 210.890
     - 210.890 to 227.610

Inside the block, the cell rows are cut back 2 um around every macro, the macros block M1 to M4, and signals cross the row on M5
and M7. Two exclusive fences hold the fill bus stages: ``fill_stage1`` at x 1.08 to 11.07 um and ``fill_stage2`` at x 217.62 to
227.61 um, both from y 11.88 to 66.69 um. Signals are routed on M2 to M7, and M8 and M9 carry only the supply.

The abstract obstructs every layer from M1 to M9 over the whole outline, so the chip routes no signal and no supply across
the block. Its signals end at the edge pins, and its supply enters through the M9 pins.

Power connection
----------------

The grid ends in straps on M8 (horizontal) and M9 (vertical), 2.0 um wide at a pitch of 6.0 um, VDD and VSS alternating 3 um
apart. The M9 straps are the ``VDD`` and ``VSS`` pins and run from y = 1.071 to 142.569 um: 37 for VDD centred at
x = 6.58 + 6\ *k* um and 38 for VSS centred at x = 3.58 + 6\ *k* um.

The grid was designed and its drop analysed for bumps of the chip's 50 um array landing on the block, VDD and VSS alternating
in both directions, with one row centred on the macro row and one column on the die centre. Each 16 um bump pad feeds the M9
straps of its own net beneath it. The chip must place the block so that its array lands on these sites, or the drop figures
below no longer hold:

.. list-table:: Bump sites in block coordinates (run r10, sources of ``make ir-loads``, as in r9)
   :header-rows: 1
   :stub-columns: 1

   * - y \\ x
     - 14.345
     - 64.345
     - 114.345
     - 164.345
     - 214.345
   * - 150.08
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 100.08
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 50.08
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 0.08
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

The rows at y = 0.08 and 150.08 um lie on the die's south and north edges, and only the part of their pads over the die feeds
the block.

The block's own share of the static drop is at most 3% per rail at 1.25 times the larger of the full-rate lookup and the
all-macro MBIST loads, counted from ideal sources at the bump pads to the cells. At the chip the drops of the levels add: the
package, the bumps and any chip-level grid drop the supply before it reaches the pads, and the chip's budget must hold that
drop plus the block's. The figures rest on the macro's abstract and on 4 mW for each macro accessed every cycle, so they are
estimates.

.. list-table:: Static drop at 1.25 times the load, SS (run r12, ``make ir-loads``), estimates
   :header-rows: 1

   * - Load
     - Power
     - VDD
     - VSS
     - Limit
   * - full-rate lookup
     - 76.1 mW
     - 2.58% (16.3 mV)
     - 2.18% (13.7 mV)
     - 3% per rail
   * - all-macro MBIST
     - 68.1 mW
     - 2.47% (15.6 mV)
     - 1.92% (12.1 mV)
     - 3% per rail

Both loads were read with r12's extracted SPEF, whose nets are all whole; r11 read the same. Run r10's figures (2.59% and 2.18%, 2.48% and
1.92%) were read with a SPEF that lacked the wires of 15 open nets.

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

The sign-off run's power check put the bench ``workload`` run at 62.27 mW, in the func mode at TT with ``clk_core`` at
1.111 ns, on the routed netlist with its parasitics (run r10 sign-off run). The activity comes from a simulation without cell
delays, so glitch power is left out, and the macros' power is only what their Liberty states. The figure is an estimate.

Clocks
------

.. list-table:: Clocks (run r12, the tree as in r10 and r11)
   :header-rows: 1

   * - Clock
     - func and mbist
     - shift and capture
     - Register clock arrival after the pin
     - Source
   * - ``clk_core``
     - 1.111 ns
     - 10 ns
     - mean 414.9 ps at SS (latest), 211.0 ps at FF (earliest)
     - r12 routed, ``make figures``
   * - ``ring_clk``
     - 5 ns
     - 10 ns
     - mean 2.3 ps after ``clk_core``'s at SS, through 13 BUFx4 at its root; on the routed database 3.7 ps before it at SS
       and 1.0 ps after it at FF
     - r10 clock tree stage and routed database
   * - ``tck``
     - 20 ns
     - 20 ns
     -
     -

The arrivals include the delay of the BUFx2 that the constraints place in front of every input, clock pins included: 42.9 ps at
the ``clk_core`` pin at SS with the 5% late derate (run r10 routed database). The chip's own driver takes its place. The clock
pins load their drivers with 13.1 fF (``clk_core``), 2.4 fF (``ring_clk``) and 12.1 fF (``tck``) at SS (run r10 models).

Each macro is clocked from a buffer of its own, with a target about 50 ps ahead of the mean of the registers that launch its
inputs. After r10's clock tree, eight macros were within 10 ps of their targets (355.6 to 362.5 ps at SS), and the base table's
pair arrived late at 433.9 ps (``u_bank_t0.u_way0``) and 400.0 ps (``u_bank_t0.u_way1``) for 362.5 ps. On r10's routed
database the macro clock pins read 342.6 to 442.6 ps at SS and 186.7 to 220.6 ps at FF, the base table's way 0 the latest at
both corners. Timing passes at their paths.

The three clocks are asynchronous to each other in func and mbist, and every crossing between them is inside the block, so
the chip needs no relation between them there. In shift the tester drives ``clk_core`` and ``ring_clk`` in phase from one
100 MHz source, and chains and data pass between the two domains. The block's own delay at the root of ``ring_clk`` brings its
registers to ``clk_core``'s mean arrival, so the chip must bring both clocks to the block's pins with the same delay. Any skew
between the two pins comes straight off the hold margin of the shift paths between the domains.

Every port budget counts from the mean clock arrival of the block's registers, not from the clock pin: the constraints take as
reference pin the register whose clock arrival is nearest that mean. A budget of 500 ps on ``fe_valid`` therefore leaves the
fetch unit 500 ps from the moment the block's registers see the edge, which is the insertion above after the edge at the
``clk_core`` pin. A chip-level tree that delivers ``clk_core`` to the block's pin that much earlier than to the fetch unit's
registers meets the budgets as they were signed off. The minimum budgets are 0 ps, so an input must hold until the block's
register mean arrival and an output holds at least until then. The Liberty model's arcs already include the block's tree, and
its ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs give the earliest and latest register clock arrival to a chip-level
tree builder (see `Timing models`_).

Resets
------

Each of the three resets is asserted asynchronously and can be asserted and released alone, in any order. No order between
them is required at power-up or later, but each must be asserted at power-up: ``trst_n`` asserted or held low, since the TAP's
flops have no other reset. Their effect on the other domains is specified under Reset in :doc:`interface`.

- ``rst_n`` is released on the second ``clk_core`` edge after it rises. The initialization sweep then takes 256 cycles, and
  only after it do ``fe_ready``, ``fe_redirect_ready`` and ``rt_ready`` rise. ``clk_core`` must run for the release to happen.
- ``ring_rst_n`` is released on the second ``ring_clk`` edge. It must stay asserted over at least two ``ring_clk`` rising
  edges while ``clk_core`` runs. Packets that arrive during the reset are lost, those for other nodes included, so the ring
  must carry no packet through the node until the release.
- ``trst_n`` puts the TAP in Test-Logic-Reset at once. It may be held low throughout functional use. Asserted while MBIST runs,
  it stops MBIST, and the sweep runs before the readies rise again.

In func and mbist each reset is bounded to one ``clk_core`` period (1.111 ns) from its pin to the synchronizer or the TAP, and
its removal is handled by the synchronizer. Removal is timed only in shift and capture, where ``test_mode`` bypasses the
synchronizers and the tester drives ``rst_n`` and ``ring_rst_n`` as ports of the test clocks.

Test mode
---------

``test_mode`` and ``scan_en`` are held low in functional use and during MBIST. The tester raises ``test_mode`` for shift and
capture only, which bypasses the reset synchronizers, so ``rst_n`` and ``ring_rst_n`` act on the registers directly and must be
held steady through shift and around every capture pulse. ``scan_en`` high selects shift. ``trst_n`` is held low in both, so the
TAP, which is not scanned, stays in reset. Shift runs ``clk_core`` and ``ring_clk`` together at 100 MHz. In capture each pulse
clocks one domain.

.. list-table:: Scan chains of release 1.4 (run r19, ``make scan-sim``)
   :header-rows: 1

   * - Chains
     - Flops per chain
     - Lockup latches
     - Port budget
   * - 16, ``scan_in[n]`` to ``scan_out[n]``
     - 1,042 or 1,043, 16,685 in all
     - 910
     - 50% of the 10 ns test clock

A load or unload takes 1,043 shift cycles. Each chain's order, clocks and ``scan_out`` polarity are in the scan chain
description among the hand-off views (production test, section *Scan chains*).

MBIST needs no test mode. It is started and read through the TAP while the block is in its functional mode, with ``clk_core``
at 900 MHz, and runs for 2,560 cycles.

Fill bus
--------

``fill_out_valid`` and ``fill_out_data`` repeat ``fill_in_valid`` and ``fill_in_data`` exactly two ``clk_core`` cycles later, in
every state of the resets, whenever ``scan_en`` is low. The stage registers are on the scan chains, so shift carries chain data
through them instead. The stages have no reset and no enable, and their registers hang on ungated
branches of the tree, balanced with the other port registers. Both sides have a budget of 440 ps. Stage 1 is within 10 um of
the west edge and stage 2 within 10 um of the east edge, and the bus crosses the block on M4 and M6 south of the macro row.

Test access port
----------------

The block's TAP is an IEEE 1149.1 controller with a 4-bit instruction register, ``IDCODE`` 0x1B1D0001 and no boundary register.
It sits on the core's internal TAP chain, not at device pins. ``tdo`` is launched on the rising edge of ``tck``, and both sides
of the TAP have half a ``tck`` period (10 ns at 50 MHz). The falling-edge retiming of ``tdo`` that IEEE 1149.1 asks at a device
pin is done by the chip-level TAP at the device pins, so the chip must not wire this block's ``tdo`` to a device pin directly.

Timing models
-------------

The Liberty model is written for the func mode, one corner per session, from the routed database with its extracted parasitics.
Its clock-to-output arcs and its setup and hold times include the block's own clock tree, and it has the clock tree path arcs of
each clock. The tool that writes it sets the constraints' port delays and derates aside, so the model carries no on-chip
variation, and the chip applies its own. The constraints are read for it without their driving cells and port loads, which the
chip supplies. Each output table is indexed by the total capacitance on the net, the pin's own capacitance included, as a
chip-level timer counts it. That capacitance is the block's own on the output net, from 0.1 fF (``pr_hit``) to 27.3 fF
(``scan_out[6]``) at both corners, and the model gives it for every pin (run r10). Each output arc holds the latest delay, so
hold at the chip must rest on the 0 ps minimum budgets above.

``scripts/compare_views.tcl`` reads a few arcs of each model and times the same paths in the block, with the func constraints
read as the model is meant to be written and each output table read at 4 fF plus the pin's own capacitance. ``make views`` of
run r10 ran it on r10's routed database and SPEF, and both corners passed within the tolerance of 5 ps. The run record
*Timing models against the block* gives every compared arc.

.. list-table:: Model less block, largest difference (run r10, ``make views``)
   :header-rows: 1
   :widths: 50 15 15 20

   * - Arc
     - SS
     - FF
     - Tolerance
   * - input setup (``fe_valid``, ``fill_in_data[0]``)
     - 0.0 ps
     - 0.0 ps
     - 5 ps
   * - clock to output (``pr_valid``, ``fill_out_data[0]``, ``ring_out_valid``) at 4 fF plus the pin's capacitance
     - -0.6 ps
     - -0.6 ps
     - 5 ps
   * - ``clk_core`` register clock arrival, latest and earliest
     - 0.0 ps
     - 0.0 ps
     - 5 ps

Run r9's models were off by up to +61.2 ps at SS and +24.8 ps at FF, because they counted a BUFx2 at every input and the 4 fF
port load twice. The models have been written without the constraints' driving cells and port loads since commit 41aef8a.

Spare cells
-----------

The block carries 556 spare cells in 34 clusters, so that a late functional change can be made in the metal layers alone.
``flow/spares.tcl`` creates them right after global placement, ahead of the scan stitching, and detailed placement legalizes
them with the rest of the design. They take 64.9 um2, 0.2% of the core. The figures in this section are from run r14.

.. list-table:: Content of a cluster
   :header-rows: 1

   * - Function in the name
     - Cell
     - In a cluster
     - In all
   * - ``inv``
     - ``INVx1_ASAP7_75t_R``
     - 2
     - 68
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - 34
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 68
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 68
   * - ``aoi21``, ``oai21``
     - ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``
     - 1 each
     - 34 each
   * - ``aoi22``, ``oai22``
     - ``AOI22x1_ASAP7_75t_R``, ``OAI22x1_ASAP7_75t_R``
     - 1 each
     - 34 each
   * - ``xor2``
     - ``XOR2x2_ASAP7_75t_R``
     - 1
     - 34
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_R``
     - 1
     - 34
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_L``
     - 1, or 2 in a unit cluster
     - 46
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_R``
     - 2
     - 68

The kit has no multiplexer cell. An AO22 with one of the cluster's inverters on the select makes a 2:1 multiplexer, and an
XOR2 with an inverter makes an XNOR2. None of these cells is barred by the flow's ``DONT_USE`` list. The gates are RVT, the
flavour that synthesis chose for most of the logic. Note that a metal-only change cannot swap a cell to another flavour,
because the threshold is set by an implant layer.

Spare map
~~~~~~~~~

Twenty-two grid clusters (``grid00`` to ``grid21``) stand on an even grid of 7 columns and 4 rows over the core, wherever a
grid point falls on a cell row outside the fill fences. The columns are at x of about 17, 49, 81, 114, 146, 179 and 211 um.
Seven clusters sit at y of about 18.8 um and seven at 54.0 um in the south band, seven at 124.8 um in the north band, and one
(``grid14``) in the base table's channel at 89.5 um.

Twelve unit clusters are added where a late change is likeliest: in the lookup pipeline (``u_lookup``), update and allocation
(``u_update``), the prefetch filter (``u_prefetch``) and the ring node's registers (``u_ring_node``). Each of these units gets
one cluster at the centroid of its placed cells and one at the centroid of each of its west and east halves, and each of
these clusters holds a second register. They follow the placement, so their places move with it.

.. list-table:: Unit clusters (routed database of run r14, centre of each cluster's cells)
   :header-rows: 1

   * - Cluster
     - Unit
     - x, um
     - y, um
     - Place
   * - ``lookup0``
     - ``u_lookup``
     - 111.8
     - 102.5
     - base table's channel
   * - ``lookup1``
     - ``u_lookup``
     - 68.9
     - 100.2
     - T2 channel
   * - ``lookup2``
     - ``u_lookup``
     - 157.0
     - 103.6
     - T3 channel
   * - ``update0``
     - ``u_update``
     - 104.0
     - 60.9
     - south band, under the base table
   * - ``update1``
     - ``u_update``
     - 97.7
     - 62.7
     - south band, under the base table
   * - ``update2``
     - ``u_update``
     - 110.9
     - 58.9
     - south band, under the base table
   * - ``prefetch0``
     - ``u_prefetch``
     - 108.5
     - 21.5
     - south band, near the south edge
   * - ``prefetch1``
     - ``u_prefetch``
     - 90.8
     - 16.7
     - south band, near the south edge
   * - ``prefetch2``
     - ``u_prefetch``
     - 126.1
     - 26.4
     - south band, near the south edge
   * - ``ring0``
     - ``u_ring_node``
     - 142.2
     - 12.2
     - south band, near the south edge
   * - ``ring1``
     - ``u_ring_node``
     - 124.1
     - 11.0
     - south band, near the south edge
   * - ``ring2``
     - ``u_ring_node``
     - 159.8
     - 13.4
     - south band, near the south edge

The registers of the ring clusters are clocked by ``ring_clk`` and all others by ``clk_core``.

Names and queries
~~~~~~~~~~~~~~~~~

Every spare is named ``spare_<cluster>_<function>_<k>``, for example ``spare_update1_nand2_0``. Tie cell *k* of a cluster drives
the net ``spare_<cluster>_tie_<k>_low``, and spare register *k* drives ``spare_<cluster>_flop_<k>_qn``. In OpenROAD and
OpenSTA:

.. code-block:: tcl

   get_cells spare_*               ;# all 556
   get_cells spare_lookup*         ;# the lookup clusters
   get_cells spare_*_flop_*        ;# the 46 registers
   [ord::get_db_block] findInst spare_grid14_ao22_0

Each cluster's inputs are shared between its two tie cells, at most 17 inputs on a tie cell, and every output is open. The
combinational spares and the tie cells are dont_touch, so that repair neither sizes nor removes them. The flag is kept in the
database, and odb refuses to connect a pin of a dont_touch cell (ODB-0369), so it must be cleared on each spare before that
spare is connected. Their supply pins are connected when they are created, because ``global_connect`` passes over dont_touch
cells.

Spare registers
~~~~~~~~~~~~~~~

A spare register is the design's own scan flop, ``SDFHx1_ASAP7_75t_L``. Its clock pin is on the ungated net of ``clk_core``,
or of ``ring_clk`` in the ring clusters, so the tree builder clocks it like any other register. The registers are not
dont_touch, because the tree builder stops at a dont_touch register (ODB-0370). D is tied low and SE is on ``scan_en``, and the
stitching puts every spare register on the chain of its strip, so shift tests it and the scan chain description lists it.
With the spares, the chains of release 1.4 hold 1,042 or 1,043 flops (16,685 in all) and 910 lockup latches.

To use a spare register, D is taken off its tie net and connected to the new next-state logic, and the new loads are added to
its QN net. That net already drives the next element of the chain (a scan input, a lockup latch or a ``scan_out`` buffer),
and that connection must stay, so the chain and its description do not change. The output is inverted, and the register has
neither a reset nor an enable. A register that must reset takes the synchronized reset through a spare gate on D, as the
design's own registers do, and one with an enable holds its value through an AO22 and an inverter from its own output.

Metal-only change
~~~~~~~~~~~~~~~~~

A change is made on a released routed database (``6_final.odb``) in a flow variant of its own. No tool computes the
patch. Release 1.3 was made this way on release 1.2's database, with the scripts that stay in ``eco/`` and run at commit
b8f93ca (``make metal1``); release 1.4 is a new layout, and every spare in it is unused. The changed RTL is synthesized, and its new logic is mapped by hand onto spares in the clusters nearest the cells that
it touches. Every cell keeps its master and its place, and no cell is added or removed, so the base layers stay as they are
and only vias and routing metal change. Release 1.3's change (``make metal1``) takes these steps:

#. ``eco/metal1_change.tcl`` reads the routed database with the flow's Liberty and constraints. For each spare used it clears
   the dont_touch flag (``$inst setDoNotTouch 0``), takes the inputs off the tie net and connects the pins to the new nets,
   and it takes every moved load off its old driver. It reads the new paths' timing on placement estimates, destroys the wire
   of every net whose pins changed (the tie nets that lost loads included), and writes the patched database and its DEF.
#. ``eco/metal1_hold.py`` marks the wiring of every other net FIXED in that DEF, and ``eco/metal1_route.tcl`` routes the
   changed nets among them in a scratch database read from it. Read from the routed database itself, the detailed route
   keeps routed nets only for its first passes, rewrites every wire that is not FIXED, and stopped on pin access points that
   the base run had stored (DRT-0300). A held net that the new wires run into, or whose pin stops the route without an
   access point (DRT-1231), is released and routed with the change in the next round, and the run record lists it with its
   reason.
#. ``eco/metal1_finish.tcl`` puts the new wires into the patched database and fails on an antenna violation, which must be
   mended by routing and never by a diode, since a diode is a cell. It writes ``6_1_fill.odb`` and its ``.sdc``, and the
   flow's ``do-6_report`` and ``do-gds`` steps follow.
#. ``make metal1-layers`` compares every component, pin and supply wire of the two DEF files and lists the rerouted nets,
   and compares the two GDS files layer by layer. The change's own sign-off configuration judges the rest.

The spares went through the whole flow and sign-off of run r14 with no entry for them. The procedure ran on copies of
run r16's build first, and then in run r18, the clean rebuild of release 1.3 (runs/metal1_change.rst). Held as special wiring, the other nets were kept exactly, but the sign-off
found corner spacing violations against them, which the detailed route does not check against special wiring. Held as FIXED
wiring, the route took four rounds, releasing three scan-enable nets, and the result passed the change's sign-off.

Errata of releases 1.0 to 1.3
-----------------------------

Releases 1.0 to 1.3 carry three faults that release 1.4 mends. Each is described with what software or a tester can do on
those releases.

``CONTROL`` through a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core reset returns the ``clk_core`` copy of ``CONTROL`` to its reset value, while the ring node keeps the written value.
After any core reset, ``CONTROL`` reads the written value but the block acts on ``0x0000_08C7`` (release 1.3's bit 12 included),
and a ``CONTROL`` write taken while ``rst_n`` is asserted never reaches the core. Software must write ``CONTROL`` again after
every core reset, once ``fe_ready`` is high, with the value it wants, and count the change from that write as specified under
Register ring in :doc:`interface`.

MBIST status
~~~~~~~~~~~~

``running`` and ``done`` are synchronized into ``tck`` as two independent bits, so a status read near the end of a run can
return ``0x800001`` on a clean pass, or ``running`` set beside any failure word. A tester must treat a word with bits 23 and 0
both set as not yet done and read the status again, and judge the run only on a word with bit 23 clear and bit 0 set.

Snapshots
~~~~~~~~~

The snapshot request and its acknowledge are toggles, and the core reset clears the acknowledge and the snapshot
(runs/snapshot_fix_change.rst). This has four effects that software can see:

* After an odd number of completed snapshots, a core reset makes ``SNAPSHOT`` read 1 with no write, and a snapshot of
  the cleared counters is made after the reset.
* After an odd number of completed snapshots, a ``SNAPSHOT`` write taken in the first ``ring_clk`` cycles after ``rst_n``
  falls is lost, and ``SNAPSHOT`` reads 0 at once.
* A ``ring_rst_n`` while a request is pending can drop the request, or copy the counters again on every lap of the
  handshake while the ring reset is held.
* A ``COUNT`` read in the ``ring_clk`` cycle in which ``rst_n`` falls, or in the next, can return a mix of the old
  snapshot and zero.

Software can avoid all four. It must not write ``SNAPSHOT`` or read ``COUNT`` while ``rst_n`` is asserted or in the
8 ``ring_clk`` cycles after it falls, and after a core reset it must read ``SNAPSHOT`` until it reads 0 before the next
request. It must wait for ``SNAPSHOT`` to read 0 before it asserts ``ring_rst_n``.

Known limits
------------

.. list-table:: Open misses and estimates (run r12 unless named)
   :header-rows: 1
   :widths: 30 40 30

   * - Limit
     - Figure
     - Source
   * - Whole sign-off run
     - SIGNOFF PASS, 27 checks passed, in run r20, the clean rebuild of release 1.4's commit dc605d4, with every project check; the sign-off's port-skew bar is 5% of the period (55.6 ps), looser than the
       specification's 30 ps, which ``make figures`` judges (r12's port-register miss, below, was the project's own row in
       ``signoff/pending``)
     - r12, r19 and r20 sign-off runs
   * - Hold at FF
     - +1.2 ps in release 1.4 (r19), on the scan input of a checkpoint flop; the routed stage mends hold only below 0 ps
     - r19 sign-off run
   * - Port-register spread from their own mean
     - -14.2 to +37.4 ps at SS in r12 and -15.7 to +30.2 ps in r13, against 30 ps. In r14 the routed stage's SLVT clock-buffer
       swaps bring them to -12.4 to +19.8 ps at SS and -7.3 to +13.1 ps at FF, within the target.
     - r12, r13 and r14 routed, ``make figures``; run record *Release 1.2 rebuild*
   * - Port skew as the sign-off reads it
     - with the scan ports' paths false in func and mbist the sign-off counts the same 1,428 port registers as the project;
       its worst in r14 is 17.1 ps after the register mean at SS, against its 55.6 ps (r13: 1,456 registers and 46.8 ps)
     - r13 and r14 sign-off runs
   * - Clock-pin slew at two lockup latches
     - 92.5 ps at TT against 60 in r14, at ``scan_lockup_10_657``, 74 um from the other sinks of its clock net; with the
       latches placed at their launching flops, r15's worst clock pin reads 49.7 ps, a pass
     - r14 and r15 sign-off runs
   * - Clock skew on the worst setup paths
     - 85 ps on r9's and 62 ps on r10's worst path, from gated branches clocked apart from the free ones. The repairs close
       the paths by speed.
     - r9 and r10 routes, the same tree in r11 and r12
   * - Clock tree
     - the tree builder's with the project's trims, not a drawn trunk, and without the double-spacing rule on its upper
       nets; with the rule, the register tree's root net took a 225 um detour at the global route, also with the rule on M6
       and M7 alone, and with all clock nets on M6 and M7 the register arrivals spread over 157 ps
     - r10 first start (commit 1e81a96); trials on r12's tree in the run record *Closing rebuild*
   * - Macro clocks
     - ``u_bank_t0.u_way0`` at 433.9 ps and ``u_bank_t0.u_way1`` at 400.0 ps for a target of 362.5 ps at SS. Timing passes
       at their paths.
     - r10 clock tree stage, the same in r11 and r12
   * - Static drop and workload power
     - estimates, resting on the macro's abstract and typical-only Liberty
     - r12, ``make ir-loads``; r10 sign-off run
   * - Timing model
     - no on-chip variation, and hold at the chip rests on the 0 ps minimum budgets
     - r10, r11 and r12, ``make views``

The macro comes with a typical view only, so the block's timing gives it twice the cell derate (10%), and figures that rest on it
are estimates. The misses stand in the sign-off configuration's pending list with their causes.
