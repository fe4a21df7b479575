Holme-IBP production test
=========================

``holme_ibp`` is tested in two ways. Its registers are full scan, with mux-D scan flops (SDFHx1) on 16 chains between the
``scan_in`` and ``scan_out`` ports on the south edge, shifted by the tester at 100 MHz. Its ten ``fakeram_256x64`` macros are
not scanned. They are tested at speed by a March C- engine, which the tester starts and reads through the block's IEEE 1149.1
TAP. The ports and registers named here are specified in :doc:`interface`.

The chain figures below are those of release 1.4, from the scan chain description that ``make views`` wrote from the routed
database of run r19 (commit 15c4ec3). That description, ``holme_ibp_scan.json`` and ``holme_ibp_scan.txt`` among the hand-off
views, is the reference for the tester. The MBIST cycle counts come from the RTL and from the MBIST testbench run on the routed
netlist of run r9.

Scan chains
-----------

Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``. The chains are stitched after placement in sixteen vertical strips of
equal flop count. A DLLx1 lockup latch is placed wherever a chain passes from one clock net to another, which covers every
change between ``ring_clk`` and ``clk_core`` and between branches of the ``clk_core`` tree. The latch is clocked from the net of
the flop before it and is open while that clock is low, so it holds the bit for the half period in which the next flop
captures and adds no shift cycle.

.. list-table:: Chains of release 1.4 (run r19)
   :header-rows: 1

   * - Chain
     - Scan flops
     - Lockup latches
     - ``ring_clk`` flops
     - Clock at ``scan_in``
     - ``scan_out``
   * - 0
     - 1,042
     - 25
     - 0
     - ``clk_core``
     - true
   * - 1
     - 1,043
     - 57
     - 0
     - ``clk_core``
     - inverted
   * - 2
     - 1,043
     - 57
     - 0
     - ``clk_core``
     - inverted
   * - 3
     - 1,043
     - 57
     - 0
     - ``clk_core``
     - inverted
   * - 4
     - 1,043
     - 57
     - 0
     - ``clk_core``
     - inverted
   * - 5
     - 1,042
     - 57
     - 0
     - ``clk_core``
     - true
   * - 6
     - 1,043
     - 60
     - 0
     - ``clk_core``
     - inverted
   * - 7
     - 1,043
     - 62
     - 12
     - ``ring_clk``
     - inverted
   * - 8
     - 1,043
     - 66
     - 51
     - ``ring_clk``
     - inverted
   * - 9
     - 1,043
     - 64
     - 10
     - ``ring_clk``
     - inverted
   * - 10
     - 1,042
     - 65
     - 0
     - ``clk_core``
     - true
   * - 11
     - 1,043
     - 64
     - 2
     - ``clk_core``
     - inverted
   * - 12
     - 1,043
     - 63
     - 0
     - ``clk_core``
     - inverted
   * - 13
     - 1,043
     - 61
     - 0
     - ``clk_core``
     - inverted
   * - 14
     - 1,043
     - 58
     - 0
     - ``clk_core``
     - inverted
   * - 15
     - 1,043
     - 37
     - 0
     - ``clk_core``
     - inverted
   * - all
     - 16,685
     - 910
     - 75
     -
     -

Every scan flop passes its bit on from its QN output, so each flop inverts, and a chain with an odd number of flops delivers
the complement of ``scan_in`` at ``scan_out``. Lockup latches do not invert, and no chain has an inverter. Chains 7, 8 and 9
begin with the ring node's ``ring_clk`` flops and continue on ``clk_core`` after a lockup latch, and chain 11 passes through two
``ring_clk`` flops. Every chain ends on a ``clk_core`` flop.

The 66 registers of the block that are not scanned are the 62 flops of the TAP (``u_tap``), which ``trst_n`` holds in reset
during scan, and the two flops of each reset synchronizer with an asynchronous clear (``u_core_reset``, ``u_ring_reset``), which
``test_mode`` bypasses. The ring reset's ``clk_core`` synchronizer (``u_ring_reset_core``) has plain flops, which are scanned. In
``test_mode`` its input is held high and the ``clk_core`` copies of ``CONTROL`` and of the snapshot take ``rst_n`` in its
place, so ``ring_rst_n`` reaches only ``ring_clk`` registers there.
The macros are covered by MBIST.

