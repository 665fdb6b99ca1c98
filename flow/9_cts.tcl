# Clock tree and repair after it

source [file dirname [info script]]/common.tcl
source $flow_dir/corners.tcl
source $flow_dir/eco.tcl
set stage 9_cts

load_corner_stage 8_place
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set block [ord::get_db_block]

# Follow the clock from a net back to its port, and tell whether a clock gate lies on the way
proc gated_clock_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return 0
    }
    set net $input
  }
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

if {$level eq "upr_slice"} {
  # Take the register files' clock pins off the clock net
  set macro_clock_iterms {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin $macro_clock_pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "[$inst getName]/$pin is not on a clock net"
      }
      lappend macro_clock_iterms $iterm
      $iterm disconnect
    }
  }
  puts "register file clock pins taken off the tree: [llength $macro_clock_iterms]"

  # Buffer the ports ahead of the tree
  buffer_ports -inputs -outputs -buffer_cell $port_buffer
  detailed_placement

  # Let the tool set add options of its own tree builder. The slice's copies its
  # clock gates down to the leaf clusters there, because a single gate in front
  # of a 130-register bank gets its clock about 100 ps ahead of the registers.
  set clock_tree_options {}
  run_hook before_clock_tree
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
    -sink_clustering_size $clock_sink_cluster -max_slew $clock_leaf_slew -apply_ndr none {*}$clock_tree_options

  # Hang each register file clock pin on the nearest ungated leaf of the register tree
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [gated_clock_net $net]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set flops 0
    foreach iterm [$net getITerms] {
      if {[string match {*DF*} [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
        incr flops
      }
    }
    if {$flops > 0} {
      lappend leaves [list $net {*}[[$driver getInst] getLocation]]
    }
  }
  if {[llength $leaves] == 0} {
    fail "the register tree has no ungated leaf"
  }
  # Give each register file a clock buffer of its own on the parent of the nearest leaf,
  # sized so that its pins arrive with the leaf's registers. On the leaf itself their
  # 50 fF would delay that leaf by about 100 ps.
  set macro_index 0
  foreach {rclk_iterm wclk_iterm} $macro_clock_iterms {
    lassign [iterm_center $rclk_iterm] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    lassign $best leaf_net leaf_x leaf_y
    set leaf_driver [[$leaf_net getFirstOutput] getInst]
    set parent ""
    foreach iterm [$leaf_driver getITerms] {
      if {[$iterm isInputSignal]} {
        set parent [$iterm getNet]
      }
    }
    set master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
    set buffer [odb::dbInst_create $block $master clkbuf_macro_$macro_index]
    set net [odb::dbNet_create $block clknet_macro_$macro_index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $rclk_iterm connect $net
    $wclk_iterm connect $net
    $buffer setLocation $leaf_x $leaf_y
    $buffer setPlacementStatus PLACED

    # Pick the size whose arrival lies nearest the leaf's registers
    set register_pin ""
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isInputSignal] && [string match {*DF*} [[[$iterm getInst] getMaster] getName]]} {
        set register_pin [get_pins [$iterm getName /]]
        break
      }
    }
    set macro_pin [get_pins [$rclk_iterm getName /]]
    set best_master ""
    set best_gap 0
    foreach name $clock_buffers {
      $buffer swapMaster [[ord::get_db] findMaster $name]
      estimate_parasitics -placement
      set gap [expr {abs([get_property $macro_pin arrival_max] - [get_property $register_pin arrival_max])}]
      if {$best_master eq "" || $gap < $best_gap} {
        set best_master $name
        set best_gap $gap
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $best_master]
    puts "[[$rclk_iterm getInst] getName]: $best_master on [$parent getName], [format %.1f $best_gap] ps from the registers of [$leaf_net getName]"
    incr macro_index
  }
  run_hook after_clock_tree

} else {
  # Buffer the ports ahead of the trunk. The link-layer buffers go to the rows south of the slices.
  buffer_ports -inputs -outputs -buffer_cell $port_buffer
  detailed_placement
  source $flow_dir/clock_trunk.tcl
}

# Time against the built tree, with port budgets from its mean arrival, which the
# estimate must be in place for. The estimate is made again for the SDC's loads.
set_wire_rc -clock -layer $clock_wire_layer
estimate_wires -placement
read_clocked_timing
estimate_wires -placement
report_clock_latency -digits 1

# Repair setup and hold at both corners, then legalize
run_hook before_repair
repair_nets
repair_setup -setup_margin $cts_setup_margin
repair_hold -hold_margin $hold_margin

# Speed up the hold buffers that repair sized past its margin, on paths short of
# the stage's setup margin. At the slice they sit on the grant inputs.
if {$hold_trim} {
  split_hold $hold_margin $cts_setup_margin
  trim_hold $hold_mend_cells $hold_margin $cts_setup_margin
}
detailed_placement
check_placement
estimate_wires -placement

save_stage $stage
set stage_figures {}
source $flow_dir/report_stage.tcl
