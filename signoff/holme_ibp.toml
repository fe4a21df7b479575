include = "signoff/holme_ibp.limits.toml"
design = "design.json"

# the flow's build folder, build/flow/RUN (make RUN=...)
[vars]
run = "main"

[files]
synth = "build/flow/$run/results/asap7/holme_ibp/base/1_2_yosys.v"
odb = "build/flow/$run/results/asap7/holme_ibp/base/6_final.odb"
gds = "build/flow/$run/results/asap7/holme_ibp/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/holme_ibp_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/holme_ibp_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/holme_ibp_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/holme_ibp_capture.sdc"]

# clocks and resets, driven and loaded like every other port. In test mode the
# resets reach the logic directly, so they then get the tester's budget.
[[timing.port]]
name = "clk_core"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ring_clk"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "tck"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "trst_n"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*rst_n"
modes = ["func", "mbist"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*rst_n"
modes = ["shift", "capture"]
input_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Scan ports in func and mbist keep the delays that the flow times them
# with, half a clk_core period, so that every port has one. The mode's own
# constraints make their paths false, since nothing drives or samples them at
# speed, and their chain-end registers are no port registers.
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps plain flops for mux-D scan flops and stitches the chains after synthesis"

[[retimed]]
registers = ["u_prefetch.queue_line*"]
reason = "Yosys's memory passes turn the four 42-bit words of the prefetch queue into two 84-bit words, so the netlist's registers carry the RTL's names with other bit positions; the queue rests on the random runs"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches that the scan stitching places wherever a chain passes from one clock net to another"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "mbist"]
reason = "outside resets, asserted at once and released through two-flop synchronizers; ring_rst_n also reaches the clk_core copies of CONTROL and of the snapshot through a plain two-flop synchronizer, u_ring_reset_core, which asserts and releases on clk_core edges"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, the clk_core copies of CONTROL and of the snapshot then take rst_n, and the tester holds both resets around every capture pulse"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 asynchronous reset of the TAP, whose flops are not scanned"

# synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_start"]
reason = "MBIST start from the TAP into clk_core through u_start_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done", "u_mbist.running"]
reason = "MBIST done and running from clk_core into tck through u_tap.u_status_sync; running is captured only while the synchronized done is clear, so the two bits, which change on one edge, are never read together"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.config_toggle_q", "u_ring_node.snapshot_request_q"]
reason = "CONTROL update toggle and snapshot request from ring_clk into clk_core through u_config_sync and u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.snapshot_ack_q"]
reason = "snapshot acknowledge from clk_core into ring_clk through u_ack_sync"

# data held while a synchronized handshake crosses
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.control_q"]
reason = "CONTROL is held in ring_clk while its toggle crosses, and the core copy, which takes the ring reset alone, loads only when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.snapshot_q"]
reason = "the counter snapshot is held in clk_core and reaches the ring data only once the acknowledge has crossed and nothing is pending; only the ring reset clears it, while the ring reads nothing"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail", "u_mbist.fail_addr", "u_mbist.fail_macro"]
reason = "the MBIST result is held while done is set and rst_n stays high, and the TAP captures it only through the synchronized done. A new start clears it with done, and a status read after a start needs an instruction scan of more than two tck cycles, by which the synchronized done has fallen"

[power]
mode = "func"
# 4 mW a macro in all, less the 2.57 mW that its Liberty charges at 900 MHz (SS)
macro_mw.fakeram_256x64 = 1.43

