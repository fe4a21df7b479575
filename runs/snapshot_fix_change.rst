Release 1.4 snapshot fix
========================

Release 1.4 mends the snapshot handshake of the ring node through the resets, as a second metal-only change. It is made
on release 1.3's routed database, on spare cells, and the base layers stay release 1.2's.

Fault
-----

In releases 1.2 and 1.3 the snapshot request is a toggle in ``ring_clk`` (``snapshot_request_q``) and the acknowledge a
toggle in ``clk_core`` (``snapshot_ack_q``), and a request is pending while the request differs from the synchronized
acknowledge. The core reset clears the acknowledge. After an odd number of snapshots both toggles are 1, so the clear
makes the ring side see a request that nobody made, and ``SNAPSHOT`` reads 1 during the reset with no write. A
``SNAPSHOT`` write taken before the clear has crossed sets the request from the stale acknowledge to 0, which the cleared
acknowledge already equals, so the request is lost and ``SNAPSHOT`` reads 0 during the reset. A ring reset sets the
request to the synchronized acknowledge, so a request that has crossed but whose acknowledge has not is first dropped
and then raised again, and while the ring reset is held the two toggles chase each other and the counters are copied
again on every lap.

Change
------

From release 1.4 the request is a level with a return to zero. A ``SNAPSHOT`` write taken while nothing is pending
raises it, the returning acknowledge takes it down, and the ring reset takes it down. The acknowledge follows the
synchronized request and the counters are copied at each change of it, as before. In the core reset the acknowledge may
now fall with the request but no longer clears on its own, so the ring side never sees it move against the request,
and it still starts at zero because the ring reset clears the request at power-up. The behaviour is given in cycles in
the interface specification, section *Register ring*, *Snapshots*.

.. code-block:: systemverilog

   assign pending = snapshot_request_q || snapshot_ack_sync;

   if (!ring_reset_n)           snapshot_request_q <= 1'b0;
   else if (snapshot_ack_sync)  snapshot_request_q <= 1'b0;
   else if (snapshot_write)     snapshot_request_q <= 1'b1;

   if (!core_reset_n)           snapshot_ack_q <= snapshot_ack_q && snapshot_request_sync;
   else                         snapshot_ack_q <= snapshot_request_sync;

A first version cleared the acknowledge in the core reset as releases 1.2 and 1.3 do. The review of the plan showed
that a core reset shorter than about two ``ring_clk`` cycles then lowers the acknowledge for so short a time that the
ring side can see it fall and rise again, so ``SNAPSHOT`` read 1, 0, 1 after one write (doc/design_review.rst, release
1.4). Holding the acknowledge outright instead left it unknown after power-up, and the four-state check failed on
``ring_out_data`` 500 ns into its run; letting it fall with the request passes that check.

The RTL change is ``eco/snapshot_fix.patch``, applied on top of ``eco/metal1.patch`` to a copy of the sources
(``make snapshot-fix-src``).

Gates
-----

