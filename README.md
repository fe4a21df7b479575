# Holme-IBP

Holme-IBP is the indirect branch target predictor of a server CPU core, one instance per core and 96 per chip. It follows the
ITTAGE scheme: a PC-indexed base table and four tagged tables hashed with growing lengths of path and call-depth history, ten
256x64 SRAM macros in all, with recovery checkpoints for redirects, a line prefetch on low confidence, and a pass-through of the
instruction cache's 528-bit fill bus. The block `holme_ibp` is one flat level in ASAP7 at 900 MHz, with mux-D scan, a March C-
MBIST engine and an IEEE 1149.1 TAP.

![Placement of run r6](runs/holme_ibp_place.png)

Placement of run r6 (commit c64f899): macros in orange, one row of five facing pairs with the base table in the centre, the fill
bus stages at the west and east edges.

**The block is not signed off.** The design is placed at 1.111 ns and has had a first clock tree, whose hold repair did not
close. Routing, the GDS and the whole sign-off run are still to come, so most targets below are not yet measured.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | at least 7 lookups in 8 cycles | 7.0 | bench `test=workload`, 6f902c9 |
| Latency, fetch address to target | at most 5 cycles | 4 | bench `test=workload`, 6f902c9 |
| clk_core setup at SS, placed, ideal clocks | WNS within 55 ps of 1.111 ns at this stage | -16.0 ps (TNS -0.47 ns) | r6, c64f899 |
| clk_core setup at SS after the clock tree | no negative slack | +1.9 ps | r7, 7a76b21 |
| Hold at FF | no negative slack | -53.1 ps after the tree, repair stopped at the buffer limit | r7, 7a76b21 |
| Port-register skew | within 30 ps of the mean at SS and FF | -7.5 to +44.1 ps at SS, -2.7 to +35.7 ps at FF | r7, 7a76b21 |
| Utilization | 52% | 52.0% | r6, c64f899 |
| Outline | 1.6:1 | 226.53 x 141.48 um core, 1.601 | r6, c64f899 |
| Placed cells | about 50,000 (ceiling 100,000) | 48,795 before the clock tree, 64,032 after it with 11,349 hold buffers | r6, c64f899; r7, 7a76b21 |
| SLVT share | at most 25% of cells | 9.5% | r6, c64f899 |
| Static IR drop at 1.25 times the load | at most 3% per rail (2.4% at the measured load) | 1.89% VDD, 1.41% VSS at the floorplan (estimate) | r6 floorplan, c64f899 |
| Scan chains | 16, lengths within 2% | stitched at placement, not yet simulated | r6, c64f899 |
| Modes func, mbist, shift, capture at SS and FF | every mode closed | not run | |
| DRC, LVS, antennas | clean | not run | |

Figures that rest on the SRAM's abstract or typical-only Liberty are estimates.

## Use

The project needs the machine's OpenROAD, Yosys (with read_slang), Verilator, KLayout, OpenROAD-flow-scripts in `$FLOW_HOME`
with the ASAP7 platform, and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench and mutants under `signoff`, the flow through placement with its checks, the early sign-off run, and the floorplan check on a bad input |
| `make bench` | the testbench alone under `signoff` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt` | flow stages, each saving its database under `build/flow/main` |
| `make ir-floorplan` | static drop at the floorplan with 4 mW a macro |
| `make picture` | the placement picture in `runs/` |

`build/` is a link to a folder outside the checkout. A stage is redone when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/`, `tb/` | the reference model and the self-checking testbench |
| `constraints/` | the flow SDC and one sign-off SDC per mode |
| `flow/` | ORFS configuration and the project's hooks: floorplan, pins, macros, power grid, scan, repair |
| `scripts/` | the floorplan check |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | the run table and the records of decisive runs |
| `tests/cases/` | inputs that the project's checks are shown to fail on |

## Open items

- Clock tree balance between gated and free branches, hold repair, routing, GDS, and the whole sign-off run in every mode
  (runs/clock_tree.rst). The tree builder left one checkpoint clock gate unclocked in every run, and `flow/cts_gates.tcl`
  joins it to the nearest gate's net.
- Coverage is not yet measured; it joins CI at RTL freeze.
