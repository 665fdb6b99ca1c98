# Designed clock trunk of the top

set core [$block getCoreArea]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set clock_net [[$block findBTerm $clock_port] getNet]

# Slices in a row, west to east, and their clock pins
set slice_pins {}
set slice_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $block_master} {
    set iterm [$inst findITerm $clock_port]
    lassign [iterm_center $iterm] x y
    lappend slice_pins [list $x $iterm]
    set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}]
  }
}
set slice_pins [lsort -integer -index 0 $slice_pins]
set trunk_y [expr {($slice_top + [$core yMax]) / 2}]
puts "clock trunk: [llength $slice_pins] slice pins, trunk at y [format %.1f [microns $trunk_y]] um"

proc add_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# Take every sink off the port
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
# Lock-up latches are kept untouched, so they are freed for the move and kept again after it
set untouched {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend untouched $inst
  }
  $iterm disconnect
}

# Trunk from the west pin into the spine and along it to the middle
set start_x [expr {[$core xMin] + [dbu 2.0]}]
set start_y [expr {$slice_top + [dbu 3.0]}]
set length [expr {abs($center_x - $start_x) + abs($trunk_y - $start_y)}]
set count [expr {int(ceil(double($length) / [dbu $clock_trunk_step]))}]
set net $clock_net
set taps {}
for {set i 0} {$i <= $count} {incr i} {
  set share [expr {double($i) / $count}]
  set x [expr {round($start_x + $share * ($center_x - $start_x))}]
  set y [expr {round($start_y + $share * ($trunk_y - $start_y))}]
  set net [add_clock_buffer clock_trunk_$i $clock_trunk_buffer $x $y $net]
  if {$i == 0} {
    lappend taps [list $x $y $net]
  }
}
set center_net $net
lappend taps [list $center_x $trunk_y $center_net]

# Branches east and west, mirrored, with a repeater every slice pitch
set step [expr {([lindex $slice_pins end 0] - [lindex $slice_pins 0 0]) / ([llength $slice_pins] - 1)}]
foreach side {west east} sign {-1 1} {
  set net $center_net
  for {set k 1} {1} {incr k} {
    set x [expr {$center_x + $sign * $k * $step}]
    if {$x < [$core xMin] + $step / 4 || $x > [$core xMax] - $step / 4} {
      break
    }
    set net [add_clock_buffer clock_${side}_$k $clock_trunk_buffer $x $trunk_y $net]
    lappend taps [list $x $trunk_y $net]
  }
}

