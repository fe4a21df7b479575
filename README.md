# Holme-IBP

Holme-IBP is the indirect branch target predictor of a server CPU core, one instance per core and 96 per chip. It follows the
ITTAGE scheme: a PC-indexed base table and four tagged tables hashed with growing lengths of path and call-depth history, ten
256x64 SRAM macros in all, with recovery checkpoints for redirects, a line prefetch on low confidence, and a pass-through of the
instruction cache's 528-bit fill bus. The block `holme_ibp` is one flat level in ASAP7 at 900 MHz, with mux-D scan, a March C-
MBIST engine and an IEEE 1149.1 TAP. Being flat, its own timing is the flat timing of the block.

![Routed layout of run r10](runs/holme_ibp_layout.png)

Routed layout of run r10 (release rebuild, commit 41aef8a), fill left out: macros in orange, one row with the base table's pair
in the centre and a single macro at each edge, the record entries in yellow, the checkpoints in green, the lookup pipeline in
purple, the fill bus stages at the west and east edges.

**The block is not signed off.** Run r10 rebuilt the frozen RTL from a clean clone of commit 41aef8a with one `make signoff`
in 163 minutes: every stage to a routed database and a GDS, the whole `signoff` run with `--record`, and the project's checks
beside it (runs/third_route.rst). The sign-off run ended SIGNOFF FAIL with 25 checks passed. Setup, hold, removal, slew,
capacitance, clocks, IR drop and DRC pass in every mode at SS, TT and FF. Routing, LVS and parasitics fail on 15 open nets: the
routed stage's five threshold swaps lost those nets' wires in its own session, which also leaves r10's slack optimistic on
those paths. The routed stage now applies the swaps in a session of its own (commit 0cefa09). With that stage run on r10's detailed route in a folder of its own (not a rebuild), a whole
sign-off run passed 28 checks, routing, LVS and parasitics among them, and failed only slack: setup misses by 6.9 ps at SS on two
endpoints, a path on which hold repair had put a 125 ps delay cell. Hold repair now keeps the setup margin (commit f87d618),
which no rebuild has run yet.

## Targets and results

