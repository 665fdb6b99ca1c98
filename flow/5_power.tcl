# Power grid

source [file dirname [info script]]/common.tcl

load_stage 4_taps

# Join every supply pin to its net
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power $power_net -ground $ground_net

# Build the core grid
define_pdn_grid -name core_grid -voltage_domains Core -pins $power_pin_layers
foreach {layer width} $grid_rails {
  add_pdn_stripe -grid core_grid -layer $layer -width $width -followpins
}
foreach {layer options} $grid_straps {
  add_pdn_stripe -grid core_grid -layer $layer {*}$options
}
foreach {layers options} $grid_connects {
  add_pdn_connect -grid core_grid -layers $layers {*}$options
}

# Reach the supply pins of the macros
define_pdn_grid -name macro_grid -voltage_domains Core -macro -cells $macro_grid_cells
foreach {layer options} $macro_grid_straps {
  add_pdn_stripe -grid macro_grid -layer $layer {*}$options
}
foreach {layers options} $macro_grid_connects {
  add_pdn_connect -grid macro_grid -layers $layers {*}$options
}

pdngen

# Add bump pads where the level has them
if {[info exists bump_pitch]} {
  source $flow_dir/bumps.tcl
}

save_stage 5_power
