Clock tree, hold repair and global route (run r7)
=================================================

Run r7 takes the placed design of commit 7a76b21 (the r6 flow and outline)
through ``make cts`` and ``make grt``. The tree stage builds the tree from the
``clk_core`` pin at the south centre with BUFx12 buffers on the M5 wire model,
hangs the macros back on the register tree, reads the constraints again with
the tree in place and repairs setup and hold at SS and FF. The global route
does no repair of its own.

Clock tree
----------

The tree builder put the 72 clock gates on a tree of their own and balanced
the register tree against it with five BUFx12 delay buffers at the root. The
latency of the ``clk_core`` registers (the ``ring_clk`` registers left out)
after hold repair and legalization:

=============================  ==============  ==============
Figure                         SS              FF
=============================  ==============  ==============
Mean insertion delay           387.6 ps        196.4 ps
Earliest to latest register    333 to 439 ps   170 to 237 ps
Port registers from the mean   -7.5 to +44.1   -2.7 to +35.7
=============================  ==============  ==============

The late port registers are the P3 answer registers (``u_lookup.pr_target``,
``pr_ckpt``, ``pr_conf``) on leaf nets 145 to 154, about 35 ps behind the
mean (read without the M5 wire model). The specification's 30 ps is missed at
both corners. No trim is applied
yet, see `What was not done`_.

Each macro clock pin hangs from the branch of the nearest ungated register
that launches its inputs, through a BUFx12 of its own at the driver of the net
it taps. The target is 50 ps ahead of the mean clock arrival of those
registers (223 to 447 of them). Nine macros came within 12 ps of their
target. ``u_bank_t0.u_way0`` stayed at 410.6 ps against 338.9, 22 ps after its
launching registers. The rounds that move a late macro up did not bring it
earlier, and why was not examined::

    clock_trim: u_bank_t0.u_way0.u_sram.u_macro clocked at 410.6 ps for a target of 338.9
    clock_trim: u_bank_t0.u_way1.u_sram.u_macro clocked at 326.6 ps for a target of 338.9
    clock_trim: u_bank_t4.u_way1.u_sram.u_macro clocked at 344.7 ps for a target of 344.1

Faults found on the way
-----------------------

* The tree builder left the clock pin of
  ``u_checkpoints.g_entry[19].u_gate.u_cell`` unconnected in every run (71 of
  72 gates in its summary), and the 232 registers behind it had no clock.
  ``flow/cts_gates.tcl`` now joins such a gate to the net of the nearest gate
  that kept its pin, and prints it.
* The first way of hanging the macros walked up from the nearest launching
  register, which for four tables was a history register, and so put six
  macros behind the history clock gate. The walk now stops at any driver that
  is not a buffer, and only ungated registers are used.
* Hanging a macro pin straight on a level-3 net added the long wire to the
  macro's edge to that trunk and made the registers below it 30 ps later.
  Each macro now has its own buffer placed at the driver of the tapped net.
* Reconnecting pins by odb and then calling ``insert_buffer`` stopped with
  EST-0104 (inconsistent parasitics). The parasitics are estimated again
  between the two.

Hold repair
-----------

Setup after the tree needed only 22 resized cells (-103.3 ps to +3.1 ps).
Hold did not close. With a hold margin of 15 ps, 14,202 endpoints violated,
and the repair stopped at the buffer limit::

    [INFO RSZ-0046] Found 14202 endpoints with hold violations.
        final |  0 | 11349 | 0 | +4.8% | -53.053 | -24518.227 | u_ring_node.snapshot_q[468]$_SDFFE_PN0P_/SI
    [INFO RSZ-0032] Inserted 11349 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

A margin of 5 ps, which the flow now uses, still left 11,084 endpoints and
ended the same way at -53.1 ps and -23.8 ns. Nearly all
are scan inputs between a register behind a clock gate and one on the
register tree. At FF the gated subtrees reach their registers at about 204 ps
and some register-tree leaves at 342 ps, so a chain that crosses from one to
the other needs 100 ps or more of delay on a single hop::

    203.85 ^ u_checkpoints.g_entry[3].stored_number[1]$_DFF_P_/CLK
    252.53 v u_lookup.request_pc[47]$_DFFE_PP_/SI       (after one hold buffer)
    341.93 ^ u_lookup.request_pc[47]$_DFFE_PP_/CLK      (leaf 118, 137 ps in its last buffer)
    -104.16  slack (VIOLATED)

``flow/cts_repair.tcl`` now reports the stop and goes on, so that the rest of
the flow can be measured. The cure is in the tree, not in more buffers: the
gated and free branches must be balanced to a few tens of picoseconds, and
the overloaded leaves split.

Global route
------------

The global route did not finish. With clock wires held to M5 to M7
(``MIN_CLK_ROUTING_LAYER = M5``), to match the wire model of the tree, the
router still had overflow after three rounds of 30 extra iterations, about 17
minutes, and the run was stopped. A second run with the platform's M4 to M7
for clocks had overflow left after its first round of 30 and was stopped in
the second, so the clock layers are not the cause, and the flow keeps M5. The router printed
no overflow figure while iterating, and its congestion report is written only
at the end, so the place of the overflow is not known. The trial route of r6,
without a tree and its 11,349 hold buffers, had no overflow at 22.8% usage.
The hold buffers, most of them in the scan paths between gated and free
branches, are the first suspect.

Results
-------

Figures from the flow session of the tree stage, with the M5 wire model.

=====================================  ==============  ==============
Figure                                 After the tree  Global route
=====================================  ==============  ==============
Setup WNS at SS                        +1.9 ps         not reached
Setup TNS at SS                        0               not reached
Hold WNS (worst corner)                -53.1 ps        not reached
Cells (taps, fill and macros aside)    64,032
Buffers among them                     19,501
Hold buffers                           11,349
SLVT share                             8.9%
Area (cells, taps and macros)          18,186 um2
Global route overflow                                  not cleared
=====================================  ==============  ==============

Read without the M5 wire model (the platform's 51 ohm/um for clock nets) the
same database gives a mean insertion delay of 408.5 ps at SS, -31.0 ps of
setup and -104.2 ps of hold, so the figures in the first column rest on the
wire model.

Stage times
-----------

Eight threads, on a machine shared with other jobs.

==========================================  ==========
Step                                        Time
==========================================  ==========
Synthesis                                   1 min 37 s
Floorplan, macros, taps and grid            1 min 5 s
Placement with scan stitching and repair    5 min 34 s
Tree (18 s), macro hang and reports         about 3 min
Setup and hold repair, legalization         about 4 min
Global route, pin access                    about 5 min
Global route, each extra iteration          about 15 s
==========================================  ==========

What was not done
-----------------

* Hold is not closed (-53 ps, about 24 ns of TNS). The tree must first
  balance the gated subtrees against the register tree.
* The port registers are not trimmed to 30 ps. A first trim moved the late
  ones one level up the tree. In that run, whose macros were also hung behind
  the history gate, the worst port register went from +41 ps to +64 ps, so
  the trim was taken out before its cause was separated.
* ``u_bank_t0.u_way0`` is clocked 22 ps after its launching registers, not
  50 ps before them.
* The global route has overflow, so no timing was read with parasitics from
  the routes, and no detailed route, extraction, GDS or sign-off run was made.
  The ``route`` and ``final`` targets of the Makefile have not been run.
