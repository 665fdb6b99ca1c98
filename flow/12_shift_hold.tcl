# Hold of scan shift mode on the routed design
#
# The stages before this one time the functional SDC, with scan enable free,
# so that the scan paths inside the level are repaired under the functional
# clocks. Shift mode differs at the ports: one scan clock enters every clock
# port, and each input counts its earliest change from the mean clock arrival
# of all registers, where the functional SDC counts it from its own clock's
# registers or leaves its hold out (the resets). Here the shift-mode SDC is
# read on the extracted layout, and hold is repaired to the ECO's margin
# where it falls short.

source [file dirname [info script]]/common.tcl
source $flow_dir/corners.tcl
source $flow_dir/eco.tcl
set stage 12_shift_hold

set ::env(FLOW_SDC) $::env(FLOW_SHIFT_SDC)
set ::clock_tree_built 1
load_corner_stage 12_eco [list read_spef $results/12_eco.spef]
set block [ord::get_db_block]

proc shift_hold {} {
  return [expr {min([worst_slack -min -corner ss], [worst_slack -min -corner ff])}]
}

set report [open $reports/${stage}.rpt w]
foreach corner {ss ff} {
  puts $report "before: shift hold at $corner [format %.1f [worst_slack -min -corner $corner]] ps"
}
report_checks -path_delay min -corner ff -group_path_count 20 -format end > $reports/${stage}_before_ff.rpt
report_checks -path_delay min -corner ss -group_path_count 20 -format end > $reports/${stage}_before_ss.rpt
set hold_before [shift_hold]
puts "before: shift hold [format %.1f $hold_before] ps, margin $eco_hold_margin ps"

# Worst shift-mode hold of the paths from one input or to one output
proc port_hold {port} {
  set side [expr {[get_property $port direction] eq "output" ? "-to" : "-from"}]
  set path [lindex [find_timing_paths $side $port -path_delay min -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}

# Delay each input that falls short right behind its port buffer. Repair at
# the endpoints padded the resets' bypass trees, which the functional paths
# from the synchronizers share, and cost them 27 ps of setup; behind the port
# the delay reaches the shift paths alone.
proc pad_input {port cells margin} {
  set net [get_nets -of_objects $port]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 1 && [string match BUF* [get_property [get_property [lindex $loads 0] instance] ref_name]]} {
    set driver [get_property [lindex $loads 0] instance]
    set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == output"]]
  }
  set added 0
  while {[port_hold $port] < $margin && $added < 8} {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set inst [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $loads -buffer_name shift_pad -net_name shift_pad]
    incr added
    foreach cell $cells {
      replace_cell $inst $cell
      if {[port_hold $port] >= $margin} {
        break
      }
    }
    set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
  }
  return $added
}

# Delay each output that falls short right ahead of its port buffer. The register
# interface's outputs leave its earliest registers, about 50 ps ahead of the mean
# arrival that shift mode counts from at FF.
proc pad_output {port cells margin} {
  set loads [list $port]
  set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
  if {[llength $driver] == 1 && [string match BUF* [get_property [get_property $driver instance] ref_name]]} {
    set loads [get_pins -of_objects [get_property $driver instance] -filter "direction == input"]
  }
  set added 0
  while {[port_hold $port] < $margin && $added < 8} {
    set inst [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $loads -buffer_name shift_pad -net_name shift_pad]
    incr added
    foreach cell $cells {
      replace_cell $inst $cell
      if {[port_hold $port] >= $margin} {
        break
      }
    }
    set loads [get_pins -of_objects $inst -filter "direction == input"]
  }
  return $added
}

# Delay cells from the fastest, without those that the level bars from hold repair
set pad_cells {}
foreach cell [concat $hold_mend_cells $hold_only_cells] {
  set barred 0
  foreach pattern $hold_barred_cells {
    if {[string match $pattern $cell]} {
      set barred 1
    }
  }
  if {!$barred} {
    lappend pad_cells $cell
  }
}

set cells_added 0
if {$hold_before < $eco_hold_margin} {
  remove_fillers
  eco_note
  global_route -start_incremental
  foreach port [all_inputs -no_clocks] {
    set slack [port_hold $port]
    if {$slack eq "" || $slack >= $eco_hold_margin} {
      continue
    }
    set added [pad_input $port $pad_cells $eco_hold_margin]
    incr cells_added $added
    puts $report "[get_full_name $port]: [format %.1f $slack] ps, [format %.1f [port_hold $port]] ps after $added cells"
  }
  foreach port [all_outputs] {
    set slack [port_hold $port]
    if {$slack eq "" || $slack >= $eco_hold_margin} {
      continue
    }
    set added [pad_output $port $pad_cells $eco_hold_margin]
    incr cells_added $added
    puts $report "[get_full_name $port]: [format %.1f $slack] ps, [format %.1f [port_hold $port]] ps after $added cells"
  }
  puts "shift hold after padding the ports: [format %.1f [shift_hold]] ps"
  eco_place_route
  filler_placement $filler_cells
  global_connect
  check_placement
}

# Markers left by the router
set drc_count 0
if {[file exists $reports/${stage}_drc.rpt]} {
  set handle [open $reports/${stage}_drc.rpt]
  set drc_count [llength [regexp -all -inline {violation type} [read $handle]]]
  close $handle
}

# Save ahead of extraction, which drops the router's patches
save_stage $stage
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/$stage.spef
read_spef $results/$stage.spef

foreach corner {ss ff} {
  puts $report "after: shift hold at $corner [format %.1f [worst_slack -min -corner $corner]] ps"
}
puts $report "cells added: $cells_added"
puts $report "router markers: $drc_count"
close $report
report_checks -path_delay min -corner ff -group_path_count 20 -format end > $reports/${stage}_after_ff.rpt
report_checks -path_delay min -corner ss -group_path_count 20 -format end > $reports/${stage}_after_ss.rpt

set figures [open $reports/${stage}_figures.txt w]
puts $figures "level $level"
puts $figures "shift_hold_before_ps [format %.1f $hold_before]"
puts $figures "shift_hold_after_ps [format %.1f [shift_hold]]"
puts $figures "cells_added $cells_added"
puts $figures "router_drc $drc_count"
close $figures
puts "shift hold: [format %.1f $hold_before] ps before, [format %.1f [shift_hold]] ps after, $cells_added cells added, $drc_count router markers"
if {$drc_count > 0} {
  fail "the router left $drc_count markers after the shift-mode hold repair"
}
if {[shift_hold] < 0} {
  fail "shift-mode hold is still short by [format %.1f [expr {-[shift_hold]}]] ps"
}
