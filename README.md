# Holme-IBP

Holme-IBP is the indirect branch target predictor of a server CPU core, one instance per core and 96 per chip. It follows the
ITTAGE scheme: a PC-indexed base table and four tagged tables hashed with growing lengths of path and call-depth history, ten
256x64 SRAM macros in all, with recovery checkpoints for redirects, a line prefetch on low confidence, and a pass-through of the
instruction cache's 528-bit fill bus. The block `holme_ibp` is one flat level in ASAP7 at 900 MHz, with mux-D scan, a March C-
MBIST engine and an IEEE 1149.1 TAP. Being flat, its own timing is the flat timing of the block.

![Routed layout of run r19](runs/holme_ibp_layout.png)

Routed layout of run r19 (release 1.4, commit 15c4ec3), fill left out: macros in orange, one row with the base table's pair
in the centre and a single macro at each edge, the record entries in yellow, the checkpoints in green, the lookup pipeline in
purple, the fill bus stages at the west and east edges, and the 34 spare cell clusters in black.

**Release 1.4 is commit dc605d4, and its own clean rebuild passes sign-off.** Run r20 is one
`make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record RUN=r20` from a clean clone of commit dc605d4 in an empty build folder: `SIGNOFF PASS holme_ibp: 27 passed` in every mode at SS, TT and FF, every project check passed in the same run, and `make signoff` exited 0, in 107 minutes. Its routed DEF has the same bytes as r19's, and every sign-off figure is r19's. The clone stood outside the project's folder, so its lock check read as not applicable; `signoff run --only lock` in the project's folder, on the same files, passed (2 of 2). Run r19, the same command on commit 15c4ec3, which differs only in the sign-off
configuration's `[[retimed]]` entry for the prefetch queue and the documents, built the same layout in 107 minutes and passed
every project check and every sign-off check but `rtl` (runs/release_1_4_rebuild.rst). Release 1.4 mends three faults that
releases 1.0 to 1.3 carry. It is not tagged.

## Releases

| Release | Commit | Layout | Sign-off | Faults it carries |
|---|---|---|---|---|
| 1.4 | dc605d4 | runs r19 and r20, laid out from `rtl/` | r20: SIGNOFF PASS (27 passed) with every project check; not tagged, no release run | none known |
| 1.3 | 7201ee5, `v1.3` | run r18: release 1.2's layout with `CONTROL.prefetch_conf0_only` made on 15 spare cells in the metal and via layers | SIGNOFF PASS in r18 for both layouts, and its release run (30 passed) | all three errata |
| 1.2 | 7cf4153, `v1.2` | run r16 | SIGNOFF PASS (28 passed) and its release run (29 passed) | all three errata |
| 1.1 | c50ffa2, `v1.1` | run r12 | release run SIGNOFF PASS (29 passed), with the port-register spread pending | all three errata |
| 1.0 | 41aef8a, `v1.0` | run r10 | SIGNOFF FAIL, not signed off | all three errata |

The errata of releases 1.0 to 1.3 are given in doc/integration.rst, section *Errata of releases 1.0 to 1.3*, with what
software or a tester can do about each. Their sign-offs predate the tests that show them:

- `CONTROL` through a core reset: bench test `control_resets` fails on the sources of release 1.3 with the snapshot mend
  (all 28 field trials), and the `0x0000_08C5` check of `reset` with it (`prefetch offered with no line queued`).
- `MBIST_STATUS` read with `running` and `done` both set: `make status-sim-bad` runs the status test on the TAP of the
  earlier releases and reads `0x800001` (1,601 of 51,204 reads).
- The snapshot handshake: the runs `snapshot_core,snapshot_cycles` and `snapshot_ring,snapshot_both,snapshot_traffic` fail on
  the sources of releases 1.2 and 1.3 (`SNAPSHOT not pending during rst_n`, `ring_rst_n in cycle n + 1: snapshot taken
  twice`). At commit de742ba they stand in `signoff/pending` for both configurations, whose
  `signoff run --only lock,design,bench,mutants` then ends SIGNOFF PARTIAL with bench and mutants open on those rows.

Release 1.3's change and the later metal-only change of the snapshot handshake alone (runs/metal1_change.rst,
runs/snapshot_fix_change.rst) keep their scripts and patches in `eco/`. They run at commit b8f93ca (`make metal1`,
`make snapshot-fix`) and are outside the build and CI, since release 1.4 is a new layout.

