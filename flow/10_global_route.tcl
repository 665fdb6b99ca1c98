# Global route and repair on routed wires

source [file dirname [info script]]/common.tcl
source $flow_dir/corners.tcl
source $flow_dir/eco.tcl
set stage 10_global_route

set ::clock_tree_built 1
load_corner_stage 9_cts {
  set_wire_rc -clock -layer $::clock_wire_layer
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# Hold long nets to one layer pair, which the detailed router then keeps
run_hook before_global_route

# Route with room kept on the lower layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $reports/${stage}_congestion.rpt
set ::clock_rule_routed 1
estimate_wires -global_routing

# Repair on the routed estimate, then route the touched nets again
run_hook before_repair
global_route -start_incremental
repair_nets -slew_margin $slew_margin
repair_setup -setup_margin $route_setup_margin
repair_hold -hold_margin $hold_margin
if {$hold_trim} {
  trim_hold $hold_mend_cells $hold_margin $route_setup_margin
}

# Give back the SLVT that the repairs took beyond the level's aim, so that the
# share is within its limit before the ECO as well as after it
if {$threshold_share_aim > 0} {
  recover_threshold $threshold_share_aim $threshold_slack_floor
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
check_placement
estimate_wires -global_routing

# Global route stops on overflow of the real tracks. Gcells over the capacity
# that the adjustments leave are counted here and reported.
set over_adjusted 0
if {[file exists $reports/${stage}_congestion.rpt]} {
  set handle [open $reports/${stage}_congestion.rpt]
  set over_adjusted [llength [regexp -all -inline {violation type} [read $handle]]]
  close $handle
}

# Antenna count on the global routes
set antennas [check_antennas -report_file $reports/${stage}_antenna.rpt]

save_stage $stage
set stage_figures [list overflow 0 over_adjusted_gcells $over_adjusted antenna_nets $antennas]
source $flow_dir/report_stage.tcl
