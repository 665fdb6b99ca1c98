# Procedures of the timing ECOs on a routed design

# Note every cell with its master and place, and the pin count of every net,
# ahead of the edits
proc eco_note {} {
  set block [ord::get_db_block]
  set ::eco_before_cells [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set ::eco_before_pins [dict create]
  foreach net [$block getNets] {
    dict set ::eco_before_pins [$net getName] [llength [$net getITerms]]
  }
}

# Legalize the edits, take the wires off every net that they touched, and
# route those nets again. Runs inside global_route -start_incremental.
proc eco_place_route {} {
  set block [ord::get_db_block]
  set before_cells $::eco_before_cells
  set before_pins $::eco_before_pins

  # Legalize with untouched cells locked, so that only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Take the wires off every net whose pins changed or moved
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
      continue
    }
    if {![dict exists $before_pins $name] || [dict get $before_pins $name] != [llength [$net getITerms]]} {
      dict set touched $name $net
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before_cells]}] cells added, [dict size $touched] nets to route again"
  global_route -end_incremental
  set_thread_count $::route_threads
  detailed_route -output_drc $::reports/${::stage}_drc.rpt -droute_end_iter 64 -verbose 1
}

# Put one buffer in front of each register input that hold repair left short.
# Repair buffers the whole input net, which a neighbour on the same net with
# little setup slack forbids. The fastest cell that mends hold and keeps the
# setup slack is kept, and the buffer goes again if none does.
proc mend_hold {cells setup_floor} {
  set mended 0
  set left 0
  foreach pin [all_registers -data_pins] {
    set hold [get_property $pin slack_min]
    if {![string is double -strict $hold] || $hold >= 0} {
      continue
    }
    set name [get_full_name $pin]
    set inst [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin -buffer_name hold_mend -net_name hold_mend]
    set kept 0
    set tried {}
    foreach cell $cells {
      replace_cell $inst $cell
      set hold_after [get_property $pin slack_min]
      set setup_after [get_property $pin slack_max]
      lappend tried [format "%s hold %.1f setup %.1f" $cell $hold_after $setup_after]
      if {$hold_after >= 0 && $setup_after >= $setup_floor} {
        set kept 1
        break
      }
    }
    if {$kept} {
      incr mended
    } else {
      remove_buffers [list [get_full_name $inst]]
      incr left
      puts "hold mend: [format %.1f $hold] ps at $name left, no cell keeps its setup ([join $tried {, }])"
    }
  }
  puts "hold mend: $mended register inputs mended, $left left"
}

# Speed up the buffers on the worst path to each register input short of the setup target,
# one at a time, while its hold stays met. Hold buffers and port buffers that repair
# sized on estimates often leave more hold slack than the extracted layout needs.
# Move a setup-short load off a hold pad that also serves other loads, onto the
# pad's input, while the design's worst hold stays at the floor. Repair puts a
# pad ahead of a fanout when one branch needs hold (the slice's register-file
# addresses need about 50 ps), and the other branches pay its delay in setup.
proc split_hold {hold_floor setup_target} {
  set block [ord::get_db_block]
  set moved 0
  foreach pin [all_registers -data_pins] {
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup] || $setup >= $setup_target} {
      continue
    }
    while {1} {
      set path_pins {}
      foreach point [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] points] {
        lappend path_pins [get_full_name [get_property $point pin]]
      }

      # Find the last pad on the path whose output has other loads too
      set found ""
      for {set index [expr {[llength $path_pins] - 2}]} {$index >= 0} {incr index -1} {
        set pad_pin [lindex $path_pins $index]
        if {![regexp {^(hold[0-9]+)/Y$} $pad_pin -> pad]} {
          continue
        }
        set pad_output [$block findITerm $pad_pin]
        set load [$block findITerm [lindex $path_pins [expr {$index + 1}]]]
        if {$pad_output eq "NULL" || $load eq "NULL" || [llength [[$pad_output getNet] getITerms]] < 3} {
          continue
        }
        set found [list $pad $load [$pad_output getNet]]
        break
      }
      if {$found eq ""} {
        break
      }
      lassign $found pad load pad_net
      set input_net [[$block findITerm $pad/A] getNet]
      set setup_before [get_property $pin slack_max]
      set hold_before [worst_slack -min]
      $load disconnect
      $load connect $input_net
      estimate_wires -placement
      set setup_after [get_property $pin slack_max]
      set hold_after [worst_slack -min]
      if {$setup_after > $setup_before && $hold_after >= min($hold_floor, $hold_before)} {
        incr moved
        continue
      }
      $load disconnect
      $load connect $pad_net
      estimate_wires -placement
      break
    }
  }
  puts "hold split: $moved loads moved ahead of their hold pads"
}

proc trim_hold {cells hold_floor setup_target} {
  set swapped 0
  foreach pin [all_registers -data_pins] {
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup] || $setup >= $setup_target} {
      continue
    }
    set buffers {}
    foreach point [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] points] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin direction] ne "output"} {
        continue
      }
      set inst [get_property $point_pin instance]
      if {$inst ne "" && [regexp {^(HB|BUF)} [get_property $inst ref_name]]} {
        lappend buffers [get_full_name $inst]
      }
    }
    foreach name $buffers {
      set master [get_property [get_cells $name] ref_name]
      foreach cell $cells {
        if {$cell eq $master} {
          break
        }
        set before [get_property $pin slack_max]
        replace_cell [get_cells $name] $cell
        if {[get_property $pin slack_min] >= $hold_floor && [get_property $pin slack_max] > $before} {
          incr swapped
          set master $cell
          break
        }
        replace_cell [get_cells $name] $master
      }
    }
  }
  puts "hold trim: $swapped buffers made faster"
}


# Swap SLVT cells back to their LVT twins, those with the most setup slack first,
# until the level's SLVT share is down to its aim. A swap is kept only while the
# worst path through the cell keeps the slack floor. The twins share their
# layout apart from the implant, so no wire moves. Clock network cells stay SLVT.
proc recover_threshold {share_aim slack_floor} {
  set block [ord::get_db_block]
  set cells 0
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
      continue
    }

    # Leave the spare cells out of the share and the swaps
    if {[$inst isDoNotTouch]} {
      continue
    }
    incr cells
    if {$flavour ne "SL" || [string match ICG* $master]} {
      continue
    }
    set name [$inst getName]
    if {[string match clkbuf_* $name] || [string match clock_* $name] || [string match *clk* $name]
        || [string match *_delay* $name]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set pin [get_pins [$output getName /]]
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack >= $slack_floor} {
      lappend candidates [list $slack [$inst getName] $master]
    }
  }
  set slvt_before 0
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] && [string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt_before
    }
  }
  set aim [expr {int(floor($share_aim * $cells))}]
  set needed [expr {$slvt_before - $aim}]
  puts "threshold recovery: $slvt_before SLVT of $cells cells, aim $aim ([format %.1f [expr {100.0 * $share_aim}]]%), [llength $candidates] candidates"
  set swapped 0
  set kept 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    if {$swapped >= $needed} {
      break
    }
    lassign $candidate slack name master
    set twin [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]
    set cell [get_cells $name]
    replace_cell $cell $twin
    set pin [get_pins -of_objects $cell -filter "direction == output"]
    set after [get_property [lindex $pin 0] slack_max]
    if {[string is double -strict $after] && $after >= $slack_floor} {
      incr swapped
    } else {
      replace_cell $cell $master
      incr kept
    }
  }
  puts "threshold recovery: $swapped cells swapped to LVT, $kept kept SLVT, [expr {$slvt_before - $swapped}] SLVT left"
}
