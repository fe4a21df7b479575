# Holme-IBP

Holme-IBP is the indirect branch target predictor of a server CPU core, one instance per core and 96 per chip. It follows the
ITTAGE scheme: a PC-indexed base table and four tagged tables hashed with growing lengths of path and call-depth history, ten
256x64 SRAM macros in all, with recovery checkpoints for redirects, a line prefetch on low confidence, and a pass-through of the
instruction cache's 528-bit fill bus. The block `holme_ibp` is one flat level in ASAP7 at 900 MHz, with mux-D scan, a March C-
MBIST engine and an IEEE 1149.1 TAP. Being flat, its own timing is the flat timing of the block.

![Routed layout of run r11](runs/holme_ibp_layout.png)

Routed layout of run r11 (rebuild of commit d4fcdb7), fill left out: macros in orange, one row with the base table's pair in the
centre and a single macro at each edge, the record entries in yellow, the checkpoints in green, the lookup pipeline in purple,
the fill bus stages at the west and east edges.

**The block is not signed off.** Run r11 rebuilt the frozen RTL from a clean clone of commit d4fcdb7 with one `make signoff`
in an empty build folder: every stage to a routed database and a GDS, the whole `signoff` run with `--record`, and the
project's checks beside it (runs/fourth_route.rst). The sign-off run ended SIGNOFF FAIL with 26 checks passed. Setup now
passes in every mode at SS, TT and FF (+20.1 ps at SS, where r10 read -6.9 ps once its open nets were mended), and routing,
LVS, parasitics, DRC, clocks and IR drop pass. Two misses remain, both on scan wiring in the checkpoints: hold by 0.25 ps at
FF on a flop-to-flop scan path with no cell between, and slew by 0.4 ps at SS (320.4 ps against 320) on one scan input. The
routed stage chose its setup swaps on the extracted timing but did not yet repair hold or slew there. It does now (commits
7a4279c and 13aa5e2): on r11's routes taken through it apart, not a rebuild, its extraction read setup +20.1 ps, hold +8.5 ps
and no slew or capacitance violation, with two more swaps. A whole sign-off run of that database, not recorded and
not a clean rebuild, ended SIGNOFF PASS with 29 checks passed; the same result from one clean rebuild is still to come.

## Targets and results

Every figure below is from run r11, one `make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record` from a clean clone of commit
d4fcdb7 in an empty build folder (runs/fourth_route.rst), unless the row names another run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | at least 7 lookups in 8 cycles | 7.0 | bench `workload`, r11 sign-off run |
| Latency, fetch address to target | at most 5 cycles | 4 | bench `workload`, r11 sign-off run |
| clk_core setup, func and mbist | no negative slack at SS, TT and FF | +20.1 ps at SS, +178.2 ps at TT, +226.2 ps at FF (r10: -6.9 ps at SS once its wires were whole) | r11 sign-off run |
| Hold, func and mbist | no negative slack | -0.25 ps at FF on one scan path (miss), +15.2 ps at TT, +24.1 ps at SS | r11 sign-off run |
| Shift and capture at SS, TT and FF | no negative slack | hold -0.25 ps at FF on the same scan path (miss); setup +896 ps in shift and +533 ps in capture at SS | r11 sign-off run |
| Slew and capacitance | at most 320 ps; Liberty's capacitance | one pin over: 320.4 ps at SS on `u_checkpoints.entry_history[1261]` SI (miss); no capacitance over | r11 sign-off run |
| Port-register skew | within 30 ps of their mean at SS and FF | -14.1 to +37.4 ps at SS, -8.5 to +28.4 ps at FF from their own mean (miss at SS); a trial branch met it at the tree stage, not yet in the flow | r11, `make figures`; runs/fourth_route.rst |
| Clock insertion at the registers | | 414.9 ps mean at SS, 211.0 ps at FF | r11, `make figures` |
| Utilization | 52% | 52.7% at placement, 56.6% after the tree and repairs | r11, `make figures` |
| Outline | 1.6:1 | 226.53 x 141.48 um core, 1.601; die 32,849 um2 | r11, sign-off goals |
| Placed cells | about 50,000 (ceiling 100,000) | 49,817 placed, 59,052 after the tree and the repairs (taps, fill and macros aside) | r11, `make figures` |
| SLVT share | at most 25% of cells | 9.8% | r11, `make figures` |
| Static IR drop at 1.25 times the load | at most 3% per rail | full-rate lookup 2.58% VDD, 2.18% VSS; all-macro MBIST 2.47% VDD, 1.92% VSS (estimates); signoff's drop at the workload passes | r11, `make ir-loads` and sign-off run |
| Scan chains | 16, lengths within 2% | 1,039 to 1,040 flops, 992 lockup latches, shift clean on the routed netlist from three starting states | r11, `make scan-sim` |
| MBIST | full pass on all ten macros through the TAP | pass on the routed netlist, three starting states | r11, `make mbist-sim` |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 100% and 100%; 30/30 and 20/20 | r11 sign-off run |
| Routing, DRC, LVS | clean | detailed route with no violation after eight passes; routing, DRC and LVS pass | r11 sign-off run |
| Timing models | within 5 ps of the block | every compared arc within 5 ps at SS and FF | r11, `make views` |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL, 26 checks passed; failed: slack, electrical (signoff/pending); figures in runs/signoff.csv | r11 sign-off run |
| Rebuild time | the project's aim: about 4.5 hours or less | 215 minutes on 12 threads, sign-off and project checks included, with CI and trials beside it (r10: 163) | r11 |
| CI | the project's aim: about 20 minutes | 30.7 minutes in a clean clone of d4fcdb7 with an empty HOME, while r11 and two trials ran beside it (21.9 minutes beside r10 alone) | `.ci/run` |