## Release 1.4

Release 1.4 is the RTL in `rtl/`, laid out anew in run r19 (runs/release_1_4_rebuild.rst). Against release 1.3 it changes:

- The `clk_core` copies of `CONTROL` and of the counter snapshot take the ring reset alone, through a two-flop synchronizer
  of `ring_rst_n` in `clk_core` that asserts and releases on `clk_core` edges. The core reset leaves them as they are, so a
  `CONTROL` write taken during the core reset reaches the core as at any other time, the block acts on the value that
  `CONTROL` reads after any reset, and `COUNT` keeps the last snapshot through `rst_n` (doc/interface.rst, sections *Reset*,
  *Register ring* and *Snapshots*). `ring_rst_n` must be held over two `ring_clk` edges, and `COUNT` reads zero after it.
- The snapshot request is a level that the returning acknowledge or the ring reset takes down, and the core reset lets the
  acknowledge fall with the request but never raises it.
- The TAP captures `running` only while the synchronized `done` is clear, so a status read never has both set
  (doc/test.rst, *MBIST_STATUS*).

Every mask layer is drawn anew, since the layout is a new run with the same floorplan, outline, pins, macro places and
flow as releases 1.2 and 1.3. The spare cells are all unused. The hand-off views are those that r20's `make views` wrote in `build/flow/r20/views` (timing models at SS and FF, abstract,
netlist, SPEF, the constraints of all four modes and the scan chain description).

## Targets and results

Every figure is from run r19, one `make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record RUN=r19` from a clean clone of commit
15c4ec3 in an empty build folder, unless the row names another run. Run r20, the same command on commit dc605d4, built the
same routed DEF and gave the same value in every row.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | at least 7 lookups in 8 cycles | 7.0 | bench `workload`, r19 sign-off run |
| Latency, fetch address to target | at most 5 cycles | 4 | bench `workload`, r19 sign-off run |
| clk_core setup, func and mbist | no negative slack at SS, TT and FF | +29.0 ps at SS, +219.2 ps at TT, +284.8 ps at FF (r18: +22.2 ps at SS) | r19 sign-off run |
| Hold, func and mbist | no negative slack | +1.2 ps at FF (a scan input), +12.4 ps at TT, +22.5 ps at SS (r18: +6.6 ps at FF) | r19 sign-off run |
| Shift and capture at SS, TT and FF | no negative slack | hold +1.2 ps in both at FF; setup +906 ps in shift and +383 ps in capture at SS | r19 sign-off run |
| Slew and capacitance | at most 320 ps; Liberty's capacitance | no pin over; worst slew 319.6 ps at SS | r19 sign-off run |
| Clock-pin slew | at most 60 ps at TT | 58.4 ps at worst (r18: 49.7 ps) | r19 sign-off run |
| Port-register skew | within 30 ps of their mean at SS and FF | -8.6 to +19.9 ps at SS, -5.4 to +15.5 ps at FF from their own mean, 1,428 registers | r19, `make figures` in the run |
| Clock insertion at the registers | | 400.7 ps mean at SS (360.3 to 466.4), 204.7 ps at FF | r19, `make figures` |
| Utilization | 52% | 52.9% at placement (spares included), 56.6% after the tree and repairs | r19, `make figures` |
| Outline | 1.6:1 | 226.53 x 141.48 um core, 1.601; die 32,849 um2 | r19, sign-off goals |
| Placed cells | about 50,000 (ceiling 100,000) | 50,589 placed, 59,157 after the tree and the repairs (taps, fill and macros aside), 556 spare cells among them | r19, `make figures` and the sign-off run |
| SLVT share | at most 25% of cells | 8.9% | r19, `make figures` |
| Static IR drop at 1.25 times the load | at most 3% per rail | full-rate lookup 2.06% VDD, 1.84% VSS; all-macro MBIST 1.83% VDD, 1.47% VSS (estimates); the sign-off's drop at the workload 1.05%, pass | r19, `make ir-loads` and sign-off run |
| Scan chains | 16, lengths within 2% | 1,042 to 1,043 flops (16,685 with the 46 spare registers), 910 lockup latches; shift and one capture clean on the routed netlist from three starting states | r19, `make scan-sim` |
| MBIST | full pass on all ten macros through the TAP | pass on the routed netlist, three starting states | r19, `make mbist-sim` |
| MBIST status crossing | a read never has `running` and `done` both set | 51,204 reads with the two bits arriving around a `tck` edge, none with both | `make status-sim`, r19 and CI |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 100% and 100%; 100% (30 of 30) and 100% (20 of 20) | r19 sign-off run |
| Routing, DRC, LVS | clean | detailed route with no violation after eight passes; routing, DRC and LVS pass | r19 sign-off run |
| Timing models | within 5 ps of the block | every compared arc within 5 ps at SS and FF | r19, `make views` in the run |
| Whole sign-off run | SIGNOFF PASS | r20 (dc605d4, clean rebuild, release 1.4): SIGNOFF PASS holme_ibp, 27 passed, every project check passed, `make signoff` exit 0; r19 (15c4ec3): SIGNOFF FAIL on `rtl` alone, which the `[[retimed]]` entry of dc605d4 answers | r20, r19 |
| Rebuild time | the project's aim: about 4.5 hours or less | 107 minutes on 12 threads (r19), 107 minutes (r20) | r19, r20 |
| CI | the project's aim: about 20 minutes | 12 minutes (734 s) for 15c4ec3 in a clean clone with an empty HOME, beside r19's first stages | `.ci/run` |

