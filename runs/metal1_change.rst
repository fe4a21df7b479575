Release 1.3 change on spare cells
=================================

Release 1.3 adds ``CONTROL.prefetch_conf0_only`` (bit 12) to release 1.2 in the metal and via layers alone. The RTL, model and
testbench change is ``eco/metal1.patch``, applied by ``make metal1-src`` to copies in ``build/metal1/src``, and the layout
change is the flow variant ``metal1``, made by ``make metal1`` from the base variant's ``6_final.odb``:

#. ``eco/metal1_change.tcl`` connects 15 spare cells and reads the new paths' timing on placement estimates, then writes the
   patched database and its DEF with the wires of the 29 changed nets destroyed.
#. ``eco/metal1_hold.py`` writes that DEF again with the wiring of every other net marked FIXED, which the detailed route
   checks the new wires against but neither takes up nor writes back. ``eco/metal1_route.tcl`` reads it in a scratch database
   and routes the changed nets, with the held nets special while the global route runs, so that it gives guides to the
   changed nets alone. A held net that a new wire runs into at the end of the detailed route, or whose pin stops it without
   an access point (DRT-1231), is released: the next round routes it with the changed nets.
#. ``eco/metal1_wires.py`` and ``eco/metal1_finish.tcl`` put the new wires into the patched database, which becomes the
   variant's ``6_1_fill.odb``. The flow's ``do-6_report`` and ``do-gds`` steps follow.

Three ways of routing came first, each on a copy of run r16's build:

- In the routed database itself, after an incremental global route, the detailed route stopped twice at scan-enable pins of
  untouched flops without an access point (DRT-1231), 29 to 89 violations appeared in its first pass, and each restart took
  ten minutes. The detailed route keeps a routed net only for its first passes and may take it up later, and on writing back
  it destroys and rewrites every net's wire that is not FIXED.
- With every other net held as special wiring in the same database, it stopped at the end with DRT-0300, on pin access
  points that the base run had stored.
- With the held nets as special wiring in a scratch database read from the DEF, the route ended clean, 30 nets were
  rerouted and the change passed every sign-off check but two: ``routing`` found 3 corner spacing violations on M2 and 11 on
  M3 between new wires and held ones, and ``drc`` 2 of rule M3.S.6 (corner-to-corner spacing). The detailed route does not
  check corner spacing against special wiring. Its figures are in the table below as the first trial.

First trial, held nets as special wiring
---------------------------------------

``make metal1`` was run in steps on a copy of run r16's build folder with commit a66357a's scripts, with 12 threads: 1.5
minutes to connect the spares, two rounds of route (6 minutes, then 3), 2 minutes to put the wires in, and 8.5 minutes for
the report and GDS. Then ``signoff run signoff/holme_ibp_metal1.toml -D run=r16 -j 8`` and the change's project checks
ran on the result.

.. code-block:: text

   metal1: 15 spares used: spare_ring1_flop_0, spare_ring1_nand2_0, spare_ring1_oai21_0, spare_ring1_inv_0,
     spare_ring1_nor2_0, spare_ring1_inv_1, spare_ring1_ao22_0, spare_prefetch2_flop_0, spare_prefetch2_nand2_0,
     spare_prefetch2_oai21_0, spare_prefetch2_inv_0, spare_prefetch2_nor2_0, spare_lookup0_inv_0, spare_lookup0_oai21_0,
     spare_lookup0_inv_1
   metal1: 58960 routed nets held, 29 to route
   violation type: Short
        srcs: net:_19699_ net:metal1_conf0_only_ring_next
        bbox = (124.3350, 10.9800) - (124.4030, 10.9980) on Layer M2
   metal1: _19699_ is to be routed again, since its wire and a new one broke a rule (short)
   metal1: 58959 routed nets held, 30 to route
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   def_nets: 149206 components before, 149206 after, 0 changed
   def_nets: SPECIALNETS equal
   def_nets: PINS equal
   def_nets: 13 new nets, 29 nets with changed connections, 30 nets rerouted
   def_nets: 0 nets rerouted that NETS.txt does not name
   gds_layers: all 217 cells below the top are equal

The first round's one violation stayed through all 64 passes: the held M2 wire of ``_19699_`` (an inverted ring address bit
in the ring node's decode) runs over the pin of ``spare_ring1_nor2_0`` that drives the ring copy's D. It is the one net that
the router forced, and the second round routed it with the 29 that the change touches.

