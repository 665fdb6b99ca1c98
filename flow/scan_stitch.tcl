# Scan chains by location

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the net on a pin, making one if the pin has none
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    fail "the design has no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

# Take a net off an output port, with the constant or buffer cells that drove only that port
proc free_output_port {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    remove_unloaded $net
  }
}

proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach driver $drivers {
    if {![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}

# Order flip-flops so that a chain runs down one half of its strip and back up the other
proc order_strip {flops} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list $inst {*}[inst_center $inst]]
  }
  set by_x [lsort -integer -index 1 $keyed]
  set half [expr {[llength $by_x] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set up [lsort -integer -index 2 [lrange $by_x $half end]]
  set ordered {}
  foreach entry [concat $down $up] {
    lappend ordered [lindex $entry 0]
  }
  return [spares_before_end $ordered]
}

# End a chain part on a function flip-flop, since a spare one is kept from
# repair and cannot drive a long wire to a port or a lock-up latch
proc spares_before_end {flops} {
  set last [expr {[llength $flops] - 1}]
  while {$last >= 0 && [regexp -- $::spare_pattern [plain_name [lindex $flops $last]]]} {
    incr last -1
  }
  if {$last < 0 || $last == [llength $flops] - 1} {
    return $flops
  }
  return [concat [lrange $flops 0 [expr {$last - 1}]] [lrange $flops [expr {$last + 1}] end] [list [lindex $flops $last]]]
}

# Cut a list into so many parts of near equal length
proc split_list {items parts} {
  set result {}
  set count [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    lappend result [lrange $items $first $last]
  }
  return $result
}

# Wire one chain segment: each scan input takes the previous cell's output net
proc link_flops {previous_net flops} {
  foreach inst $flops {
    [$inst findITerm SI] connect $previous_net
    set previous_net [pin_net [$inst findITerm QN] [$inst getName]_scan]
  }
  return $previous_net
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# Slice: one chain per vertical strip
proc stitch_slice {chains} {
  set keyed {}
  foreach inst [scan_flops] {
    lappend keyed [list $inst [lindex [inst_center $inst] 0]]
  }
  set strips [split_list [lsort -integer -index 1 $keyed] $chains]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set flops {}
    foreach entry [lindex $strips $chain] {
      lappend flops [lindex $entry 0]
    }
    set last_net [link_flops [port_net "scan_in\[$chain\]"] [order_strip $flops]]
    free_output_port "scan_out\[$chain\]"
    [[ord::get_db_block] findBTerm "scan_out\[$chain\]"] connect $last_net
    lappend lengths [llength $flops]
  }
  return $lengths
}

# Registers of each clock, by the timing graph
proc flops_by_clock {} {
  set groups {}
  set seen [dict create]
  foreach clock_name $::scan_clock_order {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock_name] -cells] {
      set inst [[ord::get_db_block] findInst [get_full_name $cell]]
      if {$inst ne "NULL" && [$inst findITerm SI] ne "NULL" && ![dict exists $seen $inst]} {
        lappend flops $inst
        dict set seen $inst 1
      }
    }
    lappend groups $clock_name $flops
  }
  foreach inst [scan_flops] {
    if {![dict exists $seen $inst]} {
      fail "scan flip-flop [$inst getName] is on none of the clocks $::scan_clock_order"
    }
  }
  return $groups
}

# Top: each chain passes chain k of every slice in port order, then the top's own flip-flops
proc stitch_top {chains} {
  set block [ord::get_db_block]
  set slices [find_macros $::block_master]
  set domain_parts {}
  foreach {clock_name flops} [flops_by_clock] {
    set keyed {}
    foreach inst $flops {
      lappend keyed [list $inst [lindex [inst_center $inst] 0]]
    }
    set ordered {}
    foreach entry [lsort -integer -decreasing -index 1 $keyed] {
      lappend ordered [lindex $entry 0]
    }
    lappend domain_parts $clock_name [split_list $ordered $chains]
  }

  set lengths {}
  set latches 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [port_net "scan_in\[$chain\]"]
    foreach slice $slices {
      set inst [$block findInst $slice]
      set scan_input [$inst findITerm "scan_in\[$chain\]"]
      set scan_output [$inst findITerm "scan_out\[$chain\]"]
      $scan_input disconnect
      $scan_input connect $net
      $scan_output disconnect
      set net [pin_net $scan_output ${slice}_scan_out_$chain]
    }
    set length 0
    set last_flop ""
    foreach {clock_name parts} $domain_parts {
      set flops [order_strip [lindex $parts $chain]]
      if {[llength $flops] == 0} {
        continue
      }
      # Hold the data for half a cycle where the chain changes clock
      if {$last_flop ne ""} {
        set net [insert_lockup $net $last_flop [lindex $flops 0] $chain $clock_name]
        incr latches
      }
      set net [link_flops $net $flops]
      set last_flop [lindex $flops end]
      incr length [llength $flops]
    }
    free_output_port "scan_out\[$chain\]"
    [$block findBTerm "scan_out\[$chain\]"] connect $net
    lappend lengths $length
  }

  # Take out the buffers that placement put on the slices' old chain links,
  # which now drive nothing
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      foreach net [list $output $input] {
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      incr removed
      set found 1
    }
  }
  puts "$removed buffers removed from the old chain links"
  puts "$latches lock-up latches"
  return $lengths
}

proc insert_lockup {data_net launch_flop capture_flop chain clock_name} {
  set block [ord::get_db_block]
  set name scan_lockup_${chain}_$clock_name
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::lockup_master] $name]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect [[$launch_flop findITerm CLK] getNet]

  # Place the latch halfway between the flip-flops on either side. Functional
  # timing gives each side of the latch about half a core cycle, and once spare
  # flip-flops spread the core clock's flip-flops along the spine, a latch beside
  # either end left the other side's wire to cross the spine (13.6 and 38.7 ps
  # at placement).
  lassign [inst_center $launch_flop] launch_x launch_y
  lassign [inst_center $capture_flop] capture_x capture_y
  set x [expr {($launch_x + $capture_x) / 2}]
  set y [expr {($launch_y + $capture_y) / 2}]
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  set output_net [pin_net [$latch findITerm Q] ${name}_q]

  # Keep repair from resizing the latch to a flavor the set-up bars
  set_dont_touch [get_cells $name]
  return $output_net
}
