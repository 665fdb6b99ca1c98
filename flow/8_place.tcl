# Repair and detailed placement

source [file dirname [info script]]/common.tcl

load_stage 7_global_place
estimate_parasitics -placement

# Mend slew and load, with the scan enable freed for the time being, since repair
# leaves a net under case analysis without its buffer tree
run_hook before_repair
unset_case_analysis [get_ports $scan_enable_port]
repair_nets
set_case_analysis 0 [get_ports $scan_enable_port]

# Repair setup and legalize
repair_setup -setup_margin $setup_margin
detailed_placement
check_placement
estimate_parasitics -placement

# Repair again what legalization took back, and legalize the few changes
repair_setup -setup_margin $setup_margin
detailed_placement
check_placement
estimate_parasitics -placement

save_stage 8_place
source $flow_dir/report_place.tcl