.. list-table:: Nets routed again
   :header-rows: 1
   :widths: 30 70

   * - Nets
     - Reason
   * - 13 new nets (``metal1_*``)
     - the change's own logic
   * - ``_16736_``, ``_18018_``, ``_19550_``
     - old next states of ``candidate_valid``, ``pr_conf[0]`` and ``ring_out_data[12]``, which lose their register or gain a
       spare input
   * - ``_20058_``, ``_39400_``, ``_39930_``, ``_41082_``, ``net658``, ``net9927``
     - CONTROL read select, synchronized ring reset, inverted CONTROL write enable, inverted core-copy load,
       ``ring_in_data[12]`` and core reset, each gaining spare inputs
   * - ``spare_ring1_flop_0_qn``, ``spare_prefetch2_flop_0_qn``
     - the used spare registers' outputs, which keep their scan connection and gain loads
   * - five tie nets of ``ring1``, ``prefetch2`` and ``lookup0``
     - they lose the used spares' inputs
   * - ``_19699_`` (first trial only)
     - forced by the router: its M2 wire over the pin of ``spare_ring1_nor2_0`` shorted the new net on that pin
   * - ``net12918``, ``net12721``, ``net12899`` (second trial)
     - forced by the router: scan-enable nets whose pins had no access point while their wires were held

.. list-table:: Mask layers, release 1.2 against the first trial (layer-by-layer comparison of the two GDS files)
   :header-rows: 1
   :widths: 40 60

   * - Layers
     - Result
   * - M1 to M7, V1 to V6
     - differ: new wires and vias of the 30 routed nets (M1 only in via landing shapes)
   * - every other layer (wells, fins, gates, active, implants, LIG, LISD, V0, V7, M8, V8, M9, boundary)
     - equal, as are all 217 cell definitions and every placed cell

.. list-table:: Sign-off of the first trial against run r16 (release 1.2)
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - r16
     - First trial of the change
   * - Verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF FAIL, 27 passed; failed routing, drc, record
   * - Setup, func at SS
     - +22.2 ps
     - +21.7 ps, same path
   * - Hold, func at FF
     - +6.6 ps
     - +6.6 ps
   * - ``candidate_valid`` setup at SS
     - +157.2 ps
     - +52.2 ps
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0 (frozen and goals pass)
   * - Nets rerouted
     -
     - 30
   * - Routing
     - pass
     - 3 corner spacing violations on M2 and 11 on M3, each between a new or changed net and a held one
   * - DRC
     - pass
     - 2 of M3.S.6 (corner-to-corner spacing), at (110.62, 74.33) and (110.73, 83.87) um
   * - Equivalence with the changed RTL, RTL comparison, crossings, LVS, bench, gate simulation, coverage, mutants, IR
     - pass
     - pass
   * - Record
     - 23 of 23
     - no row for ``holme_ibp_metal1`` in runs/signoff.csv, which only a ``--record`` run writes

The setup path at SS is the same in both, ``u_lookup.p3_way_hit[9]`` to ``u_records.entry[4758]``. The net of ``_48207_``
on it, an inverter with 27 loads in the lookup, reads 32.13 fF against 31.90 fF, since a new wire runs beside it, and the
path arrives 0.5 ps later.

The change's project checks passed on the trial's database: scan shift through all 16 chains (1,042 or 1,043 flops each,
the two used spare registers still on theirs) from three starting states, MBIST through the TAP, the four-state check on
the changed RTL, the layout figures (port registers -15.0 to +16.1 ps at SS, the farthest lockup latch 3.5 um from its flop),
IR drop 2.71% VDD and 2.01% VSS at the full-rate load and 2.61% VDD at the MBIST load, and the views (every compared arc
within 5 ps at SS).

The detailed route checks corner spacing between its own wires but not against special wiring, so the held nets have to be
FIXED regular wiring, which it checks like its own.

Second trial, held nets as FIXED wiring
---------------------------------------

The scripts of commit 5092efe ran by hand on a copy of run r16's build, with 12 threads, in four route rounds of about ten
minutes each. With the wiring FIXED, the route handles every held net's pins, and it stopped in each of the first three
rounds at a scan-enable pin of an untouched flop without an access point (DRT-1231). The same pins stopped the first attempt
in the routed database; the base run had routed them. Each such net was released into the next round:

