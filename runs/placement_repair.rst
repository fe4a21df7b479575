Setup repair at placement (runs r2 to r4)
=========================================

Cause
-----

Run r1 (see :doc:`first_placement`) ended placement 352 ps short at SS. The
stock place stage repairs slew, capacitance and fanout only and leaves setup
to the clock tree step, so the netlist still had the x1 flops and RVT gates
that synthesis chose. The worst paths showed it: the head pointer flop of the
records (SDFHx1) drove a select tree of about 5,900 loads with a 174 ps slew,
and the parity trees behind the macros were RVT XOR gates.

Fix
---

``flow/place_repair.tcl`` now runs ``repair_timing -setup`` with ideal clocks
ahead of detailed placement, so the legalizer places what repair added. A
trial on the r1 database reached -21.7 ps in 123 s, for 0.1% more area (724
cells resized, 471 of them to a faster VT, 23 buffers, 11 clones). Run r2 took
the whole flow from a clean folder with the repair in place, on a core sized
from r1's area (see the outline table in :doc:`first_placement`).

The flow's stage reports are now skipped (``SKIP_REPORT_METRICS``), because
they took about two minutes a stage at this size. ``flow/ci_checks.tcl``
reports the timing of the placed database instead.

Results
-------

Figures at SS with ideal clocks, 5% derates and 33 ps of uncertainty, from
``flow/ci_checks.tcl`` on each run's ``3_place.odb``. The global route is a
separate session on the same database, with parasitics from the routes.

=============================  ==========  ==========  ==========  ==========
Figure                         r1          r2          r3          r4
=============================  ==========  ==========  ==========  ==========
Setup repair                   no          yes         yes         yes
Routability passes in GPL      yes         yes         no          no
WNS                            -352 ps     -22.3 ps    -17.0 ps    -17.0 ps
TNS                            -39.2 ns    -91 ps      -45 ps      -45 ps
Hold (unrepaired)              -11.8 ps    -11.9 ps    -9.5 ps     -9.5 ps
Utilization                    52.3%       52.1%                   51.8%
Placed cells                   59,994      60,057                  59,246
SLVT share                     11.9%       12.1%                   12.0%
WNS after global route                     -67.0 ps    -65.5 ps
TNS after global route                     -2.38 ns    -1.63 ns
Global route overflow                      0           0
Global route usage                         26.6%       23.1%
Wire length                                788 mm      695 mm
Global placement               310 s       327 s       217 s       216 s
=============================  ==========  ==========  ==========  ==========

Run r3 repeated r2 from its floorplan without the routability passes of
global placement. Those passes had run 28 rounds, taking the estimated
congestion from 1.42 to 1.07, yet the global route of r3 had no overflow on
any layer either, with 12% less wire and the same slack. They are therefore
off (``GPL_ROUTABILITY_DRIVEN = 0``) until detailed routing shows a need. Run
r4 is the snapshot of the flow as committed, built from a clean folder.

Global route of r2, by layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              668107        317035           47.45%             0 /  0 /  0
    M3              967015        308956           31.95%             0 /  0 /  0
    M4              741953        296107           39.91%             0 /  0 /  0
    M5              781629         45314            5.80%             0 /  0 /  0
    M6              570033        174689           30.65%             0 /  0 /  0
    M7              574930          2131            0.37%             0 /  0 /  0

Paths left for the RTL
----------------------

Repair closed the gap with sizing and VT, not with structure. After the
clock tree, hold buffers and extracted wires, the paths below will be the
first to fail, and each is a change in the RTL.

=============================  ==============================  ======  =======  ======
Start                          End                             Levels  r1       r2
=============================  ==============================  ======  =======  ======
``u_records.head``             ``u_update.first_data``,        26      -352     -19
                               ``second_set``
``u_records.head``             ``u_lookup.fe_ready_q``         30      -184     +5
``u_records.head``             ``u_update.blocked_count``      22      -267     +11
``u_lookup.restore_ckpt``      ``u_history.history``           21      -13      +5
``u_bank_t*`` macro read       ``u_lookup.p3_target``          18      -231     +7
=============================  ==============================  ======  =======  ======

* Retire (``ibp_records``, ``ibp_update``). The head pointer selects the
  oldest record through a 32-way multiplexer of about 185 bits, and the
  misprediction compare, the update word, its parity and the counters follow
  in the same cycle. Even after repair the select tree takes 406 ps of the
  1,078. The oldest record should be held in its own register, loaded when
  the head moves (the next record is known a cycle ahead), so that retire
  starts from a flop.
* Checkpoint restore (``ibp_checkpoints``). The 8-bit distance compare of all
  32 checkpoint numbers and the 224-bit restore multiplexer share one cycle.
  The redirect already spends a second cycle in P0, so the match vector can be
  registered in the first and the multiplexer used in the second.
* P2 (``ibp_table_bank``, ``ibp_provider_select``). Macro read (240 ps with
  its derate), six XOR levels of parity, tag compare, provider select and the
  46-bit target multiplexer. It meets at placement only with the repair. If it
  fails after the clock tree, the specification's fifth cycle registers the
  per-way hits in the channels.

In r2 the checkpoint flops lay mostly in the north band and the record flops
spread over the whole south band, so the record read multiplexer spanned the
block's width. The committed picture is from run r6 (see
:doc:`checkpoint_depth_24`).

What was not checked
--------------------

* Hold is unrepaired at this stage (ideal clocks), and no clock tree,
  detailed route or extraction was run.
* The global route was a trial in a scratch session. Its database is not
  part of the flow.
* The crossings check needs the final netlist of a routed database
  (``files.odb``). It was run from a scratch configuration that points at the
  placed database, see `Crossings`_.

Crossings
---------

``signoff run ... --only crossings`` stops with ``files.odb: there is no file
.../6_final.odb``, because the check reads the netlist that sign-off writes
from the routed database. A scratch copy of the configuration that names
``3_place.odb`` instead served to find the real register names. On r1 it
listed three faults:

* MBIST done and running into the TAP, and the MBIST result captured into
  ``u_tap.dr_shift_q``, had no entry.
* The draft entry ``*u_ring*`` took the snapshot data into
  ``ring_out_data`` as a synchronizer and failed.
* A chain that ends on a ``ring_clk`` flop gives a crossing into
  ``scan_out``, which is timed against ``clk_core``.

The entries in ``signoff/holme_ibp.toml`` now name the registers one by one,
with the CONTROL copy, the snapshot and the MBIST result as qualified data.
On r2 the check then found a fault of the scan stitching: chain 9 changed
clock right after ``u_ring_node.u_ack_sync.stage1_q``, so that the first
stage drove a lockup latch besides its second stage.
``flow/scan_stitch.tcl`` now moves a first stage one place earlier in its
clock group wherever it would end a chain or drive a lockup latch. On r4
the check passed all 17 items::

    PASS  crossings    17 of 17 items passed, 263 s
        note: listed with a reason, and not verified: other/rst_n, other/trst_n, other/u_ring_node*
