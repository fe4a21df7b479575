# Holme-IBP

Holme-IBP is the indirect branch target predictor of a server CPU core, one instance per core and 96 per chip. It follows the
ITTAGE scheme: a PC-indexed base table and four tagged tables hashed with growing lengths of path and call-depth history, ten
256x64 SRAM macros in all, with recovery checkpoints for redirects, a line prefetch on low confidence, and a pass-through of the
instruction cache's 528-bit fill bus. The block `holme_ibp` is one flat level in ASAP7 at 900 MHz, with mux-D scan, a March C-
MBIST engine and an IEEE 1149.1 TAP. Being flat, its own timing is the flat timing of the block.

![Routed layout of run r8](runs/holme_ibp_layout.png)

Routed layout of run r8 (RTL c64f899), fill left out: macros in orange, one row with the base table's pair in the
centre and a single macro at each edge, the record entries in yellow, the checkpoints in green, the lookup pipeline in purple, the
fill bus stages at the west and east edges.

**The block is not signed off.** Run r8 took the frozen RTL through every stage to a routed database, whose detailed route
ended with no violation, and a GDS, and a whole `signoff` run was made on it. Setup, hold, removal and slew misses remain
(signoff/pending), because the routed repair stage could not route its changes (runs/first_route.rst). `make signoff` has not
yet been run from a clean checkout.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | at least 7 lookups in 8 cycles | 7.0 | bench `workload`, r8 sign-off run |
| Latency, fetch address to target | at most 5 cycles | 4 | bench `workload`, r8 sign-off run |
| clk_core setup at SS, func and mbist | no negative slack | -96.2 ps, 42 endpoints, one record bit | r8 sign-off run, 55fb749 |
| Hold at FF, func and mbist | no negative slack | -23.4 ps, 44 endpoints | r8 sign-off run, 55fb749 |
| Shift and capture at SS and FF | no negative slack | hold -299 ps (ring_clk into clk_core synchronizers in shift), removal -69.6 ps, capture recovery -4.34 ns | r8 sign-off run, 55fb749 |
| Slew | at most 320 ps | 210 pins over, worst 417 ps | r8 sign-off run, 55fb749 |
| Port-register skew | within 30 ps of their mean at SS and FF | -13.9 to +29.6 ps at SS, -8.5 to +25.4 ps at FF from the register mean | r8 routed, `make figures` |
| Clock insertion at the registers | | 419.8 ps mean at SS, 213.2 ps at FF | r8 routed, `make figures` |
| Utilization | 52% | 52.7% at placement, 55.3% after the tree | r8, `make figures` |
| Outline | 1.6:1 | 226.53 x 141.48 um core, 1.601 | r8, `make figures` |
| Placed cells | about 50,000 (ceiling 100,000) | 49,786 placed, 55,098 after the tree and repair (taps, fill and macros aside) | r8 |
| SLVT share | at most 25% of cells | 10.3% | r8, `make figures` |
| Static IR drop at 1.25 times the load | at most 3% per rail | full-rate lookup 3.31% VDD, 4.39% VSS; all-macro MBIST 2.64% VDD, 2.27% VSS (estimates); signoff's drop at the workload passes 2.4% | r8, `make ir-loads` and sign-off run |
| Scan chains | 16, lengths within 2% | 1,039 to 1,040 flops, 992 lockup latches, shift clean on the routed netlist | r8, `make scan-sim` |
| MBIST | full pass on all ten macros through the TAP | pass on the routed netlist | r8, `make mbist-sim` |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 100% and 100%; 30/30 and 20/20 | r8 sign-off run |
| Routing, DRC, LVS | clean | detailed route ended with no violation; the r8 database written after extraction fails all three, the same routes written before extraction, as the routed stage now does, pass routing, drc and lvs in runs of those checks alone | r8, runs/first_route.rst |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL, 20 checks passed, 9 failed (signoff/pending) | r8 sign-off run, 55fb749 |

Figures that rest on the SRAM's abstract or typical-only Liberty are estimates.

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
| `make ci` | the test command: testbench, mutants and coverage under `signoff`, the four-state reset check and its bad input, the flow through placement with its checks, the early sign-off run, and the floorplan check on a bad input |
| `make signoff` | outside CI: every stage to GDS from a clean checkout, the whole `signoff` run, and the project's own checks below |
| `make bench` | the testbench alone under `signoff` |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | flow stages, each saving its database under `build/flow/main`; `route` includes the routed repair (`flow/eco.tcl`) and `final` writes the GDS |
| `make scan-sim`, `make mbist-sim` | shift through all 16 chains, and a full MBIST pass started and read through the TAP, on a netlist written from `SIM_DB` (the routed database by default) |
| `make figures` | utilization, outline, SLVT share and clock insertion at SS and FF |
| `make ir-loads` | static drop at 1.25 times the full-rate lookup and the all-macro MBIST loads |
| `make xcheck` | four-state Icarus run in which no control output may be unknown after reset |
| `make ir-floorplan`, `make picture` | static drop at the floorplan; the layout picture in `runs/` |
| `make views` | hand-off views of the routed block in `build/flow/main/views`: a timing model of the func mode at SS and at FF, each written in a session of its own and without the inputs' driving cells, the abstract LEF, the netlist without physical-only cells, the SPEF and the func SDC as read |
| `make *-bad` | each project check on its bad input from `tests/cases/`, passing only when the check fails |

`build/` is a link to a folder outside the checkout. A stage is redone when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/`, `tb/` | the reference model, the self-checking testbench, and the scan, MBIST and four-state benches |
| `constraints/` | the flow SDC and one sign-off SDC per mode |
| `flow/` | ORFS configuration and the project's hooks: floorplan, pins, macros, power grid, scan, clock tree, repair, routed repair |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the specification's locked limits, and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | the run table and the records of decisive runs |
| `tests/cases/` | inputs that the project's checks are shown to fail on |

## Open items

Every miss stands in `signoff/pending` with its figure and cause. In short:

- The routed repair (`flow/eco.tcl`) sizes and buffers well, but its detailed route found 1.12 million violations in its first
  pass, so it is switched off and the setup, hold and slew misses it would mend remain.
- Shift mode times `ring_clk` against `clk_core` with about 300 ps between their trees, and the reset synchronizers miss
  removal in shift and capture. Both need work in the tree and the flow constraints.
- Static drop at the full-rate lookup misses 3% at the south end of the base pair's channel.
- The clock tree is the stock tree builder's, not the plan's trunk, and `flow/clock_trim.tcl` names each macro clock buffer
  and its net alike (the routed stage renames the nets).
- The r8 stages ran with stops and restarts in one build folder; `make signoff` from a clean checkout has not been run.