.. code-block:: text

   metal1: net12918 is to be routed again, since no access point at u_records.entry\[3950\]$_DFF_P_/SE
   metal1: net12721 is to be routed again, since no access point at u_prefetch.filter_line\[11\]\[6\]$_DFFE_PP_/SE
   metal1: net12899 is to be routed again, since no access point at u_checkpoints.entry_history\[4625\]$_DFF_P_/SE
   metal1: 58957 routed nets held as FIXED, 32 to route
   [INFO DRT-0199]   Number of violations = 252.        (first pass of the fourth round)
   [INFO DRT-0199]   Number of violations = 0.
   metal1: 32 nets routed, 3 of them released
   [INFO ANT-0002] Found 0 net violations.

The fourth round routed the 29 changed nets and the three scan-enable nets with no violation, and ``_19699_``, which the
first trial had to release, kept its wire. The report and GDS steps took 8 minutes. Then
``signoff run signoff/holme_ibp_metal1.toml -D run=r16 -j 12`` and the change's project checks ran on the result, with the
goal for rerouted nets raised from 30 to 32 for the three released nets.

.. list-table:: Sign-off of the second trial against run r16 (release 1.2)
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - r16
     - Second trial of the change
   * - Verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF FAIL, 29 passed; failed record alone (runs/signoff.csv has no row for ``holme_ibp_metal1``, which only a
       ``--record`` run writes)
   * - Setup, func at SS
     - +22.2 ps
     - +22.2 ps
   * - Hold, func at FF
     - +6.6 ps
     - +6.6 ps
   * - ``candidate_valid`` setup at SS
     - +157.2 ps
     - +63.2 ps
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0 (frozen and goals pass)
   * - Nets rerouted
     -
     - 32: the 29 that the change touches and net12918, net12721, net12899
   * - Routing, DRC, LVS, equivalence with the changed RTL, RTL comparison, crossings, clocks, bench, gate simulation,
       coverage, mutants, IR
     - pass
     - pass
   * - Worst clock pin slew at TT
     - 49.7 ps
     - 49.7 ps

``make metal1-checks`` passed on the second trial's database: scan shift through all 16 chains from three starting states,
MBIST through the TAP, the four-state check on the changed RTL, the layout figures (port registers -15.0 to +16.1 ps at SS
and -8.2 to +12.5 ps at FF), IR drop 2.71% VDD and 2.01% VSS at the full-rate load, 2.61% and 1.95% at the MBIST load, the
views (every compared arc within 5 ps at SS and FF), and the comparisons with release 1.2:

.. code-block:: text

   def_nets: 149206 components before, 149206 after, 0 changed
   def_nets: SPECIALNETS equal
   def_nets: PINS equal
   def_nets: 13 new nets, 29 nets with changed connections, 32 nets rerouted
   def_nets: 0 nets rerouted that NETS.txt does not name
   gds_layers: all 217 cells below the top are equal
   gds_layers: layers that differ: M1 drawing, M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing,
     V4 drawing, M5 drawing, V5 drawing, M6 drawing, V6 drawing, M7 drawing

Both bad inputs failed as they must: an extra M8 rectangle (``| M8 drawing | 47 | 48 | 1.160 | 2750 | 2750 | FAIL |``) and
one moved component (``def_nets: 149206 components before, 149206 after, 1 changed``).

So the masks that differ between release 1.2 and this change are M1 to M7 and V1 to V6. M1 differs only in via landing
shapes, and wells, fins, gates, active, implants, LIG, LISD, V0, V7, M8, V8 and M9 are equal. The trials were no release: run r18, below, is the
clean rebuild.

Run r18: the clean rebuild with the change
------------------------------------------

Run r18 is one ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record RUN=r18`` from a clean clone of commit 7201ee5, placed where
the lock check applies, in an empty build folder, in an empty environment (``env -i`` with ``PATH`` and an empty ``HOME``).
It started at 05:19 and ended at 10:10 (291 minutes). Beside its first 171 minutes, ``make metal1 RUN=r16 NUM_CORES=4``
ran in another clean clone of the same commit over a copy of run r16's build (below).

======================  =========================================================================================
Stage                   r18, minutes from the start
======================  =========================================================================================
Synthesis to placement  15
Clock tree              31
Global route and its    82
repair
Detailed route          142; no violation after eight passes (38,925, 7,468, 6,177, 387, 29, 3, 3, 0), the same
                        counts as r15 and r16
