# Written by scripts/eco_config.py from signoff/upr_slice_1100.toml; run make eco-configs after a change there
# Sign-off of a metal-only ECO of upr_slice on the release's routed database
include = "signoff/upr_slice_1100.limits.toml"
design = "designs/upr_slice_1100.json"

[files]
synth = "build/metal_eco/upr_slice/synth/upr_slice.v"
def = "build/upr_slice/metal_eco/upr_slice.def"
gds = "build/upr_slice/metal_eco/upr_slice.gds"

[frozen]
start = "build/upr_slice/final/upr_slice.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only ECO: spare and tie cells of the released base layers take new connections on the signal routing layers alone"

[[mode]]
name = "func"
sdc = ["constraints/upr_slice_1100_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/upr_slice_1100_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Slice port budgets at the 1.10 GHz grade, from the plan's budget table
[[timing.port]]
name = "lnk_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "xrq_req_*"
modes = ["func"]
output_ns = [0.0, 0.685]

[[timing.port]]
name = "xcp_req_*"
modes = ["func"]
output_ns = [0.0, 0.685]

[[timing.port]]
name = "xrq_gnt"
modes = ["func"]
input_ns = [0.020, 0.717]

[[timing.port]]
name = "xcp_gnt*"
modes = ["func"]
input_ns = [0.020, 0.717]

[[timing.port]]
name = "xrq_out_*"
modes = ["func"]
output_ns = [0.0, 0.711]

[[timing.port]]
name = "xcp_out_*"
modes = ["func"]
output_ns = [0.0, 0.711]

[[timing.port]]
name = "xrq_in_*"
modes = ["func"]
input_ns = [0.015, 0.704]

[[timing.port]]
name = "xcp_in_*"
modes = ["func"]
input_ns = [0.015, 0.704]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "xrq_gnt"
modes = ["shift"]
input_ns = [0.020, 4.0]

[[timing.port]]
name = "xcp_gnt*"
modes = ["shift"]
input_ns = [0.020, 4.0]

[[timing.port]]
name = "xrq_in_*"
modes = ["shift"]
input_ns = [0.015, 4.0]

[[timing.port]]
name = "xcp_in_*"
modes = ["shift"]
input_ns = [0.015, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset synchronizer to bypass; the port keeps the partitions' test interface alike"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the layout flow"