Every figure below is from run r10, one `make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record` from a clean clone of commit
41aef8a in an empty build folder (runs/third_route.rst), unless the row names another run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | at least 7 lookups in 8 cycles | 7.0 | bench `workload`, r10 sign-off run |
| Latency, fetch address to target | at most 5 cycles | 4 | bench `workload`, r10 sign-off run |
| clk_core setup, func and mbist | no negative slack at SS, TT and FF | +8.0 ps at SS (r9: -24.9 ps), optimistic on the 15 open nets; -6.9 ps on two endpoints once their wires were back (r10's routes through the routed stage of 0cefa09, not a rebuild) | r10 sign-off run |
| Hold, func and mbist | no negative slack | +2.6 ps at FF, +14.9 ps at TT, +23.7 ps at SS (r9: +1.7 ps at FF) | r10 sign-off run |
| Shift and capture at SS, TT and FF | no negative slack | hold +2.6 ps at FF (r9: -39.8 ps at SS on three scan inputs), setup +529 ps, reset removal +27.1 ps at FF | r10 sign-off run |
| Slew and capacitance | at most 320 ps; Liberty's capacitance | none over; worst 310 ps and 17.4 fF (r9: 7 pins and one wire buffer over) | r10 sign-off run |
| Clock slew | at most 60 ps | 56.1 ps at TT | r10 sign-off run |
| Port-register skew | within 30 ps of their mean at SS and FF | -13.5 to +35.8 ps at SS, -7.9 to +27.3 ps at FF from their own mean (miss at SS) | r10, `make figures` |
| Clock insertion at the registers | | 414.5 ps mean at SS, 210.7 ps at FF | r10, `make figures` |
| Utilization | 52% | 52.7% at placement, 56.6% after the tree and repairs | r10, `make figures` |
| Outline | 1.6:1 | 226.53 x 141.48 um core, 1.601; die 32,849 um2 | r10, `make figures`, sign-off goals |
| Placed cells | about 50,000 (ceiling 100,000) | 49,817 placed, 59,052 after the tree and the repairs (taps, fill and macros aside) | r10 |
| SLVT share | at most 25% of cells | 9.7% | r10, `make figures` |
| Static IR drop at 1.25 times the load | at most 3% per rail | full-rate lookup 2.59% VDD, 2.18% VSS; all-macro MBIST 2.48% VDD, 1.92% VSS (estimates); signoff's drop at the workload passes | r10, `make ir-loads` and sign-off run |
| Scan chains | 16, lengths within 2% | 1,039 to 1,040 flops, 992 lockup latches, shift clean on the routed netlist from three starting states | r10, `make scan-sim` |
| MBIST | full pass on all ten macros through the TAP | pass on the routed netlist, three starting states | r10, `make mbist-sim` |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 100% and 100%; 30/30 and 20/20 | r10 sign-off run |
| Routing, DRC, LVS | clean | detailed route with no violation after six passes; DRC passes; routing and LVS fail on the 15 open nets | r10 sign-off run |
| Timing models | within 5 ps of the block | every compared arc within 0.6 ps at SS and FF | r10, `make views` |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL, 25 checks passed; failed: routing, lvs, parasitics (signoff/pending); figures in runs/signoff.csv | r10 sign-off run |
| Rebuild time | the project's aim: about 4.5 hours or less | 163 minutes on 12 threads, sign-off and project checks included (r9: 339 minutes on 8) | r10 |
| CI | the project's aim: about 20 minutes | 21.9 minutes in a clean clone of 0089e47 with an empty HOME, while r10 ran beside it | `.ci/run` |

Figures that rest on the SRAM's abstract or typical-only Liberty are estimates.

## Release 1.0

Release 1.0 is commit 41aef8a, tagged `v1.0`, the commit that run r10 rebuilt. Its hand-off views are written by `make views`
from r10's database (timing models at SS and FF, abstract, netlist, SPEF, the constraints of all four modes and the scan chain
description), and production test is described in doc/test.rst, integration in doc/integration.rst. Run r10's sign-off ended
SIGNOFF FAIL, so `signoff run --release` was not run on it. The release goes out with the misses in signoff/pending and is not
signed off.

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
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | flow stages, each saving its database under `build/flow/main`; `grt` repairs on the global route (`flow/grt_repair.tcl`), `route` ends with threshold swaps on the extracted routes (`flow/eco_extract.tcl`, `flow/eco.tcl`), and `final` writes the GDS |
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
| `runs/` | the run table and the records of decisive runs |
| `tests/cases/` | inputs that the project's checks are shown to fail on |

## Open items

Every miss of run r10 stands in `signoff/pending` with its figure and cause. In short:

- 15 nets open after the routed stage's threshold swaps, which fail routing, LVS and parasitics and leave r10's slack on the
  swapped cells' paths unread. The swaps are now applied to the routed database in a session of their own, which kept every wire
  on r10's database; the fix is not yet in a clean rebuild.
- Port registers spread to +35.8 ps from their mean at SS against 30 ps. The late ones sit on five leaf buffers of the lookup's
  P0 registers; hanging them one level up overloaded those nets, and a buffer of their own is the next trial.
- Setup misses by 6.9 ps at SS on two endpoints once the swapped nets have their wires (r10's routes through the new routed
  stage). Hold repair on the global route had spent the setup margin (+35.8 ps before it, +0.7 ps after) and put a 125 ps
  delay cell on that path, and sign-off reads the path 15 ps slower than the routed stage did. Hold repair now keeps the
  setup margin and the swaps aim 20 ps above zero (commit f87d618); no rebuild has run them.
- The worst setup paths owe much of their miss to skew: 85 ps on r9's (the capturing record entry 70 ps before the registers'
  mean) and 62 ps on r10's (launch at 428.0 ps, capture at 366.3 ps). The repairs close them by speed; the clock trims do not
  yet address it.
- The clock tree is the tree builder's with the project's trims, not the plan's drawn trunk, and has no double-spacing rule: on
  the root nets alone the rule broke the global route's timing (runs/third_route.rst).
- Two macros are clocked late against their targets after the tree (`u_bank_t0.u_way0` at 433.9 ps and `u_way1` at 400.0 ps for
  362.5); timing passes at their paths.
