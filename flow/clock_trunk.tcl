# Designed clock trunk of the top

set core [$block getCoreArea]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set clock_bterm [$block findBTerm $clock_port]
set clock_net [$clock_bterm getNet]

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

# Trunk from the west pin along the middle of the spine to its center
set start_x [expr {[$core xMin] + [dbu 2.0]}]
set count [expr {max(1, int(ceil(double($center_x - $start_x) / [dbu $clock_trunk_step])))}]
set net $clock_net
for {set i 0} {$i <= $count} {incr i} {
  set x [expr {round($start_x + double($i) / $count * ($center_x - $start_x))}]
  set net [add_clock_buffer clock_trunk_$i $clock_trunk_buffer $x $trunk_y $net]
  if {$i == 0} {
    set root_net $net
  }
}
set center_net $net
set taps [list [list $start_x $trunk_y $root_net] [list $center_x $trunk_y $center_net]]

# One branch driver each side, in the middle of its slices, with a tap above each slice pin
set half [expr {[llength $slice_pins] / 2}]
set slice_taps {}
set index 0
foreach side {west east} first [list 0 $half] last [list [expr {$half - 1}] end] {
  set branch [lrange $slice_pins $first $last]
  set branch_x [expr {([lindex $branch 0 0] + [lindex $branch end 0]) / 2}]
  set branch_net [add_clock_buffer clock_${side} $clock_trunk_buffer $branch_x $trunk_y $center_net]
  lappend taps [list $branch_x $trunk_y $branch_net]
  foreach slice_pin $branch {
    lassign $slice_pin x iterm
    set net [add_clock_buffer clock_slice_tap_$index $clock_tap_buffer $x [expr {$slice_top + [dbu 1.5]}] $branch_net]
    $iterm connect $net
    lappend slice_taps [list clock_slice_tap_$index $iterm]
    incr index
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

# Register groups, each on a tap buffer beside the nearest trunk or branch driver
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
puts "clock trunk: [expr {$count + 3}] trunk and branch buffers, [llength $slice_taps] slice taps, [dict size $group_nets] register groups"
source $flow_dir/clock_taps.tcl
rule_clock_trunk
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
  -max_skew $clock_max_skew -sink_clustering_size $clock_sink_cluster -max_slew $clock_leaf_slew -apply_ndr none

# Balance on global routes, with the trunk on its layers. On them the trunk and branches come out about 30% slower than
# the placement estimate, while the short wires of the register groups hardly change.
run_hook after_load
global_route -allow_congestion
set ::clock_rule_routed 1
estimate_wires -global_routing

# Match the slice clock pins to the latest of them
proc match_slices {} {
  set latest [tcl::mathfunc::max {*}[slice_arrivals]]
  foreach slice_tap $::slice_taps {
    lassign $slice_tap tap iterm
    set pin [get_pins [$iterm getName /]]
    set added [delay_tap $tap [list $pin] $latest]
    puts "clock trunk: $tap after $added delay cells, [format %.1f [rise_arrival $pin]] ps at the slice pin"
  }
}

puts "clock trunk: slice pins before matching [join [lmap value [slice_arrivals] {format %.1f $value}]] ps"
match_slices
rule_clock_trunk
estimate_wires -global_routing
size_slice_taps

set slice_insertion [slice_insertion $clock_balance_scene]
set slice_total 0.0
foreach value [slice_arrivals $clock_balance_scene] {
  set slice_total [expr {$slice_total + $value}]
}
set register_target [expr {$slice_total / [llength $slice_taps] + $slice_insertion}]
puts "clock trunk: slice insertion [format %.1f $slice_insertion] ps, register target [format %.1f $register_target] ps at $clock_balance_scene"

# Balance each register group to the slices' registers
set group_pins [register_groups]
dict for {tap pins} $group_pins {
  set added [delay_tap $tap $pins $register_target {estimate_wires -global_routing} $clock_balance_scene]
  puts "clock trunk: $tap with [llength $pins] registers after $added delay cells, [format %.1f [tap_arrival $pins $clock_balance_scene]] ps"
}

# Delay the register and reference clocks at their roots to the same target.
# In shift mode one scan clock enters all three ports, and these trees are
# otherwise about 400 ps shorter than the core's, which left every path from
# them into the core registers and the slices short of hold.
foreach port $other_clock_ports {
  set root_net [[$block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [$iterm getName /]]
    }
  }
  set pins [all_registers -clock [port_clock $port] -clock_pins]
  set first [lindex [$root_net getITerms] 0]
  lassign [iterm_center $first] x y
  set root [insert_buffer -buffer_cell $clock_delay_cell -load_pins $loads \
    -location [list [microns $x] [microns $y]] -buffer_name ${port}_delay -net_name ${port}_delay]
  set added [expr {1 + [delay_tap [get_full_name $root] $pins $register_target {estimate_wires -global_routing} $clock_balance_scene]}]
  puts "clock trunk: $port with [llength $pins] registers after $added delay cells, [format %.1f [tap_arrival $pins $clock_balance_scene]] ps"
}

# Size the slice taps again, since the groups' delay cells load the branches,
# and match and size once more where that leaves them too far apart
size_slice_taps
set slice_spread [slice_spread]
if {$slice_spread > $clock_slice_spread} {
  match_slices
  rule_clock_trunk
  estimate_wires -global_routing
  size_slice_taps
  set slice_spread [slice_spread]
}
puts "clock trunk: slice pins within [format %.1f $slice_spread] ps"
if {$slice_spread > $clock_slice_spread} {
  fail "slice clock pins spread over [format %.1f $slice_spread] ps, more than $clock_slice_spread"
}
detailed_placement