Scan protocol
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Shift
     - Capture
   * - ``test_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``trst_n``
     - 0
     - 0
   * - ``clk_core``, ``ring_clk``
     - one 100 MHz tester clock, in phase
     - a pulse of either, never of both
   * - ``rst_n``, ``ring_rst_n``
     - 1
     - steady around every pulse
   * - ``tck``
     - free
     - free

In shift the tester drives ``clk_core`` and ``ring_clk`` in phase from one 100 MHz clock, so chains 7, 8 and 9 shift from one
domain into the other through their lockup latches. A load or unload takes 1,043 cycles (10.43 us), the length of the longest
chain. In capture each pulse clocks one domain, because paths between ``clk_core`` and ``ring_clk`` are not timed at the test
clock.

``test_mode`` bypasses the reset synchronizers, so ``rst_n`` and ``ring_rst_n`` reach the logic behind them directly. That
logic resets synchronously, since the scan flops have no reset pin, and a low reset during a capture pulse is captured like
any other input. Both resets must be steady around every capture pulse, because in test mode each also reaches the ready and
valid outputs that it gates, a path that the test constraints leave untimed. ``trst_n`` is held low, which keeps the TAP in
Test-Logic-Reset with ``MBIST_CTRL.start`` clear, so the MBIST engine stays idle and the unscanned TAP flops stay constant.

Every clock gate (72 ICGx1 cells in run r9) takes ``scan_en`` on its test enable. In shift every gated register is therefore
clocked, and in capture each gate follows its functional enable.

The test constraints give every input, ``scan_in`` included, 50% of the 10 ns period, so it may change from the rising edge
of its clock until 5 ns after it. Every output, ``scan_out`` included, is valid from 5 ns after a rising edge until the next one.
Both budgets count from the mean arrival of the clock at the block's registers. Each scan port is timed against the clock of
the register at its end of the chain, so ``scan_in[7]``, ``scan_in[8]`` and ``scan_in[9]`` are timed against ``ring_clk``. The
scan testbench changes ``scan_in`` 1 ns after the falling edge and samples ``scan_out`` 1 ns before the rising edge. On the
routed netlist of run r9 it shifted 4,160 cycles through all 16 chains without a mismatch, from each of three starting states
(``make scan-sim``). The hand-off views hold the constraints of shift and capture as signed off, as ``holme_ibp_shift.sdc``
and ``holme_ibp_capture.sdc``.

Scan enable
~~~~~~~~~~~

``scan_en`` falls after the last shift edge of a load and rises after the capture pulse, before the first shift edge of the
unload. It reaches the SE pin of every scan flop and the test enable of all 72 clock gates through a buffer tree. Shift mode
leaves ``scan_en`` free and times both changes with the tester's budget above, with ``clk_core`` and ``ring_clk`` in phase: a
change from 0 to 5 ns after a rising edge, against the next rising edge 10 ns after that edge. Capture holds it low. The flow
times the same paths with a multicycle of nine ``clk_core`` periods at 900 MHz, which assumes at least 10 ns (9 x 1.111 ns) from
the change to the next rising edge. The tester keeps both rules, with times counted from the mean clock arrival at the registers
like every other budget:

.. list-table::
   :header-rows: 1

   * - Change of ``scan_en``
     - After the edge before it
     - Before the edge after it
   * - fall, load to capture
     - 0 to 5 ns after the last shift edge
     - at least 10 ns before the capture edge
   * - rise, capture to unload
     - 0 to 5 ns after the capture edge
     - at least 10 ns before the first unload edge

The cycle in which ``scan_en`` changes therefore lasts 10 to 15 ns, and a tester that changes it at the rising edge keeps the
10 ns period. The distance to the next edge holds for ``ring_clk`` as well as for ``clk_core``.

.. list-table:: ``scan_en`` in shift, run r13 (OpenROAD on the routed database and its extraction)
   :header-rows: 1

   * - Check
     - SS
     - FF
     - Worst endpoint
   * - setup, scan flops on ``clk_core``
     - +3.610 ns
     - +4.118 ns
     - ``u_checkpoints.entry_history[1415]`` SE
   * - setup, clock gates
     - +3.706 ns
     - +4.225 ns
     - ``u_checkpoints.g_entry[17]`` and ``[18]``, SE of the ICG
   * - setup, scan flops on ``ring_clk``
     - +4.344 ns
     - +4.653 ns
     - ``u_ring_node.control_q[0]``, ``u_ring_node.snapshot_request_q`` SE
   * - hold, scan flops on ``clk_core``
     - +0.135 ns
     - +0.061 ns
     - ``u_lookup.bank_tag[4]`` SE
   * - hold, scan flops on ``ring_clk``
     - +0.075 ns
     - +0.032 ns
     - ``u_ring_node.ring_out_data[27]`` SE
   * - hold, clock gates
     - +0.410 ns
     - +0.218 ns
     - ``u_counters.g_counter[11]``, SE of the ICG

