# Slice constraints, functional mode, for every grade
# A grade's file sets upr_core_period, the core clock's period in ps, and sources this one.

# Core clock
create_clock -name core_clk -period $upr_core_period [get_ports clk_core]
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

# Crossbar ports, north edge
# Each crossbar port has a window inside the slice, in ps from the mean clock
# arrival at its registers, the same at every grade: a request leaves within
# its window, a grant or header in arrives a window ahead of the next edge.
# The top takes what the period leaves between them. Plan, section Budgets.
set request_window 224
set grant_window 192
set header_out_window 198
set header_in_window 205

# Requests and grants: the one-cycle request-grant loop
set requests [get_ports {xrq_req_* xcp_req_*}]
set grants [get_ports {xrq_gnt xcp_gnt xcp_gnt_local}]
set_output_delay {*}$core -max [expr {$upr_core_period - $request_window}] $requests
set_output_delay {*}$core -min 0 $requests
set_input_delay {*}$core -max [expr {$upr_core_period - $grant_window}] $grants
# The earliest grant at FF in the top came 32 ps after the slice's mean register
# arrival. Less 10 ps of margin, hold is padded for 20 ps.
set_input_delay {*}$core -min 20 $grants

# Headers, crossing the crossbar in one cycle
set headers_out [get_ports {xrq_out_* xcp_out_*}]
set headers_in [get_ports {xrq_in_* xcp_in_*}]
set_output_delay {*}$core -max [expr {$upr_core_period - $header_out_window}] $headers_out
set_output_delay {*}$core -min 0 $headers_out
set_input_delay {*}$core -max [expr {$upr_core_period - $header_in_window}] $headers_in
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
