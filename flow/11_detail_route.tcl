# Detailed route

source [file dirname [info script]]/common.tcl
source $flow_dir/corners.tcl
set stage 11_detail_route

set ::clock_tree_built 1
load_corner_stage 10_global_route {
  set_wire_rc -clock -layer $::clock_wire_layer
  estimate_parasitics -placement
}

# Hold long nets to the layers of their global route, which the estimates
# at global route and the extraction must share
run_hook before_detail_route

# Route on a fixed thread count, so that runs repeat
set_thread_count $route_threads
detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1

# Markers and antennas left by the router
set drc_count 0
if {[file exists $reports/${stage}_drc.rpt]} {
  set handle [open $reports/${stage}_drc.rpt]
  set drc_count [llength [regexp -all -inline {violation type} [read $handle]]]
  close $handle
}
set antennas [check_antennas -report_file $reports/${stage}_antenna.rpt]

save_stage $stage
set ::clock_rule_routed 1
estimate_wires -global_routing
set stage_figures [list router_drc $drc_count antenna_nets $antennas]
source $flow_dir/report_stage.tcl
