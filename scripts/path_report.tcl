# Worst setup paths of a level, as JSON

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

# Load the database, with the constraints as timed after the tree where there is one
set propagated [expr {[info exists ::env(CHECK_PROPAGATED)] && $::env(CHECK_PROPAGATED)}]
set ::clock_tree_built $propagated
read_libraries
read_db $::env(CHECK_DB)
read_timing
read_layers
run_hook after_load

# Parasitics from the global routes, from a SPEF, or from the placement
set parasitics $::env(CHECK_PARASITICS)
switch -- $parasitics {
  global_routing {
    if {[info exists ::env(CHECK_GUIDES)] && $::env(CHECK_GUIDES) ne ""} {
      read_guides $::env(CHECK_GUIDES)
    }
    estimate_parasitics -global_routing
  }
  placement {
    estimate_parasitics -placement
  }
  default {
    read_spef $parasitics
  }
}
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# Time the design first, so that its warnings stay out of the report
report_worst_slack -max -digits 2

# Keep one path for each of the worst endpoints
file mkdir [file dirname $::env(CHECK_PATHS)]
set count $::env(CHECK_PATH_COUNT)
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
  -format json > $::env(CHECK_PATHS)
puts "worst $count setup paths of $level ($parasitics) in $::env(CHECK_PATHS)"