In release 1.3's routed netlist the request flop's D comes from an AOI21 and OA211 around the synchronized
acknowledge, the pending bit from an XNOR of the request and the synchronized acknowledge, and the acknowledge flop's D
from a NOR2 of the inverted synchronized request and the core reset. The change drives these three nets from spares in
``ring1``, 3 to 6 um from the flops, and ``ring0``. All five are RVT combinational spares, so no spare register is used
and the scan chains are untouched.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Spare
     - Inputs
     - Output
   * - ``spare_ring1_nand2_1``
     - ``_39400_`` (ring reset released), ``_16677_`` (acknowledge's synchronized copy, inverted)
     - new net, low when the request may stand
   * - ``spare_ring1_nor2_1``
     - ``_42887_`` (``SNAPSHOT`` write), ``u_ring_node.snapshot_request_q``
     - new net, low when the request is raised or held
   * - ``spare_ring1_aoi21_0``
     - both new nets (A1 and A2 on the second)
     - ``_16725_``, the request flop's D, taken from ``_73057_``
   * - ``spare_ring0_ao22_0``
     - ``_00140_`` (request, inverted), ``_16677_``, B1 and B2 on the tie
     - ``_19676_``, not pending, taken from ``_44438_``
   * - ``spare_ring1_aoi22_0``
     - ``net9922`` (core reset, active high) and ``_00094_`` (acknowledge, inverted) on A, ``_16681_`` (synchronized
       request, inverted) on B1 and B2
     - ``_16771_``, the acknowledge flop's D, taken from ``_73852_``

Plan
----

The change moves pins on 16 nets: the two new ones, the three whose driver changes (``_16725_``, ``_19676_``,
``_16771_``), the eight that gain loads (``_39400_``, ``_16677_``, ``_42887_``, ``_00140_``, ``u_ring_node.snapshot_request_q``,
``net9922``, ``_00094_``, ``_16681_``) and the three tie nets of ``ring1`` and ``ring0`` that lose loads. The bound set
before the first route is 20 rerouted nets, which leaves room for nets that the router forces, each to be listed with
its reason.

The new ``ring_clk`` paths run from a ring node flop, or from the ``ring_in_addr`` inputs through the address decode,
into the request flop, or through the pending bit and the read multiplexer into the packet stage's data registers, with
a 5 ns period. In release 1.3 the tightest of them had 1.67 ns of setup slack at SS and 17.9 ps of hold slack at FF, on
the scan input of the acknowledge synchronizer. The new ``clk_core`` path runs from the request synchronizer through one
gate into the acknowledge flop. The copy enable on the 480 snapshot registers is not changed, so the critical paths of
release 1.3 (setup +22.2 ps at SS, hold +6.6 ps at FF) are not on the change. Scan and ``test_mode`` see the same flops
and chains as release 1.3.

Trials
------

Both trials ran ``make snapshot-fix RUN=t1 NUM_CORES=6`` on a copy of run r18's build, where release 1.3's routed
database is the released one, with nothing upstream rebuilt.

The first trial had the first mapping (four spares, the acknowledge still cleared in the core reset). It routed 11 nets
in one round (pin access about 12 minutes, detailed route 28 minutes, 50 violations to 0 in two passes). Its sign-off
(``signoff run signoff/holme_ibp_snapshot_fix.toml -D run=t1 -j 6``) ended
``SIGNOFF FAIL holme_ibp_snapshot_fix (not signed off): 29 passed; failed: record``, the record check failing because only a
``--record`` run writes the configuration's rows. Frozen, goals (0 cells added, removed, moved or resized, 11 nets
rerouted against 20), equivalence, crossings, routing, DRC and LVS passed, with setup +22.2 ps at SS and hold +6.6 ps at
FF. ``make snapshot-fix-checks RUN=t1`` passed: scan shift through all 16 chains, MBIST through the TAP, the layout
figures, IR drop (2.71% and 2.01% at the full-rate load), the four-state check, the views, and the comparisons, with the
GDS differing from release 1.3 on M1 to M6 and V1 to V5 and from release 1.2 on M1 to M7 and V1 to V6 alone, and both
bad inputs failing. That trial's bench ran on a testbench that was being edited at the time, so it judges nothing.

The second trial has the mapping as committed. ``eco/snapshot_fix_change.tcl`` used five spares and moved the pins of
16 nets, and one route round of 26 minutes routed them with no net released and no violation.

.. list-table:: New paths, worst slack in ps (setup at SS, hold at FF), placement estimates and extracted routes
   :header-rows: 1

   * - Through
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``spare_ring1_nand2_1``, ring reset
     - +4,698.9
     - +4,694.1
     - +66.8
     - +72.9
   * - ``spare_ring1_nand2_1``, acknowledge copy
     - +4,749.4
     - +4,742.8
     - +49.2
     - +57.5
   * - ``spare_ring1_nor2_1``, write
     - +1,793.9
     - +1,787.1
     - +68.0
     - +71.0
   * - ``spare_ring1_nor2_1``, request
     - +4,610.8
     - +4,610.8
     - +112.1
     - +111.8
   * - ``spare_ring0_ao22_0``, request
     - +4,393.1
     - +4,405.5
     - +114.6
     - +110.9
   * - ``spare_ring0_ao22_0``, acknowledge copy
     - +4,386.2
     - +4,389.8
     - +112.9
     - +115.8
   * - ``spare_ring1_aoi22_0``, core reset
     - +691.6
     - +703.8
     - +98.6
     - +94.5
   * - ``spare_ring1_aoi22_0``, acknowledge
     - +921.5
     - +919.2
     - +38.7
     - +39.7
   * - ``spare_ring1_aoi22_0``, synchronized request
     - +911.5
     - +908.6
     - +43.3
     - +44.5

The finish step read setup +22.2 ps and hold +2.6 ps over the whole design on its own extraction, as release 1.3's
finish step does. The second trial's sign-off was started (``--out build/signoff-t1-sf2``) and had not ended when this
record was written, and its project checks have not run.

Pin-access scan
---------------

On release 1.3's held design of r18's first round, ``eco/pin_access_scan.tcl`` ran pin access once (about 13 minutes at
6 threads on a loaded machine) and released exactly net12721, net12899 and net12918, the nets that r18's rounds released
one at a time. One route round at 12 threads with them took 33.6 minutes and wrote a ``6_0_metal1_routed.def`` with the
same bytes as r18's, and the finish, report and GDS steps gave the same database, DEF and netlist (the GDS differs only in
its date stamps). In these pins' cases the held wire ends exactly on the edge of the detailed route's first-pass window
and touches the pin there, while every access point of the pin lies in the next window.
