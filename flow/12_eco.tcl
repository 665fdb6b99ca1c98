# Timing ECO on the routed design, fill and supplies

source [file dirname [info script]]/common.tcl
source $flow_dir/corners.tcl
set stage 12_eco

set ::clock_tree_built 1
load_corner_stage 11_detail_route
set block [ord::get_db_block]

# Time on extracted wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/${stage}_before.spef
read_spef $results/${stage}_before.spef
set setup_before [worst_slack -max -corner ss]
set hold_before [expr {min([worst_slack -min -corner ss], [worst_slack -min -corner ff])}]
report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_limits_before.rpt
set handle [open $reports/${stage}_limits_before.rpt]
set limits_before [llength [regexp -all -inline {VIOLATED} [read $handle]]]
close $handle
puts "before the ECO: setup [format %.1f $setup_before] ps, hold [format %.1f $hold_before] ps, $limits_before limit violations"

set eco_rounds 0
if {$setup_before < 0 || $hold_before < 0 || $limits_before > 0} {
  incr eco_rounds

  # Note every cell and the pin count of every net
  set before_cells [dict create]
  foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set before_pins [dict create]
  foreach net [$block getNets] {
    dict set before_pins [$net getName] [llength [$net getITerms]]
  }

  # Repair on the extracted wires
  run_hook before_repair
  global_route -start_incremental
  repair_design -slew_margin $slew_margin
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $hold_margin

  # Legalize with untouched cells locked, so that only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Take the wires off every net whose pins changed or moved
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
      continue
    }
    if {![dict exists $before_pins $name] || [dict get $before_pins $name] != [llength [$net getITerms]]} {
      dict set touched $name $net
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before_cells]}] cells added, [dict size $touched] nets to route again"
  global_route -end_incremental
  set_thread_count $route_threads
  detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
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
