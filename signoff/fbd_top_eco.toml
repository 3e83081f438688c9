include = "signoff/fbd_top.limits.toml"
design = "designs/fbd_top.json"
patience = 4

# The revision's top is signed off from inside its copy of the tree (build/eco/tree), like its
# slice. The top's routed database is the base revision's, unchanged; 'make eco-top' copies it into
# the copy's flow variant 'eco' and merges its GDS with the revision's slice. The base revision's
# build folder lies two folders up.
[vars]
variant = "eco"
base = "../.."
results = "build/flow/fbd_top/results/asap7/fbd_top"
# The base revision's flow variant whose database the revision's top copies (make eco-top)
top_variant = "timing"

[files]
synth = "$base/flow/fbd_top/results/asap7/fbd_top/base/1_2_yosys.v"
odb = "$results/$variant/6_final.odb"
gds = "$results/$variant/6_final.gds"

# Port budgets beyond the locked functional ones. Scan ports give 30% of their clock's period to
# the outside in both modes. In shift the functional ports keep their functional budgets, which only
# matter there as the tester's own timing. Scan enable changes only between scan loads, so its
# tree gets the whole period. Every input is driven by a BUFx2 and every output sees 3 fF.
[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.0]

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "pix*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

# The revision's slice in all four instances, from the ECO's database; the header unit's views are
# the base revision's, copied beside them, and its report is its sign-off inside the copy
# (make eco-header-signoff).
[[macro]]
name = "fbd_slice"
lef = "build/views/fbd_slice/fbd_slice.lef"
gds = "build/views/fbd_slice/fbd_slice.gds"
lib = { slow = "build/views/fbd_slice/fbd_slice_slow.lib", fast = "build/views/fbd_slice/fbd_slice_fast.lib", typical = "build/views/fbd_slice/fbd_slice_typical.lib" }
report = "build/signoff/fbd_slice_eco/report.json"

[[macro]]
name = "fbd_header"
lef = "build/views/fbd_header/fbd_header.lef"
gds = "build/views/fbd_header/fbd_header.gds"
lib = { slow = "build/views/fbd_header/fbd_header_slow.lib", fast = "build/views/fbd_header/fbd_header_fast.lib", typical = "build/views/fbd_header/fbd_header_typical.lib" }
report = "build/signoff/fbd_header/report.json"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[mode]]
name = "func"
sdc = ["constraints/fbd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbd_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains by the flow after synthesis"

# AXI read address fields that the interface fixes: 32-byte aligned addresses, one ID, bursts of
# 1, 2 or 8 beats of 32 bytes, INCR, normal non-secure data, cacheable and bufferable.
[[allow]]
what = "constant_output"
names = [
  "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
  "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]",
  "axi_arsize[0]", "axi_arsize[1]", "axi_arsize[2]", "axi_arburst[0]", "axi_arburst[1]",
  "axi_arid[0]", "axi_arid[1]", "axi_arid[2]", "axi_arid[3]",
  "axi_arcache[0]", "axi_arcache[1]", "axi_arcache[2]", "axi_arcache[3]",
  "axi_arprot[0]", "axi_arprot[1]", "axi_arprot[2]",
]
reason = "fixed by the AXI read port's definition in the interface: aligned 32-byte beats, one ID, INCR bursts of 1, 2 or 8 beats"

# Response ID and last flag
[[allow]]
what = "unread_input"
names = ["axi_rid[0]", "axi_rid[1]", "axi_rid[2]", "axi_rid[3]", "axi_rlast"]
reason = "every read uses ID 0, which an RTL assertion holds in every bench run, and beats are counted by the destination list"

# Clock-domain crossings between clk_core and clk_fabric. The request FIFO and the return buffer
# pass Gray-coded pointers (synthesis shares each pointer's top bit with its binary count), and
# their words are read only behind the synchronized pointers. No assertion checks the Gray coding.
[[crossing]]
scheme = "synchroniser"
from = ["u_axi_reader.fabric_ready", "u_request_fifo.read_binary[3]", "u_request_fifo.read_gray",
  "u_request_fifo.write_binary[3]", "u_request_fifo.write_gray", "u_return_buffer.read_binary[6]",
  "u_return_buffer.read_gray", "u_return_buffer.write_binary[6]", "u_return_buffer.write_gray"]
reason = "Gray-coded FIFO pointers and the fabric side's ready level, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_request_fifo.g_entry[*].entry"]
to = ["u_axi_reader.axi_araddr", "u_axi_reader.axi_arlen"]
reason = "request FIFO words, read on clk_fabric only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_return_buffer.error_bits"]
to = ["u_return_bus.sent_error"]
reason = "return buffer error flags, stored beside each word and read on clk_core only below the synchronized write pointer"