# Bumps on a 50 um array, each fed as its 16 um pad on the M9 straps of its own
# net beneath it. Written by flow/bump_sources.tcl from the floorplan database;
# rerun it when the outline or the M8 and M9 straps change.
sources.VDD = [["M9", 18.580, 6.080], ["M9", 12.580, 6.080], ["M9", 6.580, 6.080], ["M9", 18.580, 94.080], ["M9", 18.580, 100.080], ["M9", 18.580, 106.080], ["M9", 12.580, 94.080], ["M9", 12.580, 100.080], ["M9", 12.580, 106.080], ["M9", 6.580, 94.080], ["M9", 6.580, 100.080], ["M9", 6.580, 106.080], ["M9", 66.580, 44.080], ["M9", 66.580, 50.080], ["M9", 66.580, 56.080], ["M9", 60.580, 44.080], ["M9", 60.580, 50.080], ["M9", 60.580, 56.080], ["M9", 120.580, 6.080], ["M9", 114.580, 6.080], ["M9", 108.580, 6.080], ["M9", 120.580, 94.080], ["M9", 120.580, 100.080], ["M9", 120.580, 106.080], ["M9", 114.580, 94.080], ["M9", 114.580, 100.080], ["M9", 114.580, 106.080], ["M9", 108.580, 94.080], ["M9", 108.580, 100.080], ["M9", 108.580, 106.080], ["M9", 168.580, 44.080], ["M9", 168.580, 50.080], ["M9", 168.580, 56.080], ["M9", 162.580, 44.080], ["M9", 162.580, 50.080], ["M9", 162.580, 56.080], ["M9", 156.580, 44.080], ["M9", 156.580, 50.080], ["M9", 156.580, 56.080], ["M9", 216.580, 6.080], ["M9", 210.580, 6.080], ["M9", 216.580, 94.080], ["M9", 216.580, 100.080], ["M9", 216.580, 106.080], ["M9", 210.580, 94.080], ["M9", 210.580, 100.080], ["M9", 210.580, 106.080]]
sources.VSS = [["M9", 21.580, 44.080], ["M9", 21.580, 50.080], ["M9", 21.580, 56.080], ["M9", 15.580, 44.080], ["M9", 15.580, 50.080], ["M9", 15.580, 56.080], ["M9", 9.580, 44.080], ["M9", 9.580, 50.080], ["M9", 9.580, 56.080], ["M9", 69.580, 6.080], ["M9", 63.580, 6.080], ["M9", 57.580, 6.080], ["M9", 69.580, 94.080], ["M9", 69.580, 100.080], ["M9", 69.580, 106.080], ["M9", 63.580, 94.080], ["M9", 63.580, 100.080], ["M9", 63.580, 106.080], ["M9", 57.580, 94.080], ["M9", 57.580, 100.080], ["M9", 57.580, 106.080], ["M9", 117.580, 44.080], ["M9", 117.580, 50.080], ["M9", 117.580, 56.080], ["M9", 111.580, 44.080], ["M9", 111.580, 50.080], ["M9", 111.580, 56.080], ["M9", 171.580, 6.080], ["M9", 165.580, 6.080], ["M9", 159.580, 6.080], ["M9", 171.580, 94.080], ["M9", 171.580, 100.080], ["M9", 171.580, 106.080], ["M9", 165.580, 94.080], ["M9", 165.580, 100.080], ["M9", 165.580, 106.080], ["M9", 159.580, 94.080], ["M9", 159.580, 100.080], ["M9", 159.580, 106.080], ["M9", 219.580, 44.080], ["M9", 219.580, 50.080], ["M9", 219.580, 56.080], ["M9", 213.580, 44.080], ["M9", 213.580, 50.080], ["M9", 213.580, 56.080], ["M9", 207.580, 44.080], ["M9", 207.580, 50.080], ["M9", 207.580, 56.080]]

# coverage points that no input can reach
[[coverage.exclude]]
module = "ibp_mbist"
text = ["if (mem_mismatch[m]) begin", "if (fail_q == '0 && mem_mismatch != '0) begin"]
reason = "a March C- read mismatches only on a faulty macro, and the macro's simulation model has no faults"

[[coverage.exclude]]
module = "ibp_pkg"
text = ["function automatic int bits_for"]
reason = "a constant function, evaluated only when CKPT_POINTER_WIDTH is elaborated"
