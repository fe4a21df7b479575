# Holme-IBP

Holme-IBP is the indirect branch target predictor of a server CPU core, one instance per core and 96 per chip. It follows the
ITTAGE scheme: a PC-indexed base table and four tagged tables hashed with growing lengths of path and call-depth history, ten
256x64 SRAM macros in all, with recovery checkpoints for redirects, a line prefetch on low confidence, and a pass-through of the
instruction cache's 528-bit fill bus. The block `holme_ibp` is one flat level in ASAP7 at 900 MHz, with mux-D scan, a March C-
MBIST engine and an IEEE 1149.1 TAP. Being flat, its own timing is the flat timing of the block.

![Routed layout of run r16](runs/holme_ibp_layout.png)

Routed layout of run r16 (clean rebuild of the release commit 7cf4153; the picture of run r15 had the same bytes), fill left out: macros in orange, one row with the base table's pair in
the centre and a single macro at each edge, the record entries in yellow, the checkpoints in green, the lookup pipeline in
purple, the fill bus stages at the west and east edges, and the 34 spare cell clusters in black.

**Release 1.2 is commit 7cf4153, tagged `v1.2`, and its own clean rebuild passes sign-off.** Run r16 is one
`make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record RUN=r16` from a clean clone of commit 7cf4153 in an empty build folder,
where the lock check applies, in 210 minutes (runs/release_rebuild.rst): `SIGNOFF PASS holme_ibp: 28 passed` in every mode at
SS, TT and FF, every project check passed in the same run, and `make signoff` exited 0. It repeats run r15 (the rebuild of
dbc10a2, which differs from 7cf4153 only in the pending list, the recorded figures and the specification's text) figure for
figure: setup +22.2 ps at SS, hold +6.6 ps at FF, worst clock pin 49.7 ps at TT against 60, port registers -15.0 to +16.1 ps
about their own mean at SS against 30. `signoff run signoff/holme_ibp.toml --release -D run=r16` on that build, with
the same commit checked out, ended `SIGNOFF PASS holme_ibp: 29 passed` with the release bars, its record check 23 of 23, in
37 minutes.

**Release 1.3 is commit 7201ee5, and its own clean rebuild passes both sign-offs.** It adds `CONTROL.prefetch_conf0_only`
(bit 12, doc/interface.rst) to release 1.2 on 15 spare cells, in the metal and via layers of release 1.2's routed database
(`make metal1`, signed off by `signoff/holme_ibp_metal1.toml`; runs/metal1_change.rst). Run r18 is one
`make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record RUN=r18` from a clean clone of commit 7201ee5 in an empty build folder, in
291 minutes: `SIGNOFF PASS holme_ibp: 28 passed` for the base layout (the same DEF as release 1.2's run r16),
`SIGNOFF PASS holme_ibp_metal1: 29 passed` for the change, every project check on both databases passed, and `make signoff`
exited 0. The change adds, removes, moves and resizes no cell, reroutes 32 nets (the 29 it touches and three scan-enable
nets that the router released), and changes the masks M1 to M7 and V1 to V6 alone (M1 in via landing shapes only); setup
is +22.2 ps at SS and hold +6.6 ps at FF, as in release 1.2. Its layout, with the used spares in magenta:
runs/holme_ibp_metal1_layout.png, drawn from the second trial on a copy of run r16's build, whose DEF has the same bytes
as r18's. `signoff run signoff/holme_ibp_metal1.toml --release -D run=r18` on that build ended
`SIGNOFF PASS holme_ibp_metal1: 30 passed; not applicable: antenna, rebuilt, levels, faults`, with the release bars and its record check 23 of 23, in 42 minutes. Commit 7201ee5 is
tagged `v1.3`.

**Release 1.4 is in preparation and not signed off.** It mends three faults of releases 1.0 to 1.3 in the RTL and is laid
out anew from it (run r19): a `CONTROL` write taken during the core reset, or any core reset after a write, left the block
acting on a setting other than the one `CONTROL` reads; `MBIST_STATUS` could read running and done together on a clean
pass; and the snapshot handshake could lose, raise or repeat a request around either reset (doc/integration.rst, section
*Errata of releases 1.0 to 1.3*). See *Release 1.4* below.

## Targets and results

Every figure below is from run r15, one `make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record RUN=r15` from a clean clone of
commit dbc10a2 in an empty build folder (runs/release_rebuild.rst), unless the row names another run. Run r16, the same
command on a clean clone of the release commit 7cf4153, gave the same value in every row that names r15. Runs r13 (commit
3a88e94) and r14 (commit 5ae39ab) are given where they differ. Run r18 (commit 7201ee5, release 1.3) rebuilt the base layout with the
same DEF as r16 and the same figures; the rows that name r18 give release 1.3's change.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | at least 7 lookups in 8 cycles | 7.0 | bench `workload`, r15 sign-off run |
| Latency, fetch address to target | at most 5 cycles | 4 | bench `workload`, r15 sign-off run |
| clk_core setup, func and mbist | no negative slack at SS, TT and FF | +22.2 ps at SS, +167.0 ps at TT, +229.7 ps at FF (r13: +22.3 ps, r14: +22.7 ps at SS) | r15 sign-off run |
| Hold, func and mbist | no negative slack | +6.6 ps at FF (a scan path), +13.6 ps at TT, +24.8 ps at SS (r13: +3.8 ps, r14: +0.9 ps at FF) | r15 sign-off run |
| Shift and capture at SS, TT and FF | no negative slack | hold +6.6 ps in both at FF; setup +893 ps in shift and +530 ps in capture at SS; `scan_en` timed in shift | r15 sign-off run |
| Slew and capacitance | at most 320 ps; Liberty's capacitance | no pin over; worst slew 305.2 ps at SS | r15 sign-off run |
| Clock-pin slew | at most 60 ps at TT | 49.7 ps at worst (r14: 92.5 ps at two lockup latches; r13: 53.8 ps) | r15 sign-off run |
| Port-register skew | within 30 ps of their mean at SS and FF | -15.0 to +16.1 ps at SS, -8.2 to +12.5 ps at FF from their own mean, 1,428 registers (r13: +30.2 ps at SS) | r15, `make figures` in the run |
| Clock insertion at the registers | | 400.2 ps mean at SS (352.6 to 457.1), 203.7 ps at FF (r13: 416.1 and 211.6 ps) | r15, `make figures` |
| Utilization | 52% | 52.9% at placement (spares included), 56.8% after the tree and repairs | r15, `make figures` |
| Outline | 1.6:1 | 226.53 x 141.48 um core, 1.601; die 32,849 um2 | r13, sign-off goals |
| Placed cells | about 50,000 (ceiling 100,000) | 50,380 placed, 59,519 after the tree and the repairs (taps, fill and macros aside), 556 spare cells among them | r15, `make figures` and the routed stage |
| SLVT share | at most 25% of cells | 9.7% | r15, `make figures` |
| Static IR drop at 1.25 times the load | at most 3% per rail | full-rate lookup 2.71% VDD, 2.01% VSS; all-macro MBIST 2.61% VDD, 1.95% VSS (estimates); signoff's drop at the workload 1.47%, pass | r15, `make ir-loads` and sign-off run |
| Scan chains | 16, lengths within 2% | 1,042 to 1,043 flops with the 46 spare registers, 993 lockup latches; shift and one capture clean on the routed netlist from three starting states | r15, `make scan-sim` |
| MBIST | full pass on all ten macros through the TAP | pass on the routed netlist, three starting states | r15, `make mbist-sim` |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 100% and 100%; 100% and 100% | r13 sign-off run; pass in r15 |
| Routing, DRC, LVS | clean | detailed route with no violation after eight passes; routing, DRC and LVS pass | r15 sign-off run |
| Timing models | within 5 ps of the block | every compared arc within 5 ps at SS and FF | r15, `make views` in the run |
| Whole sign-off run | SIGNOFF PASS | r18 (7201ee5, clean rebuild, release 1.3): SIGNOFF PASS holme_ibp, 28 passed, and SIGNOFF PASS holme_ibp_metal1, 29 passed, `make signoff` exit 0; release run of the change on r18's build: SIGNOFF PASS, 30 passed, record 23 of 23; r16 (7cf4153, release 1.2): SIGNOFF PASS, 28 passed, and its release run SIGNOFF PASS, 29 passed, record 23 of 23 | r18, r16 |
| Metal-only change (release 1.3) | cells unchanged; only metal and via layers | 0 cells added, removed, moved or resized; 32 nets rerouted (goal at most 32); GDS differs on M1 to M7 and V1 to V6 alone, M8, M9 and every base layer equal; setup +22.2 ps at SS, hold +6.6 ps at FF; `candidate_valid` +63.2 ps at SS (1.2: +157.2 ps) | r18 change sign-off and `make metal1-layers` |
| Rebuild time | the project's aim: about 4.5 hours or less | 291 minutes on 12 threads with release 1.3's change and its sign-off, over the aim by 21 minutes: the change's four route rounds took 77 minutes beside the base sign-off (about 45 alone); 210 minutes for release 1.2 alone (r16) | r18, r16 |
| CI | the project's aim: about 20 minutes | 20 minutes (1,178 s) for 7201ee5, the release 1.3 commit, in the project's CI; 27 minutes (1,633 s) in a clean clone of e633c0a with an empty HOME, which adds release 1.3's bench, coverage, mutants and four-state check, beside a 12-thread route trial; 22 minutes (1,321 s) in a clean clone of 1880014 with an empty HOME, beside r16's early stages, with the layout figures and their bad input added; 21 minutes (1,238 s) for dbc10a2 and 26 minutes (1,566 s) for 7cf4153 | `.ci/run` |

Figures that rest on the SRAM's abstract or typical-only Liberty are estimates.

## Release 1.4

Release 1.4 is the RTL in `rtl/`, laid out by `make` in one run. Against release 1.3 it changes three things:

- The `clk_core` copies of `CONTROL` and of the counter snapshot take the ring reset alone, through a `clk_core` reset
  synchronizer of `ring_rst_n`. The core reset leaves them as they are, so a `CONTROL` write taken during the core reset
  reaches the core as at any other time and the block acts on the value that `CONTROL` reads after any reset
  (doc/interface.rst, sections *Reset* and *Register ring*).
- The snapshot request is a level that the returning acknowledge or the ring reset takes down, and the core reset lets
  the acknowledge fall with the request but never raises it (section *Snapshots*).
- The TAP captures `running` only while the synchronized `done` is clear, so a status read never has both set
  (doc/test.rst, *MBIST_STATUS*).

The metal-only changes of release 1.3 and of the earlier snapshot change stay in `eco/` with their sign-off configurations
at commit b8f93ca, where `make metal1` and `make snapshot-fix` run them. They are outside the build and CI, since release
1.4 is a new layout.

## Release 1.3

Release 1.3 is commit 7201ee5, tagged `v1.3`. Its build is run r18's: one `make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record RUN=r18`
from a clean clone of that commit, in an empty build folder where the lock check applies, in an empty environment. It built
release 1.2's layout again (the same `6_final.def` and netlist as run r16) and signed it off (`SIGNOFF PASS holme_ibp: 28
passed`), then made the change with `make metal1` on that routed database and signed it off with
`signoff/holme_ibp_metal1.toml` (`SIGNOFF PASS holme_ibp_metal1: 29 passed`); the project's checks passed on both databases
and `make signoff` exited 0, in 291 minutes. Its `--record` wrote the change's 21 rows in runs/signoff.csv. Then `signoff run signoff/holme_ibp_metal1.toml --release -D run=r18`,
on that build with the same commit checked out and a folder of its own, ended `SIGNOFF PASS holme_ibp_metal1: 30 passed; not applicable: antenna, rebuilt, levels, faults`
with the release bars and nothing open, in 42 minutes; its record check compared the figures with runs/signoff.csv and passed
(23 of 23 items). It goes out with no pending row. The tagged commit predates the recorded rows: they are in runs/signoff.csv from the commit
that records run r18.

What changes against release 1.2:

- `CONTROL` bit 12, `prefetch_conf0_only`, reset 0: with it set, a provider of confidence 1 makes no prefetch candidate
  (doc/interface.rst, sections *Prefetch* and *Register ring*). It is read back, crosses from the ring as bits 0 to 11 do,
  and takes the same resets. The RTL, model and testbenches of release 1.3 are release 1.2's with `eco/metal1.patch`.
- Mask layers: M1 to M7 and V1 to V6 change, M1 only in via landing shapes. Wells, fins, gates, active, implants, LIG, LISD,
  V0, V7, M8, V8 and M9 are release 1.2's, as are all 217 cell definitions and every placed cell (`make metal1-layers`).
- Spares: 15 of the 556 used, in clusters `ring1`, `prefetch2` and `lookup0` (doc/integration.rst, section *Release 1.3
  change*). The two used spare registers stay on their scan chains, so the chains and the scan chain description are
  unchanged.
- Nets rerouted: 32, the 29 that the change touches and the scan-enable nets net12918, net12721 and net12899, which the
  router released because their pins had no access point while their wires were held.
- Timing: setup +22.2 ps at SS and hold +6.6 ps at FF, as in release 1.2. `candidate_valid` has +63.2 ps at SS, against
  +157.2 ps in release 1.2.
- Hand-off views: those that r18's `make metal1-checks` wrote from the changed database (`build/flow/r18/metal1/views`).

## Release 1.2

Release 1.2 is commit 7cf4153, tagged `v1.2`. Its build is run r16's: one `make signoff NUM_CORES=12
SIGNOFF_FLAGS=--record RUN=r16` from a clean clone of that commit, in an empty build folder where the lock check applies,
ended `SIGNOFF PASS holme_ibp: 28 passed` with every project check passing and exit status 0, in 210 minutes. Then
`signoff run signoff/holme_ibp.toml --release -D run=r16`, on that build with the same commit checked out and a folder of its
own, ended `SIGNOFF PASS holme_ibp: 29 passed` with the release bars and nothing open, in 37 minutes; its record check
compared the figures with runs/signoff.csv and passed (23 of 23 items). Run r16 repeats run r15, the rebuild of dbc10a2, in
every figure, and the release run on r15's build had also passed (29 passed, 42 minutes). The hand-off views are those that
r16's `make views` wrote (timing models at SS and FF, each in a session of its own and without the inputs' driving cells,
abstract, netlist, SPEF, the constraints of all four modes and the scan chain description). Against release 1.1 it adds spare
cells for metal-only changes, the port registers found by the constraints' rule and within the specification's 30 ps,
`scan_en` timed in shift mode, and the lockup latches placed at their launching flops. It goes out with no pending row.

## Release 1.1

Release 1.1 is commit c50ffa2, tagged `v1.1`, the commit that run r12 rebuilt and signed off. `signoff run
signoff/holme_ibp.toml --release -D run=r12`, on r12's build folder in a folder of its own, ended
`SIGNOFF PASS holme_ibp: 29 passed` with the release bars (report.json: verdict PASS, release true), in 46 minutes; its record
check compared the run's figures with runs/signoff.csv and passed. The hand-off views are those that r12's `make views` wrote
(timing models at SS and FF, abstract, netlist, SPEF, the constraints of all four modes and the scan chain description);
production test is described in doc/test.rst and integration in doc/integration.rst. The port-register spread is the one
miss it goes out with (signoff/pending at that commit). Later commits change what the flow builds: commit 3a88e94 turns on
the port-register branch and a second repair round on the global route (run r13, SIGNOFF PASS, runs/branch_rebuild.rst). r13
is not a release: `signoff run --release` has not been run on it, and its `make signoff` did not pass the project's checks in
one run. Run r14 (commit 5ae39ab, runs/release_rebuild.rst) is not a release either: its sign-off failed on clock-pin slew.
Release 1.2 follows.

## Release 1.0

Release 1.0 is commit 41aef8a, tagged `v1.0`, the commit that run r10 rebuilt. Run r10's sign-off ended SIGNOFF FAIL, so
`signoff run --release` was not run on it, and release 1.0 is not signed off. Run r11 rebuilt commit d4fcdb7, which is not a
release: its sign-off also ended SIGNOFF FAIL.

## RTL freeze

The RTL is frozen at commit c64f899, with the outline fixed from it: core 226.53 x 141.48 um, die 228.69 x 143.64 um
(32,849 um2), 11.87 um macro channels. The specification gives the derivation. Later RTL changes need a reason from a report, a
review or a failing test.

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

## Open items

signoff/pending is empty: runs r16 and r18 have no sign-off miss in either configuration. Open with release 1.3:

- The change's route releases three scan-enable nets of untouched flops (net12918, net12721, net12899), whose pins stopped
  the detailed route without an access point while their wires were held, so they are rerouted with the change. Holding the
  nets as special wiring instead kept every other wire, but the sign-off then found corner spacing violations against them.
- The change's route rounds add 77 minutes to a rebuild when they run beside the base sign-off (about 45 alone), which takes
  `make signoff` to 291 minutes, over the project's aim of about 4.5 hours.
- A SNAPSHOT write taken about two `ring_clk` cycles after `rst_n` falls, with an odd number of snapshots completed, is lost
  in releases 1.2 and 1.3 (doc/design_review.rst, release 1.3 row 5), and release 1.4 is to mend it. The bench's reset
  test requests its snapshot after an even number and passes; the runs that show the fault are not in the bench yet, so
  no configuration fails on it and `signoff/pending` has no row for it.
- Release 1.4: no clean rebuild, no sign-off of the committed mapping that has ended, no release run and no tag. The
  rebuild with both changes must end within 330 minutes; with the pin-access scan release 1.3's route is one round
  (about 34 minutes at 12 threads in place of 77), which is measured but has not run inside `make signoff`.
- A `COUNT` read in the `ring_clk` cycle in which `rst_n` falls, or the next, can return a mix of old and cleared bits
  in every release; the specification gives it as undefined (doc/design_review.rst, release 1.4 row 3).
- The pin-access scan checks only the detailed route's first-pass windows, macro pins and ports are not checked, and
  it groups access points by instance class on an assumption that held on this design. The route's release rounds stay
  as a fallback.

The weaknesses found along the way:

- The lockup latch distance check (each latch within 10 um of its launching flop) came with commit 1880014, after release
  1.2: release 1.2's own `make figures` does not judge it. Run r18 is the first full `make signoff` with it: the farthest
  latch is 3.5 um from its flop, 0 of 993 over.
- Hold at FF is +6.6 ps in r15 and r16, on a scan path (r14: +0.9 ps, r13: +3.8 ps). The routed stage mends hold only below 0 ps.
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
