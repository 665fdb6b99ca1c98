# Top constraints, functional mode, for every grade
# A grade's file sets upr_core_period, the core clock's period in ps, and sources this one.

# Core clock
create_clock -name core_clk -period $upr_core_period [get_ports clk_core]

# Register clock, divided by two from the core clock outside the block with rising edges aligned
set upr_axil_period [expr {2 * $upr_core_period}]
create_clock -name axil_clk -period $upr_axil_period [get_ports clk_axil]

# Reference clock, asynchronous to both
create_clock -name ref_clk -period 10000 [get_ports clk_ref]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Test mode is static and low in functional operation.
set_case_analysis 0 [get_ports test_mode]
# The layout flow may set upr_test_free to leave scan enable free, so that the scan
# inputs of the flip-flops and the scan-enable tree are timed and repaired in the same run.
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

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axil [at_mean_arrival axil_clk]

# Link layer, south edge
set link_inputs [get_ports -filter "direction == input" lnk*]
set link_outputs [get_ports -filter "direction == output" lnk*]
set_input_delay {*}$core -max 380 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 380 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# Payload buffer handles, north edge
set handles [get_ports pb*]
set_output_delay {*}$core -max 425 $handles
set_output_delay {*}$core -min 0 $handles

# Register interface, west end
set axil_inputs [get_ports -filter "direction == input" axil_*]
set axil_outputs [get_ports -filter "direction == output" axil_*]
set_input_delay {*}$axil -max 1040 $axil_inputs
set_input_delay {*}$axil -min 0 $axil_inputs
set_output_delay {*}$axil -max 1040 $axil_outputs
set_output_delay {*}$axil -min 0 $axil_outputs

# Scan ports, west end
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core -max 380 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 380 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# Resets, west end
# Each reset is asserted asynchronously into the two-stage synchronizer of its domain and
# released through it, so only the wire from the port is bounded, to one period of that domain.
set_max_delay $upr_core_period -ignore_clock_latency -from [get_ports rst_core_n]
# The synchronizer's second stage absorbs a release near the clock edge, so removal is not checked.
set_false_path -hold -from [get_ports rst_core_n]
# The register-clock reset is bounded to one period of axil_clk, as above.
set_max_delay $upr_axil_period -ignore_clock_latency -from [get_ports rst_axil_n]
# The synchronizer's second stage absorbs a release near the clock edge, so removal is not checked.
set_false_path -hold -from [get_ports rst_axil_n]
# The reference reset is bounded to one period of ref_clk, as above.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_ref_n]
# The synchronizer's second stage absorbs a release near the clock edge, so removal is not checked.
set_false_path -hold -from [get_ports rst_ref_n]

# Reference to core crossing
# The reference toggle enters the core domain through the two-flop synchronizer upr_sync. Its wire
# is bounded to one core period, so that each toggle reaches the first stage within a cycle.
set_max_delay $upr_core_period -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks core_clk]
# The clocks are unrelated, so a hold check across the synchronizer has no meaning.
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks core_clk]

# Core and register clocks to the reference clock
# No functional path leaves the core or register domain for the reference domain. The only
# paths are the scan chains' lock-up latches into the reference flip-flops' scan inputs, which
# shift mode times with one clock. They are bounded here to one core period like the crossing
# above.
set_max_delay $upr_core_period -ignore_clock_latency -from [get_clocks {core_clk axil_clk}] -to [get_clocks ref_clk]
# Scan data into the reference domain is captured only in shift mode, so hold is not checked here.
set_false_path -hold -from [get_clocks {core_clk axil_clk}] -to [get_clocks ref_clk]