At SS a change reaches the last SE pin 1.19 ns after the port, through a hold buffer, an input buffer and eight buffers of the
tree, so 3.6 ns of the 5 ns that the tester may leave before the next edge are margin. Hold is checked at the edge at which
``scan_en`` changes, with the change at 0 ns. The scan flops of ``ring_clk`` on chains 7, 8 and 9 are reached from a
``clk_core`` port. Shift times them in phase with ``clk_core``, as the tester runs both clocks, whereas capture treats the two
clocks as unrelated and would bound that crossing by one ``clk_core`` period, which the tree alone exceeds. That is why the
enable is left free in shift and held in capture.

The scan testbench makes one load, capture and unload on the routed netlist. It drops ``scan_en`` 1 ns after the last of 2,080
load edges, pulses ``clk_core`` alone 10 ns later, raises ``scan_en`` 1 ns after the capture edge and gives the first unload
edge 10 ns after that, while it shifts in the second half of its stream. It checks every bit shifted through after the load and
after the unload as before, counts the captured bits that differ from the loaded ones, and fails if the capture changed none.
At every change of ``scan_en`` it asserts the flow's relation: at least 0.5 ns after the last rising edge of ``clk_core`` at the
port, which is later than the mean clock arrival at the registers, and at least 9.999 ns before the next one. With
``+scan_en_lead_ns=6`` the capture edge comes 6 ns after the fall, and the testbench reports both changes and ``SCAN FAIL``.
On the routed netlist of run r13 the cycle passed from each of three starting states, with 1,832 or 1,833 captured bits
differing from the load (the macros' read data depends on the starting state).

Scan description
----------------

``make views`` writes the chain description of the routed block beside the other hand-off views, as ``holme_ibp_scan.json``
with a short summary in ``holme_ibp_scan.txt``. Both are generated by ``scripts/scan_description.py`` from the netlist ``holme_ibp.v``
of the same views. The generator follows every chain from ``scan_in`` to ``scan_out`` through buffers and inverters and traces
the clock of each cell back through the clock tree and clock gates to its port. It writes nothing and stops with an error when
a chain is broken, a scan flop is on no chain, a cell's clock does not come from ``clk_core`` or ``ring_clk``, or a scan flop's
enable does not come from ``scan_en``.

.. list-table:: Fields of the description
   :header-rows: 1
   :widths: 26 74

   * - Field
     - Contents
   * - ``source``
     - the database that the netlist was written from
   * - ``shift``, ``capture``
     - the port values of the protocol above
   * - ``scan_flop_output``
     - ``QN``, the inverting output that every scan flop drives the chain from
   * - ``unscanned``
     - registers on no chain, counted by unit and cell
   * - ``chains[].scan_in``, ``scan_out``
     - the chain's ports
   * - ``chains[].length``
     - scan flops on the chain, which is the number of shift cycles
   * - ``chains[].scan_out_inverted``
     - true when ``scan_out`` delivers the complement of the bit shifted in
   * - ``chains[].lockup_latches``
     - name, ``position`` in the cell order, ``after_flop`` (shift position of the flop before it) and clock of each latch
   * - ``chains[].segments``
     - runs of flops on one clock between lockup latches: clock, active edge, first and last shift position and length
   * - ``chains[].cells``
     - every flop and latch from ``scan_in`` to ``scan_out`` in order, with its cell, clock, active edge or open phase, and
       ``inverted`` when it holds the complement of the bit applied at ``scan_in``

Shift position 0 is the flop nearest ``scan_in``. After a load of *L* cycles, counted from 0, the flop at shift position *k*
holds the bit applied in cycle *L* - 1 - *k*, complemented where its ``inverted`` field is true.

MBIST
-----

The engine (``u_mbist``) runs March C- on the ten macros in parallel at ``clk_core``, one operation a cycle, through the collars
in front of every macro input. It is started and read through the TAP, whose instruction register is 4 bits long and captures
``0b0001``.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 10 18 10 62

   * - Code
     - Instruction
     - Length
     - Data register
   * - 0x1
     - ``IDCODE``
     - 32
     - ``0x1B1D0001``, captured in Capture-DR. Test-Logic-Reset selects it
   * - 0x8
     - ``MBIST_CTRL``
     - 1
     - ``start``. Capture-DR loads its value and Update-DR sets it
   * - 0x9
     - ``MBIST_STATUS``
     - 24
     - read only, see below
   * - any other
     - ``BYPASS``
     - 1
     - captures 0

.. list-table:: ``MBIST_STATUS``
   :header-rows: 1
   :widths: 10 22 68

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``done``
     - the march has ended
   * - 10:1
     - ``fail``
     - bit 1 + *m* is set when a read of macro *m* returned a wrong word
   * - 18:11
     - first failing address
     - address of the first read that failed
   * - 22:19
     - first failing macro
     - the lowest macro number among those that failed that read
   * - 23
     - ``running``
     - high from the start of the drain until ``done``, and read as 0 once ``done`` is seen

The status reaches ``tck`` through two-flop synchronizers, and bits 22:1 read zero until ``done`` has arrived there, so the
failure fields are valid in any word with ``done`` set. ``running`` falls on the ``clk_core`` edge on which ``done`` rises, and
the two bits can pass the synchronizers on different ``tck`` edges, so ``running`` is captured only while the synchronized
``done`` is clear. A read never has bits 23 and 0 both set. A read at the end of a run can return ``0x000000`` once, when
``running`` has gone and ``done`` is not yet seen, and the tester then reads again. A clean pass reads ``0x000001``. ``rst_n``
clears ``done`` and the failure fields together, while the synchronized ``done`` can stay set for three more ``tck`` rising
edges, so a read whose Capture-DR falls from the fall of ``rst_n`` to the third rising edge of ``tck`` after it is not valid. The MBIST testbench's bad input, a macro
5 that inverts bit 17 on reads of address 0x5A, reads ``0x2AD041``: ``done`` 1, ``fail`` 0x020, address 0x5A and macro 5.

.. list-table:: Macro numbers
   :header-rows: 1

   * - Macro
     - Table and way
     - Instance
   * - 0, 1
     - base, ways 0 and 1
     - ``u_bank_t0.u_way0``, ``u_bank_t0.u_way1``
   * - 2, 3
     - T1, ways 0 and 1
     - ``u_bank_t1.u_way0``, ``u_bank_t1.u_way1``
   * - 4, 5
     - T2, ways 0 and 1
     - ``u_bank_t2.u_way0``, ``u_bank_t2.u_way1``
   * - 6, 7
     - T3, ways 0 and 1
     - ``u_bank_t3.u_way0``, ``u_bank_t3.u_way1``
   * - 8, 9
     - T4, ways 0 and 1
     - ``u_bank_t4.u_way0``, ``u_bank_t4.u_way1``

TAP sequences
~~~~~~~~~~~~~

Instructions and data shift in at ``tdi`` least significant bit first. ``tdo`` changes on the rising edge of ``tck``, so each
bit is read before the rising edge that shifts in the next. The chip-level TAP retimes ``tdo`` to the falling edge at the
device pins. Each count below is of ``tck`` rising edges, starting and ending in Run-Test/Idle.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Step
     - ``tms``
     - TCK cycles
   * - Test-Logic-Reset, then Run-Test/Idle
     - 1, 1, 1, 1, 1, 0
     - 6
   * - instruction scan
     - 1, 1, 0, 0, four shift cycles with 1 on the last, 1, 0
     - 10
   * - data scan of *n* bits
     - 1, 0, 0, *n* shift cycles with 1 on the last, 1, 0
     - *n* + 5
   * - start: ``MBIST_CTRL``, then a data scan of 1 with ``tdi`` 1
     -
     - 16
   * - select ``MBIST_STATUS``
     -
     - 10
   * - one status read
     -
     - 29
   * - end: ``MBIST_CTRL``, then a data scan of 1 with ``tdi`` 0
     -
     - 16

``start`` is set at the last rising edge of its data scan, the one that leaves Update-DR. The tester then selects
``MBIST_STATUS`` and reads it until ``done`` is set. A read captures the status at its third rising edge.

Run length
~~~~~~~~~~

With the block idle when ``start`` is set, the run takes 2,568 ``clk_core`` cycles, 2.85 us at 900 MHz:

.. list-table::
   :header-rows: 1

   * - Interval
     - ``clk_core`` cycles
   * - ``start`` through the synchronizer into ``clk_core``
     - 2
   * - enable, drain and the first macro access
     - 5
   * - March C-, first macro access to last, 256 + 4 x 512 + 256
     - 2,560
   * - last access to ``done``
     - 1
   * - total
     - 2,568

The counts were taken from the engine's registers in the MBIST testbench on the routed netlist of run r9, which runs
``clk_core`` at 1.112 ns and ``tck`` at 20 ns. ``done`` rose there 142 TCK cycles after the edge that set ``start``. The
testbench polls, and its sixth status read, the first whose Capture-DR came after ``done`` had passed the synchronizer, returned
``0x000001``, 200 TCK cycles after the start's instruction scan began. Every macro word was read five times and written five
times. A tester that reads the status only once must place that read's Capture-DR at least 145 TCK cycles after the edge that
set ``start``, with ``tck`` at 50 MHz and ``clk_core`` at 900 MHz, and leave a margin for requests in flight.

Requests that the block had accepted before the start finish and are answered, and an update still pending writes first, so a
busy block adds those cycles before the first macro access.

Writing 0 to ``start`` ends MBIST. The initialization sweep then writes every set of every macro empty in 256 cycles, and the
readies rise in the cycle after the last write, 260 ``clk_core`` cycles after ``start`` fell in the same run. The status holds
until ``start`` is set again, which clears it, so a second run needs ``start`` cleared and set again.

Conditions during MBIST
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Port
     - Held
   * - ``clk_core``
     - running at 900 MHz, the rate at which the mbist constraints time the engine and the collars
   * - ``tck``
     - running during the scans. It may stop in Run-Test/Idle between them
   * - ``test_mode``, ``scan_en``
     - 0
   * - ``trst_n``
     - 1. A low ``trst_n`` clears ``start``, which stops the engine and runs the sweep
   * - ``rst_n``
     - 1. A low ``rst_n`` stops the engine and clears the status. With ``start`` still set, MBIST starts again after the reset
   * - ``ring_clk``, ``ring_rst_n``
     - free. The ring node goes on working
   * - ``fe_*``, ``rt_*``, ``pf_ready``
     - free. The block holds ``fe_ready``, ``fe_redirect_ready`` and ``rt_ready`` low from the start until the sweep after the
       run, as described under MBIST in :doc:`interface`
   * - ``fill_in_*``
     - free. The fill bus passes with its usual two cycles

Testbench runs
--------------

The self-checking testbench drives ``holme_ibp`` at its ports and checks every answer, prefetch line, ready and ring
packet against the reference model and the rules of :doc:`interface`. Sign-off runs it once for each row below, with
``+period_ns=1.111``. A run takes one test or several separated by commas. Each test after the first starts from a reset of
``rst_n``, with ``CONTROL`` written back to its reset value first where a test left it changed, since the core reset keeps it.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - ``+test``
     - Checks
   * - ``workload``
     - sustained lookups with a retire every eight cycles, the throughput and latency figures and the activity for power
   * - ``full_rate``
     - a lookup in every cycle for 2,000 cycles
   * - ``redirect,records``
     - redirects after every kind, held and lost checkpoints, squashes at every offset, and the record queue filled
   * - ``reset,resets,control_resets``
     - each reset alone in mid-traffic, fill beats across ``rst_n``, ``CONTROL`` kept in both domains through ``rst_n``
       and returned to its reset value by ``ring_rst_n``, ``CONTROL`` written before and during ``rst_n`` field by field,
       and an access in the first cycle after each reset
   * - ``update,stale,throttle,aging``
     - useful bits, stale records, and the throttle and aging of each tagged table
   * - ``prefetch,ring``
     - the prefetch filter and queue, ``CONTROL.prefetch_conf0_only``, ring registers and event counters
   * - ``mbist,tap``
     - MBIST passes through the TAP, with the block idle and under traffic, and every instruction code
   * - ``alias_tag,alias_index_low,alias_index_high``
     - pairs of branches that differ in one tag or index bit of each table
   * - ``random`` with ``+seed=1`` and ``+seed=2``
     - random traffic with redirects, mispredictions and a slow prefetch port
   * - ``snapshot_core,snapshot_cycles``
     - the cycle figures of a snapshot, and a snapshot request and ``COUNT`` reads around ``rst_n``
   * - ``snapshot_ring,snapshot_both,snapshot_traffic``
     - a snapshot request around ``ring_rst_n``, around both resets, and around each reset in mid-traffic

The reference model keeps ``CONTROL``, its core copy and the last snapshot through ``rst_n``, and returns them to their
reset values at ``ring_rst_n``. Where ``ring_rst_n`` falls in mid-traffic, the model lets the core copy change at the third
or fourth ``clk_core`` edge after the fall, and the prefetch port must agree with one of the two.

Reset tests
~~~~~~~~~~~

``reset`` runs the reset cases under generated traffic. After ``CONTROL`` is written to ``0x0000_08C5`` (prefetch clear)
and ``rst_n`` is pulsed, ``CONTROL`` must read the written value and ``pf_valid`` must stay low while trained sites make
candidates. A ``rst_n`` pulse in mid-traffic with ``prefetch_conf0_only`` set must leave confidence 1 candidates
suppressed. ``resets`` keeps ``CONTROL.allocate`` clear through a ``rst_n`` pulse with lines queued and checks the
allocation counter afterwards.

``control_resets`` writes ``CONTROL`` with one field changed from the reset value ``0x0000_08C7`` and judges the field by
its effect after the sweep, on the emptied tables. The write is made before ``rst_n`` falls, once its crossing has ended, or
during a reset of about eleven ``ring_clk`` cycles with the packet leaving the node in the second, sixth or tenth of them.
The last of these leaves the node one ``ring_clk`` cycle before ``rst_n`` rises. ``CONTROL`` must read the written value
after the reset.

.. list-table::
   :header-rows: 1
   :widths: 20 12 40 28

   * - Field
     - Written
     - Probe
     - Pass condition
   * - ``allocate``
     - ``0x08C6``
     - a new branch misses, is retired, and is looked up again under the same history
     - the second lookup misses
   * - ``prefetch``
     - ``0x08C5``
     - a provider of confidence 1 whose alternate lies in a line never queued
     - ``pf_valid`` stays low
   * - ``aging``
     - ``0x08C3``
     - both ways of T4 useful, then a T3 provider of confidence 2 mispredicts eight times
     - ``COUNT4`` unchanged, ``COUNT5`` up by 8
   * - ``parity_invert``
     - ``0x08CF``
     - as for ``allocate``
     - the second lookup misses
   * - ``throttle``
     - ``0x0807``
     - a new branch mispredicts twice, then is looked up under another path history
     - a hit on the second target, from the base entry alone
   * - ``blocked``
     - ``0x01C7``
     - as for ``aging``, with one misprediction
     - ``COUNT4`` up by 1, ``COUNT5`` unchanged
   * - ``prefetch_conf0_only``
     - ``0x18C7``
     - as for ``prefetch``
     - ``pf_valid`` stays low

The test then writes ``0x0000_08C6`` in the first ``ring_clk`` cycle after ``rst_n`` rises and reads it back in the next,
while a lookup held through the sweep must be accepted in the first cycle in which the readies are high. Allocation must
be off for that lookup's branch. Three rounds hold ``ring_rst_n`` after ``0x0000_08C6`` was written while a branch misses,
is retired and is looked up again, which must hit, since the core copy is back at the reset value. The write in the first
cycle after each release flips the update toggle once, together with the flip that every release makes, so the second and
third rounds meet the ring reset with the toggle at both of its values. In each round a lookup presented as ``ring_rst_n``
rises must be accepted at the next ``clk_core`` edge, and a write of ``0x0000_08C6`` in the first ``ring_clk`` cycle after the
release is read back and judged as for ``allocate``.

Snapshot tests
~~~~~~~~~~~~~~

The snapshot tests send one ring packet in every ``ring_clk`` cycle and read ``SNAPSHOT`` in every cycle that carries no
other access. Cycle *n* is the cycle in which a packet is at the node's input, as in the *Snapshots* section of
:doc:`interface`, and every edge of ``rst_n``, ``ring_rst_n`` and the core release is placed in the cycle that holds it. The
core release is the second ``clk_core`` edge after ``rst_n`` rises. Expected ``COUNT`` values are the model's counters at
an edge of the allowed cycles. In quiet tests an event may reach a copy one or two edges after the edge that takes it, and
the fifteen registers must come from one edge. Under traffic each counter is judged alone and may lag five edges, because
an allocation or a prefetch is counted later than the retire or answer at which the model counts it. Each trial stretches
one ``clk_core`` cycle by an eighth of its period, so the trials meet the synchronizers at every phase. Every ring reset is
held over at least two ``ring_clk`` rising edges.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Test
     - Stimulus
     - Pass condition
   * - ``snapshot_cycles``
     - 32 writes under a lookup of kind none in every cycle, so that ``COUNT0`` gives the edge of the copy. Every other
       write is followed by ``COUNT0`` reads in *n* + 1 to *n* + 5
     - ``SNAPSHOT`` reads 1 from *n* + 1 to *n* + 5 and 0 from *n* + 6, *n* + 7 or *n* + 8. ``COUNT`` holds the counters
       of an edge in *n* + 4 or *n* + 5, and ``COUNT0`` reads zero while ``SNAPSHOT`` reads 1
   * - ``snapshot_core``
     - ``rst_n`` falling 0.45, 1.7, 2.95 or 4.2 ns into a cycle and held three or seven cycles, after an odd and an even
       number of snapshots and a few lookups that move the counters on. A write in each cycle from three before the fall
       to two or three after the release, one trial without a write, and one with ``COUNT0`` read in every cycle
     - see the table below. Without a write, ``COUNT`` returns the last snapshot after the reset, and ``COUNT0`` returns
       it in every cycle, also as ``rst_n`` falls
   * - ``snapshot_ring``
     - ``ring_rst_n`` falling one to six cycles after the write, held 45 ns or just over two rising edges of ``ring_clk``,
       then a ``SNAPSHOT`` read, a ``COUNT0`` read or a write in the first cycle after the release. A lookup follows the
       first copy while the reset is held
     - ``SNAPSHOT`` reads 1 in *n* + 1, never again once it has read 0, and after the reset only in its first three
       cycles. ``COUNT`` reads zero after the reset, also in its first cycle. A write in the first cycle after a 45 ns
       reset raises a request, and ``COUNT`` then holds the counters of an edge from *n* + 1 to *n* + 5 of that write
   * - ``snapshot_both``
     - a write during ``rst_n`` with ``ring_rst_n`` falling while the request stands, released ring first or core first,
       and a write before ``rst_n`` that falls after the first copy
     - ``SNAPSHOT`` reads 1 from *n* + 1 until the ring reset where the write came during ``rst_n``, and 0 from the
       fourth cycle after the ring reset. ``COUNT0`` reads zero in the first cycle after the ring reset when it comes
       last, and a write just after the core release raises a request when that comes last. ``COUNT`` reads zero at
       the end
   * - ``snapshot_traffic``
     - the cases of ``snapshot_core`` and ``snapshot_ring`` under lookups, retires and prefetch
     - as in those tests, with each counter judged alone

For a write in cycle *n*, with ``rst_n`` falling in cycle *k* and the core released in cycle *m*, ``snapshot_core``
judges the first cycle *e* in which ``SNAPSHOT`` reads 0 again, and then ``COUNT``. ``SNAPSHOT`` must read 1 in *n* + 1
and must not read 1 again after *e*, and it must never read 1 in a trial without a write.

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Write
     - Allowed *e*
     - ``COUNT``
   * - in cycle *m* or later
     - *n* + 6 to *n* + 8
     - the counters of an edge in *n* + 4 or *n* + 5
   * - in *k* - 2 or earlier, the first copy made before the fall
     - *n* + 6 to *n* + 8
     - a copy made from *n* + 1 to *n* + 5 before the fall, or where *e* is *m* + 2 or later, the counters of an edge
       from *m* + 2 to *m* + 5
   * - in *k* - 1, the first copy made before or after the fall
     - *n* + 6 to *n* + 8, or *m* + 5 to *m* + 8
     - as in the row above, or as in the row below where *e* is *m* + 5 or later
   * - from *k* to *m* - 1, during the reset
     - *m* + 5 to *m* + 8
     - the counters of an edge from *m* + 2 to *m* + 5

Both resets together clear the request and its acknowledge, so ``snapshot_core`` restarts its count of snapshots there,
before the write trials of each phase and again before its trials without a write.
