# Timing ECO on the routed design, fill and supplies

source [file dirname [info script]]/common.tcl
source $flow_dir/corners.tcl
source $flow_dir/eco.tcl
set stage 12_eco

# Time on extracted wires
set ::clock_tree_built 1
set ::before_spef $results/${stage}_before.spef
file delete $::before_spef
load_corner_stage 11_detail_route {
  if {![file exists $::before_spef]} {
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $::before_spef
  }
  read_spef $::before_spef
}
set block [ord::get_db_block]
set setup_before [worst_slack -max -corner ss]
set hold_before [expr {min([worst_slack -min -corner ss], [worst_slack -min -corner ff])}]
report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_limits_before.rpt
set handle [open $reports/${stage}_limits_before.rpt]
set limits_before [llength [regexp -all -inline {VIOLATED} [read $handle]]]
close $handle
puts "before the ECO: setup [format %.1f $setup_before] ps, hold [format %.1f $hold_before] ps, $limits_before limit violations"

# Measure the slice taps, register groups and clock roots on the extracted trunk
set taps_off 0
if {$level eq "upr_top"} {
  source $flow_dir/clock_taps.tcl
  set ::slice_taps [find_slice_taps]
  set group_pins [register_groups]
  set root_pins [clock_root_taps]
  set taps_off [clock_taps_off [measure_clock_taps "before the ECO" $group_pins $root_pins]]
}

# Run the ECO on any miss, hold within its margin included
set eco_rounds 0
if {$setup_before < 0 || $hold_before < $eco_hold_margin || $limits_before > 0 || $taps_off} {
  incr eco_rounds

  eco_note

  # Rebalance the clock taps, then repair on the extracted wires
  if {$level eq "upr_top"} {
    rebalance_clock_taps $group_pins $root_pins
  }

  run_hook before_repair
  global_route -start_incremental
  repair_nets -slew_margin $slew_margin
  repair_setup -setup_margin 0
  repair_hold -hold_margin $eco_hold_margin
  mend_hold $hold_mend_cells $hold_mend_setup
  trim_hold $hold_mend_cells $eco_hold_margin $eco_setup_target

  eco_place_route
}

# Give back SLVT that the repairs on estimated wires took and the extracted layout does not need
if {$threshold_share_aim > 0} {
  recover_threshold $threshold_share_aim $threshold_slack_floor
}

# Fill the rows and tie the new cells to the supplies
filler_placement $filler_cells
global_connect
check_placement

# Markers left by the router
set drc_count 0
if {[file exists $reports/${stage}_drc.rpt]} {
  set handle [open $reports/${stage}_drc.rpt]
  set drc_count [llength [regexp -all -inline {violation type} [read $handle]]]
  close $handle
} elseif {[file exists $reports/11_detail_route_drc.rpt]} {
  set handle [open $reports/11_detail_route_drc.rpt]
  set drc_count [llength [regexp -all -inline {violation type} [read $handle]]]
  close $handle
}
set antennas [check_antennas -report_file $reports/${stage}_antenna.rpt]

# Save ahead of extraction, which drops the router's patches
save_stage $stage
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/$stage.spef
read_spef $results/$stage.spef
set stage_figures [list eco_rounds $eco_rounds router_drc $drc_count antenna_nets $antennas]
source $flow_dir/report_stage.tcl
