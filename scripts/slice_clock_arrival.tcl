# Clock arrival at the slices' clock pins

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

set skew_limit $::env(CHECK_SKEW_LIMIT)

# Load the top's layout and its parasitics
set extracted [expr {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""}]
if {$extracted && ![file exists $::env(CHECK_SPEF)]} {
  puts "FAIL: no parasitics in $::env(CHECK_SPEF)"
  exit 1
}
set ::clock_tree_built $extracted
read_libraries
read_db $::env(CHECK_DB)
read_timing
read_layers
run_hook after_load
if {$extracted} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# Find the cell that drives each slice's clock pin
proc clock_driver {pin} {
  set net [get_nets -of_objects [get_pins $pin]]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [get_full_name [get_cells -of_objects $driver]]
  }
  return ""
}

set slices {}
set drivers {}
foreach cell [get_cells -filter "ref_name == upr_slice" *] {
  lappend slices [get_full_name $cell]
  lappend drivers [clock_driver [get_full_name $cell]/clk_core]
}
set trees [llength [lsearch -all -not -exact $drivers ""]]

# Time the tree where there is one; a port-driven net stays ideal
if {$trees > 0} {
  set_propagated_clock [all_clocks]
  set clocks propagated
} else {
  set clocks ideal
}
puts "clock arrival: $::env(CHECK_DB), parasitics $parasitics, clocks $clocks"

set early_arrivals {}
set late_arrivals {}
foreach slice $slices driver $drivers {
  set pin $slice/clk_core
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    puts "ERROR: no rising arrival of core_clk at $pin"
    exit 1
  }
  puts [format "  %-10s early %8.1f  late %8.1f  driven by %s" $slice $early $late \
    [expr {$driver eq "" ? "the port" : $driver}]]
  lappend early_arrivals $early
  lappend late_arrivals $late
}
if {[llength $slices] != 6} {
  puts "ERROR: found [llength $slices] slices, not 6"
  exit 1
}

# Compare early with early and late with late, since the derates part them
set spread 0.0
foreach arrivals [list $early_arrivals $late_arrivals] {
  set spread [expr {max($spread, [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals])}]
}
puts [format "clock arrival spread over the six slices: %.1f ps (at most %s)" $spread $skew_limit]

# A pin fed straight from the port has no tree to measure yet
if {$trees == 0} {
  puts "FAIL: no tree yet, the port drives the slices' clock pins"
  exit 1
}
if {$spread > $skew_limit} {
  puts "FAIL: the slices' clock arrivals spread over more than $skew_limit ps"
  exit 1
}
puts "PASS: the slices' clock arrivals lie within $skew_limit ps"
