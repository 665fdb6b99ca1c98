# Flat timing of the top with its slices

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set propagated $::env(FLAT_PROPAGATED)
set expected_slices $::env(FLAT_SLICES)
set out $::env(FLAT_OUT)

# Read the corner's libraries, without the slice's own timing view
foreach lib [split [string trim [read [open $::env(FLAT_LIBS)]]] \n] {
  read_liberty $lib
}

# Link the top and slice netlists into one design
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design upr_top

# Find the slice instances
set slices {}
foreach cell [get_cells -filter "ref_name == upr_slice" *] {
  lappend slices [get_full_name $cell]
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != $expected_slices} {
  puts "ERROR: the top holds [llength $slices] upr_slice instances, not $expected_slices"
  exit 1
}
puts "flat: $mode $corner, [llength $slices] slices: $slices"

# Read the parasitics of the top, then those of each slice at its instance.
# They go in ahead of the SDC, because its port budgets time the clock tree.
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# Read the constraints with the port budgets on the built tree.
# The top's sign-off times each slice as a macro, whose registers the mean
# clock arrival leaves out. Hide the slices' registers from all_registers
# while the SDC is read, so that the budgets count from the same registers.
set ::clock_tree_built $propagated
rename ::all_registers ::flat_all_registers
proc ::all_registers {args} {
  set kept {}
  foreach object [::flat_all_registers {*}$args] {
    set name [get_full_name $object]
    if {[lsearch -exact $::slices [lindex [split $name /] 0]] < 0} {
      lappend kept $object
    }
  }
  return $kept
}
try {
  read_sdc $::env(FLAT_SDC)
} finally {
  rename ::all_registers {}
  rename ::flat_all_registers ::all_registers
}
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# Count the port delays by their reference pin
set constraints [file join $out constraints_${mode}_$corner.sdc]
write_sdc $constraints
set delays 0
set unreferenced 0
set inside 0
array set references {}
set sdc_file [open $constraints]
while {[gets $sdc_file line] >= 0} {
  if {![regexp {^set_(input|output)_delay } $line]} continue
  incr delays
  set clock none
  regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock
  if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
    incr unreferenced
    continue
  }
  set references($clock,$pin) 1
  if {[lsearch -exact $slices [lindex [split $pin /] 0]] >= 0} {
    incr inside
  }
}
close $sdc_file
foreach key [lsort [array names references]] {
  lassign [split $key ,] clock pin
  with_output_to_variable arrival {report_arrival -digits 1 [get_pins $pin]}
  set latency unknown
  regexp "\\($clock \\^\\) r (\\S+)" $arrival -> latency
  puts "flat: $clock budgets count from $pin, clock arrival $latency"
}
puts "flat budgets $mode $corner $delays $unreferenced $inside"

# List the drivers without parasitics, apart from those that drive no load
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "ERROR: report_parasitic_annotation gave no counts"
  exit 1
}
set section none
set listed 0
set loaded {}
set unloaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[string match "Found * partially unannotated drivers*" $name]} {
    set section partial
    continue
  } elseif {[string match "Found * unannotated drivers*" $name]} {
    set section unannotated
    continue
  }
  if {$name eq "" || $section ne "unannotated"} continue
  incr listed
  with_output_to_variable net_report {report_net [get_full_name [get_nets -of_objects [get_pins $name]]]}
  if {![regexp {Number of loads: (\d+)} $net_report -> loads]} {
    puts "ERROR: no load count for the net of $name"
    exit 1
  }
  if {$loads > 0} {
    lappend loaded "$name ($loads loads)"
  } else {
    incr unloaded
  }
}
if {$listed != $unannotated} {
  puts "ERROR: report_parasitic_annotation counts $unannotated drivers without parasitics but lists $listed"
  exit 1
}
puts "flat: $unannotated drivers without parasitics, $unloaded of them with no load; $partial in part"
foreach driver [lrange $loaded 0 19] {
  puts "  no parasitics: $driver"
}
puts "flat annotation $mode $corner [llength $loaded] $partial"

# Look for registers that no clock reaches
with_output_to_variable clocking {check_setup -verbose -no_clock -multiple_clock -generated_clocks}
set clocking [string trim $clocking]
puts "flat: clock check [expr {$clocking eq "" ? "clean" : "warns"}]"
if {$clocking ne ""} {
  puts $clocking
}
puts "flat clocking $mode $corner [llength [split $clocking \n]]"

# Report the worst paths with their clock trees
puts "flat: worst setup path of each group"
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1
puts "flat: worst hold path of each group"
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1
puts "flat: failing endpoints"
report_checks -path_delay min_max -slack_max 0 -group_path_count 30 -endpoint_path_count 1 -format end -digits 1

# Report slack both ways
foreach side {max min} {
  with_output_to_variable wns {report_worst_slack -$side -digits 2}
  with_output_to_variable tns {report_tns -$side -digits 2}
  puts "flat result $mode $corner $side [lindex $wns end] [lindex $tns end]"
}
