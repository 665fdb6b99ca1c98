include = "signoff/upr_top.limits.toml"
design = "designs/upr_top.json"
related_clocks = [["core_clk", "axil_clk"]]

[vars]
slice_views = "build/upr_slice/views"

[files]
synth = "build/upr_top/synth/upr_top.v"
def = "build/upr_top/final/upr_top.def"
gds = "build/upr_top/final/upr_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/upr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/upr_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "upr_slice"
lef = "$slice_views/upr_slice.lef"
gds = "build/upr_slice/final/upr_slice.gds"
lib = { slow = "$slice_views/upr_slice_ss.lib", typical = "$slice_views/upr_slice_tt.lib", fast = "$slice_views/upr_slice_ff.lib" }

[[crossing]]
scheme = "other"
from = ["u_ref_reset.hold_n_q", "u_ref_reset.release_n_q", "u_cto_tick.toggle_q"]
to = ["scan_out"]
reason = "the reference-domain flip-flops end the scan chains; scan_out carries their data only in shift mode, with one shift clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_cto_tick.toggle_q"]
reason = "the reference toggle enters the core domain through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axil_n", "rst_ref_n"]
reason = "each reset is asserted asynchronously and released through its domain's synchronizer"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain changes clock domain"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flip-flops and lock-up latches are swapped in and stitched by the layout flow"
