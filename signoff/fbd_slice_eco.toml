include = "signoff/fbd_slice.limits.toml"
design = "designs/fbd_slice.json"

# The revision is signed off from inside its copy of the tree (build/eco/tree), where designs/ and
# tests/cases hold the patched RTL and the revision's vectors, and the copy's build/ holds its
# synthesis and the ECO's databases. The base revision's databases lie in the main tree's build/,
# two folders up.
[vars]
variant = "eco"
results = "build/flow/fbd_slice/results/asap7/fbd_slice"
synth = "build/flow/fbd_slice/results/asap7/fbd_slice/base/1_2_yosys.v"
start = "../../flow/fbd_slice/results/asap7/fbd_slice/repair/6_final.odb"

[files]
synth = "$synth"
odb = "$results/$variant/6_final.odb"
gds = "$results/$variant/6_final.gds"

# Partition port budgets: the top owns 70% of the period on every port, and scan enable, which
# changes only between scan loads, gives its whole period to the inside. Functional inputs arrive
# at least 10% of the functional period after the clock, in both modes, since they come from the
# top's registers across its wiring. Reset and scan inputs have no such floor.
[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
input_pct = [0.0, 70.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [10.0, 70.0]
output_pct = [0.0, 70.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.95, 70.0]
output_pct = [0.0, 70.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# The bench runs the whole design, so the other levels' memories need their models too.
[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/fbd_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbd_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains by the flow after synthesis"

# The ECO changes the slice's logic only. Outline, pins and their order, macros, the clock tree and
# every placed cell stay where the base revision's routed slice has them.
[frozen]
start = "$start"
keep = ["ports", "outline", "pins", "pin_order", "clock_tree", "placement"]
except = [
  # the revision's two new registers, on existing clock leaves of their context slots
  "u_field_decode/g_ctx[0].midpoint_q$_DFF_P_",
  "u_field_decode/g_ctx[1].midpoint_q$_DFF_P_",
  # synthesized gates of the old cones, swept by the ECO once they drive nothing
  "u_*/_*_",
]
reason = "the clock tree gains the two new midpoint registers, u_field_decode.g_ctx[0].midpoint_q and g_ctx[1].midpoint_q, on the clock leaves of their neighbours; the placement loses the synthesized gates of the old cones, which the ECO sweeps once they drive nothing. The sweep removes cells and moves none, which the goal on cells_moved holds"

# Disturbance of the ECO: no cell of the base revision moves, and cells added or moved stay under
# 2% of the slice's instances
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "eco_disturbance_pct"
value = "100 * (cells_added + cells_moved) / placed_cells"
max = 2.0