proc nearest_tap {taps x y} {
  set best ""
  foreach tap $taps {
    set distance [expr {abs([lindex $tap 0] - $x) + abs([lindex $tap 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  return $best
}

# One tap buffer right above each slice clock pin
set slice_taps {}
set index 0
foreach slice_pin $slice_pins {
  lassign $slice_pin x iterm
  lassign [nearest_tap $taps $x $trunk_y] tap_x tap_y tap_net
  set net [add_clock_buffer clock_slice_tap_$index $clock_tap_buffer $x [expr {$slice_top + [dbu 1.5]}] $tap_net]
  $iterm connect $net
  lappend slice_taps clock_slice_tap_$index
  incr index
}

# Register groups, each on a tap buffer beside the nearest trunk or branch point
set group_nets [dict create]
foreach iterm $sinks {
  if {[[[$iterm getInst] getMaster] getName] eq $block_master} {
    continue
  }
  lassign [iterm_center $iterm] x y
  lassign [nearest_tap $taps $x $y] tap_x tap_y tap_net
  set key [$tap_net getName]
  if {![dict exists $group_nets $key]} {
    set name clock_group_[dict size $group_nets]
    dict set group_nets $key [list $name [add_clock_buffer $name $clock_tap_buffer $tap_x [expr {$tap_y - [dbu 1.5]}] $tap_net]]
  }
  $iterm connect [lindex [dict get $group_nets $key] 1]
}
foreach inst $untouched {
  $inst setDoNotTouch 1
}
puts "clock trunk: $count trunk buffers, [llength $taps] taps, [dict size $group_nets] register groups"
detailed_placement
estimate_parasitics -placement

# Trees below the register groups, the clock gates and the other clocks
set tree_nets {}
foreach group [dict values $group_nets] {
  lappend tree_nets [[lindex $group 1] getName]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
foreach port $other_clock_ports {
  lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -sink_clustering_size $clock_sink_cluster -apply_ndr none
estimate_parasitics -placement

# Late rising-edge arrival of the core clock at a pin, at the slow corner
proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -scene ss $pin}
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    fail "no rising clock arrival at [get_full_name $pin]"
  }
  return $late
}

proc tap_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [rise_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Delay an early tap by one delay cell at a time, while a cell brings it nearer its target
proc delay_tap {tap pins target} {
  set inst [[ord::get_db_block] findInst $tap]
  lassign [$inst getLocation] x y
  set added 0
  set step $::clock_delay_step
  set arrival [tap_arrival $pins]
  while {$added < $::clock_delay_limit && $target - $arrival > $step / 2} {
    insert_buffer -buffer_cell $::clock_delay_cell -load_pins [get_pins $tap/A] \
      -location [list [microns $x] [microns $y]] -buffer_name ${tap}_delay -net_name ${tap}_delay
    estimate_parasitics -placement
    set later [tap_arrival $pins]
    set step [expr {max($later - $arrival, 1.0)}]
    set arrival $later
    incr added
  }
  return $added
}

# Match the slice clock pins to the latest of them
set slice_arrivals {}
foreach slice_pin $slice_pins {
  lappend slice_arrivals [rise_arrival [get_pins [[lindex $slice_pin 1] getName /]]]
}
set latest [tcl::mathfunc::max {*}$slice_arrivals]
foreach tap $slice_taps slice_pin $slice_pins {
  set pin [get_pins [[lindex $slice_pin 1] getName /]]
  set added [delay_tap $tap [list $pin] $latest]
  puts "clock trunk: $tap delayed by $added cells, [format %.1f [rise_arrival $pin]] ps at the slice pin"
}
set slice_arrivals {}
foreach slice_pin $slice_pins {
  lappend slice_arrivals [rise_arrival [get_pins [[lindex $slice_pin 1] getName /]]]
}
set slice_spread [expr {[tcl::mathfunc::max {*}$slice_arrivals] - [tcl::mathfunc::min {*}$slice_arrivals]}]
puts "clock trunk: slice pins within [format %.1f $slice_spread] ps"

# The slice's insertion delay, midway between the early and late tree paths of its slow view
set handle [open [lindex $block_libs 0]]
set view [read $handle]
close $handle
set insertion {}
foreach kind {min max} {
  if {![regexp "timing_type : ${kind}_clock_tree_path;\[^\"\]*values\\(\"(\[0-9.\]+)" $view -> value]} {
    fail "the slice's timing view gives no ${kind}_clock_tree_path"
  }
  lappend insertion $value
}
set slice_insertion [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2}]
set register_target [expr {[tcl::mathfunc::max {*}$slice_arrivals] + $slice_insertion}]
puts "clock trunk: slice insertion [format %.1f $slice_insertion] ps, register target [format %.1f $register_target] ps"

# Balance each register group to the slices' registers
set group_pins [dict create]
foreach pin [all_registers -clock core_clk -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  # Walk up to the group tap that feeds the pin
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set name [[$driver getInst] getName]
    if {[string match clock_group_* $name] && ![string match *_delay* $name]} {
      dict lappend group_pins $name $pin
      break
    }
    set input "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    set net $input
  }
}
dict for {tap pins} $group_pins {
  set added [delay_tap $tap $pins $register_target]
  puts "clock trunk: $tap with [llength $pins] registers delayed by $added cells, [format %.1f [tap_arrival $pins]] ps"
}
detailed_placement
