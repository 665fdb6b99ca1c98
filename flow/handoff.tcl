# Hand-off views of one level

source [file dirname [info script]]/common.tcl

set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set part $::env(FLOW_VIEW_PART)
set views $::env(FLOW_VIEWS)
set final $results/final
file mkdir $views

# Read the corner's own libraries, one corner per session, and the slices'
# hand-off models of the same mode and corner
set slow_libs [read_list $tech_dir/libs_$corner.txt]
set block_libs {}
foreach block $::env(FLOW_VIEW_BLOCKS) {
  lappend block_libs [file dirname $views]/$block/${block}_${mode}_$corner.lib
}

# Abstract and netlists, the same in every mode and corner
if {$part eq "physical"} {
  read_libraries
  read_db $final/$level.odb
  write_abstract_lef -bloat_occupied_layers $views/$level.lef

  # List the masters without signal pins: fill, tap and decap cells
  set physical_only {}
  foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    set signals 0
    foreach term [[[ord::get_db] findMaster $master] getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical_only $master
    }
  }
  puts "physical-only masters: [join $physical_only { }]"

  write_verilog $views/${level}_physical.v
  write_verilog -remove_cells $physical_only $views/$level.v
  puts "wrote the abstract and netlists of $level"
  exit
}

# The timing model leaves out the outside drivers, which it would count into
# every arc. The constraints keep them, as sign-off times the level.
set ::upr_no_drivers [expr {$part eq "timing"}]
set ::upr_test_free 0
set ::clock_tree_built 1

# Load the routed level, parasitics ahead of the SDC, whose port budgets time the tree
read_libraries
read_db $final/$level.odb
read_spef $final/${level}_$corner.spef
read_timing
read_spef $final/${level}_$corner.spef
set_propagated_clock [all_clocks]
read_layers
run_hook after_load
report_clock_latency -digits 1

# Report the worst slacks as the layout tool times them
foreach side {max min} {
  with_output_to_variable text {report_worst_slack -$side -digits 3}
  if {![regexp {(-?[0-9]+\.[0-9]+)\s*$} [string trim $text] -> slack]} {
    fail "no $side slack in: [string trim $text]"
  }
  puts "handoff slack $mode $corner $part $side $slack"
}

if {$part eq "timing"} {
  write_timing_model -library_name ${level}_${mode}_$corner $views/${level}_${mode}_$corner.lib
  puts "wrote the $mode $corner timing model of $level"
  exit
}

# Clock arrival at a reference pin, early and late, for the rising clock edge
proc reference_arrival {clock pin} {
  with_output_to_variable text {report_arrival -digits 6 [get_pins $pin]}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    fail "no arrival of $clock at the reference pin $pin"
  }
  return [list $early $late]
}

# Write the constraints as read, with port budgets on reference pins
set handoff $results/handoff
file mkdir $handoff
# A grade other than 1.06 GHz names its constraints views
set grade ""
if {[info exists ::env(FLOW_VIEW_GRADE)] && $::env(FLOW_VIEW_GRADE) ne ""} {
  set grade _$::env(FLOW_VIEW_GRADE)
}
set referenced $handoff/${level}${grade}_${mode}_${corner}_referenced.sdc
write_sdc $referenced

# Join the continued lines
set handle [open $referenced]
set commands {}
set pending ""
while {[gets $handle line] >= 0} {
  if {[string index $line end] eq "\\"} {
    append pending [string range $line 0 end-1]
    continue
  }
  lappend commands "$pending$line"
  set pending ""
}
close $handle

# Resolve each port budget on a reference pin to a plain delay from the ideal edge,
# counted from the pin's late arrival for -max and its early arrival for -min, as
# sign-off counts them. The layout tool's timer would instead take the pin as a
# capture clock (late for an output's hold) and credit its common path with the
# launching register, which sign-off does not.
set pattern {^(set_(input|output)_delay) (-?[0-9.]+) (-clock \[get_clocks \{([^\}]+)\}\]) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set resolved {}
set count 0
array set arrivals {}
foreach command $commands {
  if {[string first -reference_pin $command] < 0} {
    lappend resolved $command
    continue
  }
  if {![regexp $pattern $command -> name direction delay clock_option clock options pin objects]
      || [string first -clock_fall $options] >= 0} {
    fail "can't resolve the reference pin in: $command"
  }
  if {![info exists arrivals($clock,$pin)]} {
    set arrivals($clock,$pin) [reference_arrival $clock $pin]
    puts "reference pin $pin of $clock: early and late [join $arrivals($clock,$pin) { and }]"
  }
  lassign $arrivals($clock,$pin) early late

  # Split a budget that holds for both sides
  set sides {}
  foreach side {min max} {
    if {[regexp -- "-$side\\M" $options]} {
      lappend sides $side
    }
  }
  if {$sides eq {}} {
    set sides {min max}
  }
  foreach side $sides {
    set arrival [expr {$side eq "max" ? $late : $early}]
    set value [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
    set rest [string trim [regsub -all -- {-(min|max)\M ?} $options ""]]
    lappend resolved [format "%s %.4f %s -%s %s %s" $name $value $clock_option $side $rest $objects]
  }
  incr count
}

# Write the resolved constraints
set written $views/${level}${grade}_${mode}_$corner.sdc
set handle [open $written w]
puts $handle "# $level, $mode mode, $corner corner, grade [expr {$grade eq {} ? {1.06 GHz} : {1.10 GHz}}], port budgets resolved from the clock arrival at this corner"
puts $handle [join $resolved \n]
close $handle
puts "resolved $count port budgets on [array size arrivals] reference pins into $written"