Figures that rest on the SRAM's abstract or typical-only Liberty are estimates.

## RTL freeze

The RTL is frozen at commit c64f899, with the outline fixed from it: core 226.53 x 141.48 um, die 228.69 x 143.64 um
(32,849 um2), 11.87 um macro channels. The specification gives the derivation. Later RTL changes need a reason from a report, a
review or a failing test. Release 1.4's changes rest on failing tests: the bench's `control_resets` and snapshot runs and `make status-sim-bad`.

## Use

The project needs the machine's OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, and the `signoff` command, which is the project's sign-off. Only its SIGNOFF PASS signs the
block off.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, mutants and coverage under `signoff`, the four-state reset check and the MBIST status crossing test, each with its bad input, beside the flow through placement with its checks, the early sign-off run, the floorplan check and the layout figures of the placed database, each with a bad input |
| `make signoff` | outside CI: every stage to GDS from a clean checkout, then the whole `signoff` run beside the project's own checks below (`make project-checks`) |
| `make bench` | the testbench alone under `signoff` |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | flow stages, each saving its database under `build/flow/main`; `grt` repairs on the global route (`flow/grt_repair.tcl`), `route` ends with threshold swaps chosen on the extracted routes for setup, hold and slew (`flow/eco_extract.tcl`, `flow/eco.tcl`, `flow/eco_swap.tcl`), and `final` writes the GDS |
| `make scan-sim`, `make mbist-sim` | shift through all 16 chains with one load, capture and unload, asserting the flow's multicycle at every change of `scan_en`, and a full MBIST pass started and read through the TAP, on a netlist written from `SIM_DB` (the routed database by default) |
| `make figures` | utilization, outline, SLVT share, each scan lockup latch within 10 um of its launching flop (`make latch-distance-bad` shows it failing) and clock insertion at SS and FF; the port registers, found as the `clk_core` registers on timed port paths under the func constraints, and their spread about their own mean against the specification's 30 ps, which fails unless `signoff/pending` lists the miss (`make port-skew-bad` and `make port-set-bad` show it failing) |
| `make ir-loads` | static drop at 1.25 times the full-rate lookup and the all-macro MBIST loads |
| `make xcheck` | four-state Icarus run in which no control output may be unknown after reset |
| `make status-sim` | status reads of the TAP alone, in Icarus, with `done` and `running` arriving around a `tck` edge in both orders; no read may have both set |
| `make ir-floorplan`, `make picture` | static drop at the floorplan; the layout picture in `runs/` |
| `make views` | hand-off views of the routed block in `build/flow/main/views`: timing models of the func mode at SS and at FF without the ports' drivers and loads, compared with the block's own timing of the same arcs; the abstract LEF, the netlist without physical-only cells, the SPEF, the constraints of all four modes, and the scan chain description for chip test (doc/test.rst) |
| `make *-bad` | each project check on its bad input from `tests/cases/`, passing only when the check fails |

