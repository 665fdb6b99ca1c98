# Top constraints, scan shift mode

# Scan clock on every clock port
create_clock -name scan_clk -period 10000 [get_ports {clk_core clk_axil clk_ref}]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Test controls
# Scan enable and test mode are held high while the chains shift.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Environment
source [file join [file dirname [info script]] upr_common.sdc]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# Every data port, resets included, since test mode bypasses the reset synchronizers
set data_inputs [all_inputs -no_clocks]
set data_outputs [all_outputs]
set_input_delay {*}$scan -max 4000 $data_inputs
set_input_delay {*}$scan -min 0 $data_inputs
set_output_delay {*}$scan -max 4000 $data_outputs
set_output_delay {*}$scan -min 0 $data_outputs

# Resets
# Each reset reaches its synchronizer's first two stages asynchronously in this mode too,
# and the second stage absorbs a release near the clock edge, so removal is not checked there.
set_false_path -hold -from [get_ports {rst_core_n rst_axil_n rst_ref_n}] \
  -to [get_pins {u_*_reset.u_stage0/RESETN u_*_reset.u_stage1/SETN}]
