# Common set-up of the layout stages

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)
set reports $results/reports
file mkdir $results $reports

source $flow_dir/settings/kit.tcl
source $flow_dir/settings/$level.tcl

set_thread_count $::env(FLOW_THREADS)

# Hardened blocks read by the top
set block_lefs {}
set block_libs {}
if {[info exists ::env(FLOW_BLOCKS)]} {
  foreach block $::env(FLOW_BLOCKS) {
    lappend block_lefs $::env(FLOW_BUILD)/$block/views/$block.lef
    lappend block_libs $::env(FLOW_BUILD)/$block/views/${block}_ss.lib
  }
}

proc read_libraries {} {
  foreach lib [concat $::slow_libs $::block_libs] {
    read_liberty $lib
  }
}

proc read_physical {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::block_lefs] {
    read_lef $lef
  }
}

proc read_timing {} {
  read_sdc $::env(FLOW_SDC)
  source $::rc_script
  set_dont_use $::dont_use_cells
}

# Routing layers and wire estimates need the tracks
proc read_layers {} {
  source $::layers_script
}

# Run a tool-specific addition if the tool set has one for this step
proc run_hook {name} {
  set hook $::env(FLOW_HOOKS)/$name.tcl
  if {[file exists $hook]} {
    puts "hook $name"
    uplevel #0 [list source $hook]
  }
}

# Estimate the wires, with the tool set's own estimate of the clock rule nets once they are routed
proc estimate_wires {kind} {
  estimate_parasitics $kind
  set ::estimate_kind $kind
  run_hook after_estimate
}

# Repair slew, load and fanout on the nets of static test ports as well, which
# their case analysis hides from repair but not from sign-off's limits
proc repair_nets {args} {
  set held {}
  if {[info exists ::static_test_ports]} {
    set held $::static_test_ports
  }
  foreach port $held {
    unset_case_analysis [get_ports $port]
  }
  hold_cells_barred 1
  repair_design {*}$args
  hold_cells_barred 0
  foreach port $held {
    set_case_analysis 0 [get_ports $port]
  }
}

# Repair setup without the delay cells, which only hold repair takes
proc repair_setup {args} {
  hold_cells_barred 1
  repair_timing -setup {*}$args
  hold_cells_barred 0
}

# Repair hold without the cells that the level bars from hold padding
proc repair_hold {args} {
  set barred {}
  foreach pattern $::hold_barred_cells {
    foreach cell [get_lib_cells -quiet */$pattern] {
      lappend barred [get_name $cell]
    }
  }
  if {[llength $barred] > 0} {
    set_dont_use $barred
  }
  repair_timing -hold {*}$args
  if {[llength $barred] > 0} {
    unset_dont_use $barred
    set_dont_use $::dont_use_cells
  }
}

proc hold_cells_barred {barred} {
  if {[llength $::hold_only_cells] == 0} {
    return
  }
  if {$barred} {
    set_dont_use $::hold_only_cells
  } else {
    unset_dont_use $::hold_only_cells
  }
}

proc load_stage {name} {
  read_libraries
  read_db $::results/$name.odb
  read_timing
  read_layers
  run_hook after_load
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
  puts "saved $name"
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Snap a coordinate to a grid that starts at the die origin
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}
