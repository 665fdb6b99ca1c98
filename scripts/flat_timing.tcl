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
# The sign-off also averages the scan lock-up latches, which the mean-arrival procedure
# leaves out under the router's timer, so add the clock's latches.
set ::clock_tree_built $propagated
rename ::all_registers ::flat_all_registers
proc ::all_registers {args} {
  set found [::flat_all_registers {*}$args]
  if {"-edge_triggered" in $args} {
    set latches {}
    foreach word $args {
      if {$word in {-rise_clock -fall_clock}} {
        lappend latches -clock
      } elseif {$word ne "-edge_triggered"} {
        lappend latches $word
      }
    }
    lappend found {*}[::flat_all_registers {*}$latches -level_sensitive]
  }
  set kept {}
  foreach object $found {
    set name [get_full_name $object]
    if {[lsearch -exact $::slices [lindex [split $name /] 0]] < 0} {
      lappend kept $object
    }
  }
  return $kept
}

# The router's timer takes an output delay's reference pin as a capture
# clock, late for hold and early for setup, less the pessimism that the pin
# shares with the launch. The sign-off's timer takes the arrival on the
# check's own side with no pessimism removed, as both timers do for input
# delays. Give each referenced output delay that arrival as a number counted
# from the clock edge, and keep its pin for the count below.
set arrivals {}
set converted {}
proc reference_arrival {clock pin} {
  set name [get_full_name $pin]
  if {![dict exists $::arrivals $clock $name]} {
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "no arrival of $clock at $name"
    }
    dict set ::arrivals $clock $name [list $early $late]
  }
  return [dict get $::arrivals $clock $name]
}
rename ::set_output_delay ::flat_set_output_delay
proc ::set_output_delay {args} {
  if {"-reference_pin" ni $args} {
    return [::flat_set_output_delay {*}$args]
  }
  set kept {}
  set sides {}
  set words {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word eq "-clock"} {
      set clock [lindex $args [incr index]]
      lappend kept -clock $clock
    } elseif {$word eq "-reference_pin"} {
      set pin [lindex $args [incr index]]
    } elseif {$word in {-min -max}} {
      lappend sides [string range $word 1 end]
    } elseif {$word in {-clock_fall -source_latency_included -network_latency_included}} {
      error "set_output_delay $args: $word with a reference pin is not supported"
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      lappend kept $word
    } else {
      lappend words $word
    }
  }
  if {[llength $words] != 2 || ![info exists clock]} {
    error "set_output_delay $args: expected a -clock, one delay and the ports"
  }
  lassign $words delay ports
  set clock [get_name [lindex [get_clocks $clock] 0]]
  lassign [reference_arrival $clock $pin] early late
  foreach port [get_ports $ports] {
    dict set ::converted [get_full_name $port] $clock [get_full_name $pin]
  }
  if {![llength $sides]} {
    set sides {min max}
  }
  foreach side $sides {
    set arrival [expr {$side eq "min" ? $early : $late}]
    ::flat_set_output_delay {*}$kept -source_latency_included -network_latency_included \
      -$side [expr {$delay - $arrival}] $ports
  }
}

try {
  read_sdc $::env(FLAT_SDC)
  set means {}
  foreach clock [all_clocks] {
    dict set means [get_name $clock] [mean_clock_arrival [get_name $clock]]
  }
} finally {
  rename ::all_registers {}
  rename ::flat_all_registers ::all_registers
  rename ::set_output_delay {}
  rename ::flat_set_output_delay ::set_output_delay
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
set references {}
set sdc_file [open $constraints]
while {[gets $sdc_file line] >= 0} {
  if {![regexp {^set_(input|output)_delay } $line]} continue
  incr delays
  set clock none
  set port none
  regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock
  regexp {\[get_ports \{([^\}]+)\}\]$} $line -> port
  if {[dict exists $converted $port $clock]} {
    set pin [dict get $converted $port $clock]
  } elseif {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
    incr unreferenced
    continue
  }
  dict set references $clock $pin 1
  if {[lsearch -exact $slices [lindex [split $pin /] 0]] >= 0} {
    incr inside
  }
}
close $sdc_file
dict for {clock pins} $references {
  foreach pin [dict keys $pins] {
    lassign [reference_arrival $clock [get_pins $pin]] early late
    puts [format "flat: %s budgets count from %s, clock arrival %.1f:%.1f, mean %.1f" \
      $clock $pin $early $late [dict get $means $clock]]
    puts [format "flat reference %s %s %s %.2f %.2f %.2f %s" $mode $corner $clock $early $late [dict get $means $clock] $pin]
  }
}
puts "flat budgets $mode $corner $delays $unreferenced $inside"

# Confirm that a converted output counts from the number alone
# A clock path or latency on the capture side would count the arrival twice.
if {[dict size $converted]} {
  set confirmed 0
  foreach port [dict keys $converted] {
    with_output_to_variable path {report_checks -path_delay min -to [get_ports $port] -format full_clock_expanded -digits 6}
    set at [string first "data arrival time" $path]
    if {$at < 0} continue
    foreach line [split [string range $path $at end] \n] {
      if {[string match "*data required time*" $line]} break
      if {[regexp {^\s*\S+\s+\S+\s+[\^v] } $line]
          || ([regexp {^\s*(\S+)\s.*(network delay|source latency)} $line -> delay] && $delay != 0)} {
        puts "ERROR: the hold check at $port counts a clock path after the converted budget: $line"
        exit 1
      }
    }
    puts "flat: the hold check at $port counts from the converted budget alone"
    set confirmed 1
    break
  }
  if {!$confirmed} {
    puts "ERROR: no converted output has a hold path to confirm"
    exit 1
  }
}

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
  # An output pin that no net joins, such as an unused adder carry, drives nothing
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq ""} {
    incr unloaded
    continue
  }
  with_output_to_variable net_report {report_net [get_full_name $net]}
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
