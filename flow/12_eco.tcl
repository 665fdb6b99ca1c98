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

# Spread of the slice clock pins on the extracted trunk
set spread_before 0.0
set early_before 0.0
if {$level eq "upr_top"} {
  source $flow_dir/clock_taps.tcl
  set ::slice_taps [find_slice_taps]
  set spread_before [slice_spread]
  puts "before the ECO: slice clock pins within [format %.1f $spread_before] ps"

  # Register groups early against the slices' registers, at the corner of the balance
  set group_pins [register_groups]
  set slice_total 0.0
  foreach value [slice_arrivals $clock_balance_scene] {
    set slice_total [expr {$slice_total + $value}]
  }
  set register_target [expr {$slice_total / [llength $::slice_taps] + [slice_insertion $clock_balance_scene]}]
  set early_before 0.0
  dict for {tap pins} $group_pins {
    set early_before [expr {max($early_before, $register_target - [tap_arrival $pins $clock_balance_scene])}]
  }
  puts "before the ECO: register groups up to [format %.1f $early_before] ps before the slices' registers at $clock_balance_scene"

  # Register and reference clock roots against the same target, since they were
  # balanced on estimates like the groups
  set root_pins [clock_root_taps]
  dict for {tap pins} $root_pins {
    set early [expr {$register_target - [tap_arrival $pins $clock_balance_scene]}]
    puts "before the ECO: $tap [format %.1f $early] ps before the slices' registers at $clock_balance_scene"
    set early_before [expr {max($early_before, $early)}]
  }
}

# Run the ECO on any miss, hold within its margin included
set eco_rounds 0
if {$setup_before < 0 || $hold_before < $eco_hold_margin || $limits_before > 0
    || ($level eq "upr_top" && ($spread_before > $clock_slice_spread || $early_before > $clock_delay_step))} {
  incr eco_rounds

  eco_note

  # Repair on the extracted wires
  # Delay the early slice taps to the latest on the extracted trunk, then size them again
  if {$level eq "upr_top"} {
    set latest [tcl::mathfunc::max {*}[slice_arrivals]]
    foreach slice_tap $::slice_taps {
      lassign $slice_tap tap iterm
      delay_tap $tap [list [get_pins [$iterm getName /]]] $latest {}
    }
    rule_clock_trunk
    size_slice_taps {}

    # Delay the early register groups to the slices' registers again. The
    # extracted group trees came out up to 40 ps faster than their estimate.
    set slice_total 0.0
    foreach value [slice_arrivals $clock_balance_scene] {
      set slice_total [expr {$slice_total + $value}]
    }
    set register_target [expr {$slice_total / [llength $::slice_taps] + [slice_insertion $clock_balance_scene]}]
    dict for {tap pins} [dict merge $group_pins $root_pins] {
      set added [delay_tap $tap $pins $register_target {} $clock_balance_scene]
      puts "ECO: $tap after $added delay cells, [format %.1f [tap_arrival $pins $clock_balance_scene]] ps against [format %.1f $register_target] ps"
    }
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