Routed stage, finish    160; ``6_final.def`` and ``6_final.v`` have the same bytes as run r16's
Base sign-off and       161 to 219, side by side with the change's route
project checks
The change              161 to 238: connecting the spares 1 minute, then four route rounds of 19, 20, 16 and 21
                        minutes beside the base sign-off, and the wires put in at 238; then report, GDS and the
                        change's synthesis
The change's sign-off   250 to 291, beside ``make metal1-checks``
======================  =========================================================================================

The base sign-off ended::

    SIGNOFF PASS holme_ibp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with every figure equal to run r16's (setup +22.2 ps at SS, hold +6.6 ps at FF, worst clock pin 49.7 ps at TT), its
``--record`` writing runs/signoff.csv's ``holme_ibp`` rows with the same bytes, and every project check passed: scan and
MBIST simulation from three starting states, ``figures`` (port registers -15.0 to +16.1 ps about their own mean at SS; the
farthest lockup latch, ``scan_lockup_4_257``, 3.5 um from its launching flop, 0 of 993 over 10 um, the first full rebuild
with that figure), ``ir-loads``, ``xcheck`` and ``views``.

The change ran through ``make metal1`` as one recipe. The route released the same three scan-enable nets, in the same
order, as the second trial:

.. code-block:: text

   metal1: 58960 routed nets held as FIXED, 29 to route
   metal1: net12918 is to be routed again, since no access point at u_records.entry\[3950\]$_DFF_P_/SE
   metal1: 58959 routed nets held as FIXED, 30 to route
   metal1: net12721 is to be routed again, since no access point at u_prefetch.filter_line\[11\]\[6\]$_DFFE_PP_/SE
   metal1: 58958 routed nets held as FIXED, 31 to route
   metal1: net12899 is to be routed again, since no access point at u_checkpoints.entry_history\[4625\]$_DFF_P_/SE
   metal1: 58957 routed nets held as FIXED, 32 to route
   metal1: 32 nets routed, 3 of them released

The change's sign-off ended::

    SIGNOFF PASS holme_ibp_metal1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make signoff`` exited 0. The record check does not apply when ``--record`` writes the figures: the run wrote the 21
``holme_ibp_metal1`` rows of runs/signoff.csv beside the base run's ``holme_ibp`` rows, which came out with the same bytes.
The frozen check (base layers, pins, outline, ports, M8 and M9) and the goals (0 cells added, removed, moved or resized, 32
nets rerouted against at most 32) passed, as did routing, DRC, LVS, equivalence with the changed RTL, crossings (19 items,
the new register's entry among them), clocks and slack in every mode: setup +22.2 ps at SS, +166.2 ps at TT and +229.7 ps at
FF, hold +6.6 ps at FF, drop at the workload 1.47%, 62.5 mW at TT.

``make metal1-checks`` passed in the same run: scan shift through all 16 chains from three starting states, MBIST through the
TAP, the four-state check on the changed RTL, the layout figures, IR at both loads, the views at SS and FF, and the
comparisons with release 1.2 (0 of 149,206 components changed, special nets and pins equal, 13 new nets, 29 with changed
connections, 32 rerouted; the GDS differing on M1 to M7 and V1 to V6 alone, all 217 cell definitions equal), with both bad
inputs failing as they must.

The change's routed DEF (``6_0_metal1_routed.def``), ``6_final.def`` and ``6_final.v`` have the same bytes as the second
trial's, so the new paths' timing in the integration notes (``candidate_valid`` +63.2 ps at SS) is this build's.

``make metal1 RUN=r16 NUM_CORES=4``, run in a clean clone of commit 7201ee5 over a copy of run r16's build beside r18, took
171 minutes at four threads (each route round about 25 minutes), released the same three nets, and wrote a routed DEF with
the same bytes as r18's and the second trial's, which ran at 12 threads.

Release run on r18's build
--------------------------

``signoff run signoff/holme_ibp_metal1.toml --release -D run=r18 -j 12``, in a folder of its own, on r18's build with
commit 7201ee5 checked out and runs/signoff.csv as r18's ``--record`` left it, with nothing beside it, took 42 minutes and
ended::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS holme_ibp_metal1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its report reads verdict PASS, release true, and nothing left unrun. Commit 7201ee5 is tagged ``v1.3``.
