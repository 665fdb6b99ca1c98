# Slice constraints, functional mode

# Core clock
create_clock -name core_clk -period 943 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test controls
# Test mode is static and low in functional operation.
set_case_analysis 0 [get_ports test_mode]
# The layout flow may set upr_test_free to leave scan enable free, so that its buffer
# tree and the scan inputs of the flip-flops are timed and repaired in the same run.
if {![info exists ::upr_test_free] || !$::upr_test_free} {
  # Scan enable is static and low in functional operation.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Scan enable changes only between shift and capture, many periods ahead of the edge that
  # uses it, so the flow leaves its setup out and repairs its hold alone.
  set_false_path -setup -from [get_ports scan_en]
}

# Environment
source [file join [file dirname [info script]] upr_common.sdc]

# The register file has a typical Liberty view only, so its delays carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port budgets, counted from the mean clock arrival at the slice's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Link layer, south edge
set link_inputs [get_ports -filter "direction == input" lnk_*]
set link_outputs [get_ports -filter "direction == output" lnk_*]
set_input_delay {*}$core -max 450 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 450 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# Crossbar requests and grants, north edge
set requests [get_ports {xrq_req_* xcp_req_*}]
set grants [get_ports {xrq_gnt xcp_gnt xcp_gnt_local}]
# Split of the one-cycle request-grant loop. A request must leave the slice by
# 218 ps after the mean clock arrival and a grant may come 745 ps after it, so
# the top has 527 ps between the two. The top's loop paths kept 91 ps of setup
# slack at its final stage on release 1.3, while the grant window set the
# slice's margin after its tree, so 15 ps of the top's share went to the grants.
set_output_delay {*}$core -max 725 $requests
set_output_delay {*}$core -min 0 $requests
set_input_delay {*}$core -max 745 $grants
# The earliest grant at FF in the top came 32 ps after the slice's mean register
# arrival. Less 10 ps of margin, hold is padded for 20 ps.
set_input_delay {*}$core -min 20 $grants

# Crossbar headers, north edge
set headers_out [get_ports {xrq_out_* xcp_out_*}]
set headers_in [get_ports {xrq_in_* xcp_in_*}]
# The traversal's split leaves the slice 198 ps for a header out and 205 ps
# for a header in. The top's traversal paths kept 79 ps after placement, 99 ps
# after the tree and 41 ps extracted, and gave 17 ps of them.
set_output_delay {*}$core -max 745 $headers_out
set_output_delay {*}$core -min 0 $headers_out
set_input_delay {*}$core -max 738 $headers_in
# The earliest header input at FF in the top, the destination multiplexer's
# valid register, came 22 ps after the slice's mean register arrival. Less 7 ps
# of margin, hold is padded for 15 ps. The top's own hold check at the slice
# pins stands behind it.
set_input_delay {*}$core -min 15 $headers_in

# Credits, fence, tick, registers, handle release, reset and scan, north edge
set north_inputs [get_ports {fence_dec* fence_drained cto_tick cfg_sel cfg_write cfg_addr* cfg_wdata* cfg_port_id*
                             rst_n scan_in* scan_en test_mode}]
set north_outputs [get_ports {xrq_credit xcp_credit* fence_retire_* fence_busy* cfg_ack cfg_rdata* pb_* scan_out*}]
set_input_delay {*}$core -max 500 $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set_output_delay {*}$core -max 500 $north_outputs
set_output_delay {*}$core -min 0 $north_outputs
