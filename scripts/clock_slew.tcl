# Clock network slew

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set spef $::env(CHECK_SPEF)
set table $::env(CHECK_TABLE)
set label "$level $corner $mode"

proc fail_check {message} {
  puts "FAIL: clock slew $::label: $message"
  exit 1
}

# Pick the mode's constraints
switch -- $mode {
  func {set sdc $::env(FLOW_SDC)}
  shift {set sdc $::env(FLOW_SHIFT_SDC)}
  default {fail_check "no mode $mode, only func and shift"}
}

# Gather the corner's libraries and the slice's view of that corner
if {![file exists $tech_dir/libs_$corner.txt]} {
  fail_check "no library list $tech_dir/libs_$corner.txt"
}
set libraries [read_list $tech_dir/libs_$corner.txt]
if {[info exists ::env(FLOW_BLOCKS)]} {
  foreach block $::env(FLOW_BLOCKS) {
    lappend libraries $::env(FLOW_BUILD)/$block/views/${block}_$corner.lib
  }
}
foreach file [concat $libraries [list $::env(CHECK_DB) $sdc $spef]] {
  if {![file exists $file]} {
    fail_check "$file is missing"
  }
}

# Load the layout, the mode and the corner's parasitics
puts "clock slew: $label, loading $::env(CHECK_DB)"
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
# The tree stands, so the SDC sets its clock-path limit and counts port budgets
# from the registers' clock arrival. The parasitics go in ahead of the SDC for
# those arrivals, and again after it, since loads that it sets drop them.
set ::clock_tree_built 1
read_spef $spef
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
puts "clock slew: $label, constraints $sdc, parasitics $spef"

# Read the clock-path limits back as the timer holds them. The constraints set
# the limit only once the tree is built, so the written copy is what counts.
file mkdir [file dirname $table]
set written [file rootname $table].sdc
write_sdc $written
set handle [open $written]
set lines [split [read $handle] \n]
close $handle
set limits [dict create]
foreach line $lines {
  if {![string match "set_max_transition *" $line]
      || ![regexp {\[get_clocks \{?([^\]\}]*)\}?\]} $line -> names]} {
    continue
  }
  set words [lrange [string range $line 0 [expr {[string first {[} $line] - 1}]] 1 end]
  if {"-data_path" in $words && "-clock_path" ni $words} {
    continue
  }
  set edges {}
  foreach edge {rise fall} {
    if {"-$edge" in $words} {
      lappend edges $edge
    }
  }
  if {$edges eq {}} {
    set edges {rise fall}
  }
  set value [lsearch -inline -not -glob $words -*]
  foreach name $names {
    foreach edge $edges {
      if {![dict exists $limits $name $edge] || $value < [dict get $limits $name $edge]} {
        dict set limits $name $edge $value
      }
    }
  }
}
if {[dict size $limits] == 0} {
  fail_check "the constraints set no slew limit on clock paths"
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach edge {rise fall} {
    if {![dict exists $limits $name $edge]} {
      fail_check "clock $name has no $edge slew limit on its clock path"
    }
  }
  puts [format "clock slew: %s, clock %s, clock-path limit %.1f ps rising and %.1f ps falling" \
    $label $name [dict get $limits $name rise] [dict get $limits $name fall]]
}

# Walk each clock from its sources through the tree cells to the pins that end it.
# A cell is passed only at outputs that the timer puts in the clock network, which
# holds the walk to buffers, inverters, gates and multiplexers.
set pins [dict create]
set ports [dict create]
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    dict set pins $name $source
    if {[get_ports -quiet $name] ne ""} {
      dict set ports $name input
    }
    lappend queue $source
  }
}
while {[llength $queue] > 0} {
  set queue [lassign $queue driver]
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    continue
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
    dict set pins [get_full_name $port] $port
    dict set ports [get_full_name $port] output
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set name [get_full_name $load]
    if {[dict exists $pins $name]} {
      continue
    }
    dict set pins $name $load
    foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
      set name [get_full_name $output]
      if {[sta::is_clock $output] && ![dict exists $pins $name]} {
        dict set pins $name $output
        lappend queue $output
      }
    }
  }
}

# Compare with the timer's own clock network, which the walk must cover
set missed {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin] && ![dict exists $pins [get_full_name $pin]]} {
    lappend missed [get_full_name $pin]
  }
}
if {[llength $missed] > 0} {
  fail_check "the walk missed [llength $missed] pins of the clock network, such as [lindex $missed 0]"
}

# Sort the pins by the cells they belong to
set counts [dict create ports 0 tree 0 registers 0 macros 0]
set drivers [dict create]
dict for {name pin} $pins {
  if {[dict exists $ports $name]} {
    dict incr counts ports
    if {[dict get $ports $name] eq "input"} {
      dict set drivers $name 1
    }
    continue
  }
  if {[get_property $pin direction] eq "output"} {
    dict set drivers $name 1
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    dict incr counts macros
  } elseif {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} {
    dict incr counts registers
  } else {
    dict incr counts tree
  }
}
if {[dict get $counts registers] + [dict get $counts macros] == 0} {
  fail_check "no clock pin of a register, latch or macro was found"
}
puts [format "clock slew: %s, %d pins: %d ports, %d of tree cells, %d of registers and latches, %d of macros" \
  $label [dict size $pins] {*}[dict values $counts]]

# Check that every driver in the clock network has its parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[dict exists $drivers $name]} {
    lappend bare $name
  }
}
if {[llength $bare] > 0} {
  fail_check "[llength $bare] drivers of the clock network have no parasitics, such as [lindex $bare 0]"
}

# Read the worst slew at each pin against its clocks' limits
set rows {}
set over 0
dict for {name pin} $pins {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {$clocks eq {}} {
    set clocks [dict keys $limits]
  }
  set worst_margin {}
  foreach edge {rise fall} {
    set slew [get_property $pin slew_max_$edge]
    foreach clock $clocks {
      set limit [dict get $limits $clock $edge]
      set margin [expr {$limit - $slew}]
      if {$worst_margin eq {} || $margin < $worst_margin} {
        set worst_margin $margin
        set worst [list $slew $edge $limit]
      }
    }
    dict set slews $edge $slew
  }
  if {$worst_margin < 0} {
    incr over
  }
  lappend rows [list $name [dict get $slews rise] [dict get $slews fall] {*}$worst $worst_margin]
}
set rows [lsort -real -index 6 $rows]

# Write every pin, worst first
set handle [open $table w]
puts $handle "pin\trise_ps\tfall_ps\tlimit_ps\tmargin_ps"
foreach row $rows {
  lassign $row name rise fall slew edge limit margin
  puts $handle [format "%s\t%.1f\t%.1f\t%.1f\t%.1f" $name $rise $fall $limit $margin]
}
close $handle

puts "clock slew: $label, worst pins, every pin in $table"
foreach row [lrange $rows 0 9] {
  lassign $row name rise fall slew edge limit margin
  puts [format "  %8.1f ps %-4s  limit %6.1f  %s" $slew $edge $limit $name]
}
lassign [lindex $rows 0] name rise fall slew edge limit
puts [format "clock slew %s %s %s: %d pins, worst %.1f ps at %s, %d over the limit" \
  $level $corner $mode [llength $rows] $slew $name $over]
if {$over > 0} {
  fail_check "$over of [llength $rows] clock network pins exceed their slew limit"
}
puts "PASS: clock slew $label, every clock network pin within its limit"
