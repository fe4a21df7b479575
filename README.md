# Holme-IBP

Holme-IBP is the indirect branch target predictor of a server CPU core, one instance per core and 96 per chip. It follows the
ITTAGE scheme: a PC-indexed base table and four tagged tables hashed with growing lengths of path and call-depth history, ten
256x64 SRAM macros in all, with recovery checkpoints for redirects, a line prefetch on low confidence, and a pass-through of the
instruction cache's 528-bit fill bus. The block `holme_ibp` is one flat level in ASAP7 at 900 MHz, with mux-D scan, a March C-
MBIST engine and an IEEE 1149.1 TAP. Being flat, its own timing is the flat timing of the block.

![Routed layout of run r9](runs/holme_ibp_layout.png)

Routed layout of run r9 (RTL c64f899, flow 0a23fcd), fill left out: macros in orange, one row with the base table's pair in
the centre and a single macro at each edge, the record entries in yellow, the checkpoints in green, the lookup pipeline in
purple, the fill bus stages at the west and east edges.

**The block is not signed off.** Run r9 rebuilt the frozen RTL from a clean clone with one `make signoff`: every stage to a
routed, repaired database and a GDS, the whole `signoff` run with `--record`, and the project's checks (runs/second_route.rst).
Its whole sign-off run ended SIGNOFF FAIL with 25 checks passed. Slack and electrical fail on the misses below; clocks and
record failed only on pending rows left from run r8 that no longer matched a failure, and those rows are gone from the list.
Setup at SS misses by 24.9 ps on one record bit, three scan input paths miss hold in shift and capture, seven pins miss the
slew limit and one wire buffer its capacitance limit; each stands in signoff/pending with its cause.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | at least 7 lookups in 8 cycles | 7.0 | bench `workload`, r9 sign-off run |
| Latency, fetch address to target | at most 5 cycles | 4 | bench `workload`, r9 sign-off run |
| clk_core setup at SS, func and mbist | no negative slack | -24.9 ps, 24 endpoints, one record bit (r8: -96.2 ps) | r9 sign-off run, 0a23fcd |
| Hold, func and mbist | no negative slack | +1.7 ps at FF, +10.5 ps at TT, +13.4 ps at SS (r8: -23.4 ps at FF) | r9 sign-off run, 0a23fcd |
| Shift and capture at SS, TT and FF | no negative slack | hold -39.8 ps at SS on three scan inputs (r8: -299 ps), setup met, reset removal +80.5 ps (r8: -69.6 ps) | r9 sign-off run, 0a23fcd |
| Slew and capacitance | at most 320 ps; Liberty's capacitance | 7 pins over, worst 410 ps (r8: 210 pins); one wire buffer at 24.2 fF against 23.0 fF | r9 sign-off run, 0a23fcd |
| Port-register skew | within 30 ps of their mean at SS and FF | -11.7 to +36.3 ps at SS, -7.0 to +27.8 ps at FF from their mean (miss at SS) | r9 routed, `make figures` |
| Clock insertion at the registers | | 413.5 ps mean at SS, 210.2 ps at FF | r9 routed, `make figures` |
| Utilization | 52% | 52.7% at placement, 55.5% after the tree and repair | r9, `make figures` |
| Outline | 1.6:1 | 226.53 x 141.48 um core, 1.601 | r9, `make figures` |
| Placed cells | about 50,000 (ceiling 100,000) | 49,817 placed, 55,721 after the tree and the repairs (taps, fill and macros aside) | r9 |
| SLVT share | at most 25% of cells | 10.2% | r9, `make figures` |
| Static IR drop at 1.25 times the load | at most 3% per rail | full-rate lookup 2.57% VDD, 2.20% VSS (r8: 3.31%, 4.39%); all-macro MBIST 2.46% VDD, 1.92% VSS (estimates); signoff's drop at the workload passes 2.4% | r9, `make ir-loads` and sign-off run |
| Scan chains | 16, lengths within 2% | 1,039 to 1,040 flops, 992 lockup latches, shift clean on the routed netlist | r9, `make scan-sim` |
| MBIST | full pass on all ten macros through the TAP | pass on the routed netlist | r9, `make mbist-sim` |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 100% and 100%; 30/30 and 20/20 | r9 sign-off run |
| Routing, DRC, LVS | clean | routing, drc and lvs pass (drc on 69 of the die's 345 windows, as signoff draws them); the detailed route and the routed repair's reroute both ended with no violation | r9 sign-off run, 0a23fcd |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL, 25 checks passed; failed: slack and electrical (signoff/pending), and clocks and record on stale pending rows only; figures recorded in runs/signoff.csv | r9 sign-off run, 0a23fcd |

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
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | flow stages, each saving its database under `build/flow/main`; `route` includes the routed repair (`flow/eco_extract.tcl` and `flow/eco.tcl`) and `final` writes the GDS |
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

- Setup at SS misses by 24.9 ps on one record bit. The routed repair closed it in its own view (+5.3 ps) on the extracted
  routes, but it then routes every wire again, which moved the parasitics; the next repair needs a setup margin for that.
- Three scan inputs of chains that start on `ring_clk` registers miss hold by up to 39.8 ps in shift and capture: the flow's
  constraints bound them as `clk_core` ports crossing into `ring_clk` within one `clk_core` period, and the routed repair's
  setup sizing swapped their hold delay cells for fast buffers.
- Seven pins miss the slew limit and one wire buffer its capacitance limit; the routed repair's `repair_design` did not see them
  in its own view.
- Port registers spread to +36.3 ps from their mean at SS against 30 ps; the plan's trim after the tree is not built, and the
  clock tree is the stock tree builder's, not the plan's trunk.
- The flow's own constraints time `scan_en` into `ring_clk` registers with a multicycle hold whose clocks have no common period,
  which reads -31.1 ns in the flow's reports; sign-off holds `scan_en` constant, so only the flow's reports and hold repair see
  it (runs/second_route.rst).
- Run r9's routed stage ran the script of commit 0a23fcd in a clone made at 1a99a17; the earlier stages read no file that
  0a23fcd changed.