# Resets assert asynchronously and release through their synchronizers. Each pixel link's leaf
# clears with the raw core reset and takes its input from the core synchronizer's output.
[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
to = ["u_reset_control.u_fabric_in_core_sync.stage", "u_reset_control.u_fabric_sync.stage"]
reason = "fabric reset input, released through its synchronizers in both domains"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_control.g_link[*].u_leaf.q", "u_reset_control.u_core_in_fabric_sync.stage",
  "u_reset_control.u_core_sync.stage"]
reason = "core reset input, released through its synchronizers in both domains and the link leaves behind them"

# Scan input is read only in shift mode, and its setup check is cut outside it.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_header.scan_in", "u_slice*.scan_in"]
modes = ["func"]
reason = "scan input, read by the partitions' chains only while scan enable is high"

# Bumps on a 40 um pitch for each rail, each on a crossing of its own rail's M8 and M9 straps, the
# two rails 2.4 um apart along the strip and 20 um apart across it: rows of VSS at 8, 48, 88 and
# 128 um and of VDD at 28, 68 and 108 um from the die's bottom edge, 22 columns each. The VSS row at
# 128 um completes the array along the band's north edge, where the register files draw (static drop
# on VSS 2.86% without it, 1.72% with it, on the top of commit 31f00f0).
[power]
sources.VDD = [
  ["M9", 12.832, 28.0], ["M9", 12.832, 68.0], ["M9", 12.832, 108.0],
  ["M9", 52.832, 28.0], ["M9", 52.832, 68.0], ["M9", 52.832, 108.0],
  ["M9", 92.832, 28.0], ["M9", 92.832, 68.0], ["M9", 92.832, 108.0],
  ["M9", 132.832, 28.0], ["M9", 132.832, 68.0], ["M9", 132.832, 108.0],
  ["M9", 172.832, 28.0], ["M9", 172.832, 68.0], ["M9", 172.832, 108.0],
  ["M9", 212.832, 28.0], ["M9", 212.832, 68.0], ["M9", 212.832, 108.0],
  ["M9", 252.832, 28.0], ["M9", 252.832, 68.0], ["M9", 252.832, 108.0],
  ["M9", 292.832, 28.0], ["M9", 292.832, 68.0], ["M9", 292.832, 108.0],
  ["M9", 332.832, 28.0], ["M9", 332.832, 68.0], ["M9", 332.832, 108.0],
  ["M9", 372.832, 28.0], ["M9", 372.832, 68.0], ["M9", 372.832, 108.0],
  ["M9", 412.832, 28.0], ["M9", 412.832, 68.0], ["M9", 412.832, 108.0],
  ["M9", 452.832, 28.0], ["M9", 452.832, 68.0], ["M9", 452.832, 108.0],
  ["M9", 492.832, 28.0], ["M9", 492.832, 68.0], ["M9", 492.832, 108.0],
  ["M9", 532.832, 28.0], ["M9", 532.832, 68.0], ["M9", 532.832, 108.0],
  ["M9", 572.832, 28.0], ["M9", 572.832, 68.0], ["M9", 572.832, 108.0],
  ["M9", 612.832, 28.0], ["M9", 612.832, 68.0], ["M9", 612.832, 108.0],
  ["M9", 652.832, 28.0], ["M9", 652.832, 68.0], ["M9", 652.832, 108.0],
  ["M9", 692.832, 28.0], ["M9", 692.832, 68.0], ["M9", 692.832, 108.0],
  ["M9", 732.832, 28.0], ["M9", 732.832, 68.0], ["M9", 732.832, 108.0],
  ["M9", 772.832, 28.0], ["M9", 772.832, 68.0], ["M9", 772.832, 108.0],
  ["M9", 812.832, 28.0], ["M9", 812.832, 68.0], ["M9", 812.832, 108.0],
  ["M9", 852.832, 28.0], ["M9", 852.832, 68.0], ["M9", 852.832, 108.0],
]
sources.VSS = [
  ["M9", 10.432, 8.0], ["M9", 10.432, 48.0], ["M9", 10.432, 88.0],
  ["M9", 50.432, 8.0], ["M9", 50.432, 48.0], ["M9", 50.432, 88.0],
  ["M9", 90.432, 8.0], ["M9", 90.432, 48.0], ["M9", 90.432, 88.0],
  ["M9", 130.432, 8.0], ["M9", 130.432, 48.0], ["M9", 130.432, 88.0],
  ["M9", 170.432, 8.0], ["M9", 170.432, 48.0], ["M9", 170.432, 88.0],
  ["M9", 210.432, 8.0], ["M9", 210.432, 48.0], ["M9", 210.432, 88.0],
  ["M9", 250.432, 8.0], ["M9", 250.432, 48.0], ["M9", 250.432, 88.0],
  ["M9", 290.432, 8.0], ["M9", 290.432, 48.0], ["M9", 290.432, 88.0],
  ["M9", 330.432, 8.0], ["M9", 330.432, 48.0], ["M9", 330.432, 88.0],
  ["M9", 370.432, 8.0], ["M9", 370.432, 48.0], ["M9", 370.432, 88.0],
  ["M9", 410.432, 8.0], ["M9", 410.432, 48.0], ["M9", 410.432, 88.0],
  ["M9", 450.432, 8.0], ["M9", 450.432, 48.0], ["M9", 450.432, 88.0],
  ["M9", 490.432, 8.0], ["M9", 490.432, 48.0], ["M9", 490.432, 88.0],
  ["M9", 530.432, 8.0], ["M9", 530.432, 48.0], ["M9", 530.432, 88.0],
  ["M9", 570.432, 8.0], ["M9", 570.432, 48.0], ["M9", 570.432, 88.0],
  ["M9", 610.432, 8.0], ["M9", 610.432, 48.0], ["M9", 610.432, 88.0],
  ["M9", 650.432, 8.0], ["M9", 650.432, 48.0], ["M9", 650.432, 88.0],
  ["M9", 690.432, 8.0], ["M9", 690.432, 48.0], ["M9", 690.432, 88.0],
  ["M9", 730.432, 8.0], ["M9", 730.432, 48.0], ["M9", 730.432, 88.0],
  ["M9", 770.432, 8.0], ["M9", 770.432, 48.0], ["M9", 770.432, 88.0],
  ["M9", 810.432, 8.0], ["M9", 810.432, 48.0], ["M9", 810.432, 88.0],
  ["M9", 850.432, 8.0], ["M9", 850.432, 48.0], ["M9", 850.432, 88.0],
  ["M9", 10.432, 128.0],
  ["M9", 50.432, 128.0],
  ["M9", 90.432, 128.0],
  ["M9", 130.432, 128.0],
  ["M9", 170.432, 128.0],
  ["M9", 210.432, 128.0],
  ["M9", 250.432, 128.0],
  ["M9", 290.432, 128.0],
  ["M9", 330.432, 128.0],
  ["M9", 370.432, 128.0],
  ["M9", 410.432, 128.0],
  ["M9", 450.432, 128.0],
  ["M9", 490.432, 128.0],
  ["M9", 530.432, 128.0],
  ["M9", 570.432, 128.0],
  ["M9", 610.432, 128.0],
  ["M9", 650.432, 128.0],
  ["M9", 690.432, 128.0],
  ["M9", 730.432, 128.0],
  ["M9", 770.432, 128.0],
  ["M9", 810.432, 128.0],
  ["M9", 850.432, 128.0],
]

# Nothing of the top changes. Its DEF stands for the base revision's database, which the variant
# holds as an identical copy; the slices' LEF is the revision's, with the same outline and pins.
[frozen]
start = "$base/flow/fbd_top/results/asap7/fbd_top/$top_variant/6_final.def"
keep = ["ports", "netlist", "outline", "pins", "pin_order", "clock_tree", "placement"]