Figures that rest on the SRAM's abstract or typical-only Liberty are estimates.

## Release 1.0

Release 1.0 is commit 41aef8a, tagged `v1.0`, the commit that run r10 rebuilt. Its hand-off views are written by `make views`
from r10's database (timing models at SS and FF, abstract, netlist, SPEF, the constraints of all four modes and the scan chain
description), and production test is described in doc/test.rst, integration in doc/integration.rst. Run r10's sign-off ended
SIGNOFF FAIL, so `signoff run --release` was not run on it. The release goes out with the misses in signoff/pending and is not
signed off.

Run r11 rebuilt commit d4fcdb7, which is not a release: its sign-off also ended SIGNOFF FAIL. doc/integration.rst gives its
figures where they differ from r10's.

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
| `make ci` | the test command: testbench, mutants and coverage under `signoff` and the four-state reset check with its bad input, beside the flow through placement with its checks, the early sign-off run and the floorplan check on a bad input |
| `make signoff` | outside CI: every stage to GDS from a clean checkout, then the whole `signoff` run beside the project's own checks below (`make project-checks`) |
| `make bench` | the testbench alone under `signoff` |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | flow stages, each saving its database under `build/flow/main`; `grt` repairs on the global route (`flow/grt_repair.tcl`), `route` ends with threshold swaps chosen on the extracted routes for setup, hold and slew (`flow/eco_extract.tcl`, `flow/eco.tcl`, `flow/eco_swap.tcl`), and `final` writes the GDS |
| `make scan-sim`, `make mbist-sim` | shift through all 16 chains, and a full MBIST pass started and read through the TAP, on a netlist written from `SIM_DB` (the routed database by default) |
| `make figures` | utilization, outline, SLVT share and clock insertion at SS and FF |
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
| `tests/cases/` | inputs that the project's checks are shown to fail on |

## Open items

Every miss of run r11 stands in `signoff/pending` with its figure and cause. In short:

- Hold misses by 0.25 ps at FF on one scan path (`u_checkpoints.entry_history[5112]` QN into `[5072]` SI, no cell between),
  whose capturing leaf buffer is 39.6 ps slower than the launching one's. The routed stage now takes the launching flop to a
  slower threshold flavour (+8.5 ps on r11's routes apart); no rebuild has run it.
- One scan input over the slew limit, 320.4 ps against 320 at SS, driven over a long wire by a hold delay cell. The routed
  stage now swaps such a driver to a faster flavour; no rebuild has run it.
- Port registers spread to +37.4 ps from their own mean at SS against 30 ps. A branch of two buffers from the level-3 clock net
  for the late ones brought the spread to -10.9 to +19.9 ps at SS and -6.4 to +9.2 ps at FF on r10's tree (a trial,
  runs/trials/port_clock_branch.tcl); it is not yet in the flow, and hanging them one level up failed twice.
- The worst setup paths owe much of their margin to skew between gated and free branches (62 ps on r10's worst path). The
  repairs close them by speed; the clock trims do not yet address it.
- The clock tree is the tree builder's with the project's trims, not the plan's drawn trunk, and has no double-spacing rule: on
  the root nets alone the rule broke the global route's timing (runs/third_route.rst).
- Two macros are clocked late against their targets after the tree (`u_bank_t0.u_way0` at 433.9 ps and `u_way1` at 400.0 ps for
  362.5); timing passes at their paths.
