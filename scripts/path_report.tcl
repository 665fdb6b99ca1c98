# Worst setup paths of a level

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

set parasitics $::env(CHECK_PARASITICS)
set propagated [expr {[info exists ::env(CHECK_PROPAGATED)] && $::env(CHECK_PROPAGATED)}]
set ::clock_tree_built $propagated

# Load the database with the layer values, routing layers and net layer ranges
read_libraries
read_db $::env(CHECK_DB)
source $::rc_script
read_layers
run_hook after_load

proc read_clocks {} {
  read_timing
  if {$::propagated} {
    set_propagated_clock [all_clocks]
  }
}

# Route the database again as the flow's global route does, and save the copy.
# The detailed wires go first, because the router follows them where they exist.
if {$parasitics eq "global_route"} {
  set block [ord::get_db_block]
  set wires 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr wires
    }
  }
  puts "path_report: detailed wires of $wires nets removed"

  # Time the placement with the tree, as global route does in the flow
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  read_clocks
  estimate_parasitics -placement

  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 50
  file mkdir [file dirname $::env(CHECK_ROUTED_DB)]
  write_db $::env(CHECK_ROUTED_DB)
  puts "path_report: global routes of $level in $::env(CHECK_ROUTED_DB)"
  exit 0
}

# Read the parasitics ahead of the SDC, whose port budgets take the registers'
# clock arrival from them, and again after it, since it sets loads and layer values
# that drop them
switch -- $parasitics {
  global_routing {
    set ::clock_rule_routed 1
    set load_parasitics {estimate_wires -global_routing}
  }
  placement {
    set load_parasitics {estimate_wires -placement}
  }
  default {
    set load_parasitics [list read_spef $parasitics]
  }
}
{*}$load_parasitics
read_clocks
{*}$load_parasitics

# Time the design first, so that its warnings stay out of the report
report_worst_slack -max -digits 4
set wns [expr {[sta::worst_slack_cmd max] * 1e12}]

proc ps {seconds} {
  return [format %.4f [expr {$seconds * 1e12}]]
}

# Launch time of a path: the clock at the launching register's clock pin, so
# that clock-to-output counts, or the start point's arrival at a port
proc launch {path_end} {
  set points [$path_end points]
  set first [lindex $points 0]
  set start [$first pin]
  # The path's pins run from the endpoint back to the clock source.
  set clock_pin [lindex [[$path_end path] pins] [llength $points]]
  if {$clock_pin ne "" && [get_property $start direction] eq "output" && ![$start is_top_level_port]} {
    set edge [expr {[$first edge] eq "^" ? "rise" : "fall"}]
    foreach timing_edge [get_timing_edges -from $clock_pin -to $start] {
      foreach arc [$timing_edge timing_arcs] {
        if {[$arc to_edge_name] eq $edge} {
          set clock_edge [$arc from_edge_name]
          return [list clock [format %.4f [get_property $clock_pin arrival_max_$clock_edge]]]
        }
      }
    }
  }
  return [list start [ps [$first arrival]]]
}

proc path_line {kind path_end} {
  lassign [launch $path_end] reference launch
  set transition [expr {[$path_end end_transition] eq "^" ? "rise" : "fall"}]
  return [join [list $kind [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]] $transition \
                  $reference $launch [ps [$path_end data_arrival_time]] [ps [$path_end slack]]] \t]
}

file mkdir [file dirname $::env(CHECK_PATHS)]
set out [open $::env(CHECK_PATHS) w]
puts $out "# design $level"
puts $out "# database $::env(CHECK_DB)"
puts $out "# parasitics $parasitics"
puts $out "# constraints $::env(FLOW_SDC)"
puts $out "# wns_ps [format %.4f $wns]"
puts $out "# kind start end transition launch_reference launch_ps arrival_ps slack_ps"

# Keep one path for each of the worst endpoints
set count $::env(CHECK_PATH_COUNT)
set worst 0
foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  puts $out [path_line worst $path_end]
  incr worst
}

# Time the paths of another report between the same points and endpoint transition
set paired 0
set missing 0
if {[info exists ::env(CHECK_PAIRS)] && $::env(CHECK_PAIRS) ne ""} {
  set handle [open $::env(CHECK_PAIRS)]
  set lines [split [read $handle] \n]
  close $handle
  foreach line $lines {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "worst"} {
      continue
    }
    lassign $fields - start end transition
    set start_pin [sta::find_pin $start]
    set end_pin [sta::find_pin $end]
    set found {}
    if {$start_pin ne "NULL" && $start_pin ne "" && $end_pin ne "NULL" && $end_pin ne ""} {
      if {[$start_pin is_top_level_port] || [get_property $start_pin is_clock]} {
        set from [list -from $start_pin]
      } else {
        set from [list -through $start_pin]
      }
      set found [find_timing_paths -path_delay max {*}$from -${transition}_to $end_pin \
                   -group_path_count 1 -endpoint_path_count 1]
    }
    set record [expr {[llength $found] == 1 ? [path_line paired [lindex $found 0]] : ""}]
    if {[lrange [split $record \t] 1 3] eq [list $start $end $transition]} {
      puts $out $record
      incr paired
    } else {
      puts $out [join [list missing $start $end $transition - - - -] \t]
      incr missing
    }
    if {($paired + $missing) % 100 == 0} {
      puts "path_report: [expr {$paired + $missing}] paths paired"
    }
  }
}
close $out
puts "path_report: $worst worst setup paths of $level ($parasitics), $paired paired, $missing missing, in $::env(CHECK_PATHS)"
