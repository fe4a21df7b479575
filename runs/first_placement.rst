First placement of the RTL (run r1)
===================================

Run r1 took the RTL of commit e12e130 (``CKPT_DEPTH`` 32, ``NUM_CORES`` 8)
through synthesis, floorplan and placement with the phase 1 flow. The core
was sized from the synthesized area with an allowance for scan and repair, at
233.55 by 146.07 um. Placement repaired slew, capacitance and fanout only,
which is the stock place stage.

Size
----

================================================  ==========  ===========
Quantity                                          Synthesis   Placement
================================================  ==========  ===========
Standard cells                                    57,739      59,994
Buffers among them                                4,585
Inverters among them                              6,091
Logic cells (no buffers, ties or macros)          53,152
Flip-flops                                        17,959      17,959
Scan flops (the TAP and reset synchronizers out)              17,893
Clock gates                                       80          80
Taps and endcaps                                              4,132
Macros                                            10          10
Cell area                                         9,134 um2   10,700 um2
================================================  ==========  ===========

The placed count leaves out taps, endcaps and macros, as sign-off counts it.
A hierarchical synthesis of the same RTL, made only to count cells by unit,
shows where the cells lie against the estimate of the specification.

=====================  ======  =======  =========
Unit                   Cells   Flops    Estimate
=====================  ======  =======  =========
``u_records``          20,706  5,930    9,800
``u_checkpoints``      14,386  7,469    12,500
``u_prefetch``         5,097   864
``u_ring_node``        3,351   560
``u_lookup``, banks    7,279   1,030    8,000
``u_counters``         2,567   480
``u_update``           2,267   238
``u_fill``             2,116   1,058    1,200
``u_history``          1,968   224
=====================  ======  =======  =========

The records take twice their estimate, because each of the 32 entries is read
through a 32-way multiplexer of about 185 bits and compared for stale marking.
The prefetch filter (16 lines of 42 bits, each compared with every candidate)
is as large as the estimate for history, update and prefetch together. Every
DFFHQN flop and SDFH scan flop in the kit has only QN, so about a third of the
flops carry an inverter (the fill bus stages alone have 1,058).

Checkpoint depth
----------------

A checkpoint costs about 450 cells (233 flops, its clock gate and its share of
the restore multiplexer), a little more than the 390 of the estimate. With
about 9,000 cells still to come from the clock tree, scan-shift and
macro-input hold buffers and repair, 50,000 cells would need about 41,000 at
placement. The table gives the placed count of run r2 scaled by depth.

============  ============  ===================
CKPT_DEPTH    Placed        With 9,000 to come
============  ============  ===================
24            about 56,500  about 65,500
32 (r2)       60,057        about 69,000
40            about 63,700  about 72,700
============  ============  ===================

The nearest to 50,000 is 24, the lowest depth allowed, which still leaves the
block about 30% over the estimate. The excess lies in the records and the
prefetch filter, not in the checkpoints. Commit c64f899 then set the depth
to 24 and reworked the records, and run r5 placed 48,839 cells, about 58,000
with the allowance (see :doc:`checkpoint_depth_24`).

Timing
------

With ideal clocks at SS, 5% derates and 33 ps of uncertainty, the flow's own
report showed ``-2,076 ps`` on ``ring_out_valid``. That path ran from
``test_mode`` through the reset bypass and was bounded by the clock-domain
``set_max_delay`` against a 2.5 ns output delay. It exists only in test mode,
so the flow constraints now hold ``test_mode`` at 0 (see `Constraints`_).
Read with that change, r1 had these figures::

    tns max -39204.93
    wns max -352.26
    worst slack min -11.75

277 endpoints failed. Nearly all failing paths fall into two groups.

======================================  ================================  ======  ======
Start                                   End                               Levels  Slack
======================================  ================================  ======  ======
``u_records.head[1]``                   ``u_update.first_data[0]``        25      -352
``u_records.head[1]``                   ``u_update.mispredict_count[10]`` 26      -302
``u_records.head[1]``                   ``u_update.blocked_count[6]``     25      -267
``u_records.head[1]``                   ``events_q[4]``                   22      -216
``u_records.head[1]``                   ``u_lookup.fe_ready_q``           26      -184
``u_records.head[1]``                   ``u_records.live[31]``            25      -146
``u_bank_t2.u_way1.u_sram.u_macro``     ``u_lookup.p3_target[7]``         20      -231
``u_bank_t3.u_way1.u_sram.u_macro``     ``u_lookup.p3_alternate_target``  20      -85
======================================  ================================  ======  ======

The first group is the retire stage. The 5-bit head pointer selects the
oldest record through a 32-way multiplexer of about 185 bits, the record's
target is compared with ``rt_target`` to find a misprediction, and the update
word, its parity and the counters follow in the same cycle. The head flop
(SDFHx1) drives a select tree of about 5,900 loads spread over the south band,
which takes six buffer levels::

    125.6  ^ u_records.head[1]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
    734.2  ^ place13851/Y (BUFx3_ASAP7_75t_L)      select tree, 6 levels
    889.5  v _65623_/Y (AND2x2_ASAP7_75t_SL)       32-way mux
   1080.1  ^ place9696/Y (BUFx6f_ASAP7_75t_L)      target compare
   1390.6  ^ u_update.first_data[0]$_DFF_P_/D      update word and parity
   -352.3    slack (VIOLATED)

The second group is P2. The macro's read (240 ps at SS with its 10% derate)
feeds a six-level XOR tree for parity, the tag compare, the hit select and
the 46-bit target multiplexer. Its XOR gates were RVT from synthesis.

Congestion
----------

The routability passes of global placement brought the estimated congestion
from 1.42 to about 1.08 (weighted top tiles), with 1.9% of the tiles over
capacity at the end. The picture of the placement showed the checkpoint flops
split between the north band and the middle of the south band, and the record
flops spread across the whole south band, so the record read multiplexer
spans the block's width.

Constraints
-----------

Three faults in the constraints showed on the real netlist:

* The functional case value on the MBIST enable named ``*mbist_enable_q*``,
  but synthesis names that flop after its output, ``u_mbist.mbist_enable``.
  The pattern now follows the netlist, and the early run found it.
* With ``test_mode`` free in the flow, the reset bypass was timed at
  1.111 ns into the gated ready and valid outputs and across the clock
  domains. The flow SDC now holds it at 0, and the multicycle on
  ``test_mode`` went with it.
* In shift and capture the same bypass makes ``rst_n`` and ``ring_rst_n``
  reach the ready and valid outputs without a register, against 5 ns in and
  5 ns out. At placement it missed by up to 403 ps (``fe_redirect_ready``).
  The test port constraints now cut these port-to-port paths, with the
  reason that the tester holds both resets steady.

The multicycle on ``scan_en`` (setup 9, hold 8) stays in the flow SDC. Without
it, the SE pins failed by up to 534 ps, because the scan enable tree to about
18,000 pins takes about 1 ns at SS.

Outline
-------

The area measured at r1 set the outline for runs r2 to r4 at 234.36 by
146.34 um (868 x 0.27 um by 542 rows), which placed r2 at 52.1%. The RTL then
moved to ``CKPT_DEPTH`` 24, and the outline was derived again from run r5
(see :doc:`checkpoint_depth_24`).