`build/` is a link to a folder outside the checkout. A stage is redone when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/`, `tb/` | the reference model, the self-checking testbench, and the scan, MBIST and four-state benches |
| `constraints/` | the flow SDC and one sign-off SDC per mode |
| `flow/` | ORFS configuration and the project's hooks: floorplan, pins, macros, power grid, scan, clock tree, repair on the global route, threshold swaps on the routes |
| `scripts/` | the project's own checks and the hand-off view writers |
| `signoff/` | the sign-off configuration, the specification's locked limits, and the pending list |
| `doc/` | specification, interface, design review, integration notes, production test |
| `runs/` | the run table, the records of decisive runs, and `runs/trials/` with trial scripts that are not part of the flow |
| `eco/` | the metal-only changes made on release 1.2's and 1.3's routed databases, which run at commit b8f93ca and are outside the build |
| `tests/cases/` | inputs that the project's checks are shown to fail on |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/`, `tb/` | the reference model, the self-checking testbench, and the scan, MBIST and four-state benches |
| `constraints/` | the flow SDC and one sign-off SDC per mode |
| `flow/` | ORFS configuration and the project's hooks: floorplan, pins, macros, power grid, scan, clock tree, repair on the global route, threshold swaps on the routes |
| `scripts/` | the project's own checks and the hand-off view writers |
| `signoff/` | the sign-off configuration, the specification's locked limits, and the pending list |
| `doc/` | specification, interface, design review, integration notes, production test |
| `runs/` | the run table, the records of decisive runs, and `runs/trials/` with trial scripts that are not part of the flow |
| `eco/` | the metal-only changes made on release 1.2's and 1.3's routed databases, which run at commit b8f93ca and are outside the build |
| `tests/cases/` | inputs that the project's checks are shown to fail on |

## Open items

`signoff/pending` is empty. Open with release 1.4:

- The sign-off's `rtl` check pairs registers by name, and Yosys's memory passes merged the prefetch queue's words, so the
  queue's registers are listed under `[[retimed]]` and rest on random runs. The flow does not keep register names through
  its memory passes.
- A snapshot copy whose `clk_core` edge meets the fall of `rst_n` is undefined until the next snapshot, and a status read
  whose capture falls within three `tck` edges after `rst_n` falls is not valid (doc/design_review.rst, release 1.4, rows
  12 and 14). Neither has a test; zero-delay simulation cannot show them.
- `ring_rst_n` must now be held over two `ring_clk` edges while `clk_core` runs, every time. A shorter pulse can leave a
  snapshot copy after the ring reset.
- No bench run holds `rst_n` for less than two `ring_clk` cycles around a snapshot (design review, release 1.4, row 1).
- Release 1.4 is not tagged, and `signoff run --release` has not been run on it.

The weaknesses found along the way:

- Hold at FF is +1.2 ps in r19, on the scan input of a checkpoint flop (r16 and r18: +6.6 ps, r14: +0.9 ps). The routed
  stage mends hold only below 0 ps.
- The clock-pin slew reads 58.4 ps at TT in r19 against 60 (r18: 49.7 ps).
- The worst setup paths owe much of their margin to skew between gated and free branches (62 ps on r10's worst path). The
  repairs close them by speed; the clock trims do not address it.
- The clock tree is the tree builder's with the project's trims, not the plan's drawn trunk, and has no double-spacing rule.
  Four attempts at the rule on its upper nets: on the root nets alone (r10, setup -463.6 ps at the global route), on the 39
  upper nets of `clk_core`'s free trees (a 225 um detour of the register tree's root net, setup -298.0 ps), the same with the
  rule on M6 and M7 only (the same detour, on M5, setup -297.9 ps), and with the rule on every layer and all clock nets held to
  M6 and M7 (root straight, but the register arrivals spread over 157 ps against 117, setup -123.3 ps)
  (runs/closing_rebuild.rst). The cause of the detour in the global router was not found.
- Two macros are clocked late against their targets after the tree (`u_bank_t0.u_way0` at 433.9 ps and `u_way1` at 400.0 ps for
  362.5, in r12 and r13); timing passes at their paths.
- Hold on the routes is mended only by threshold swaps; a miss that needs a delay cell or a buffer there would need the routed
  stage's full reroute (`IBP_ECO_REPAIR=2`), which takes about as long as the detailed route.
- The global route's first repair round loses setup in its hold repair and incremental route (r13: to -24.2 ps); the second
  round wins it back (+35.7 ps) at the cost of about ten minutes. Its hold repair and the first's share code that could be one
  procedure.
