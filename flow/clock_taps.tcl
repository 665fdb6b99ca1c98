# Clock taps of the slices at the top

# Give the trunk, its branches and the slice taps the clock routing rule, new nets too
proc rule_clock_trunk {} {
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule $::clock_trunk_rule] eq "NULL"} {
    create_ndr -name $::clock_trunk_rule -width $::clock_trunk_rule_width -spacing $::clock_trunk_rule_spacing
  }
  set count 0
  foreach pattern $::clock_rule_nets {
    foreach net [get_nets -quiet $pattern] {
      assign_ndr -ndr $::clock_trunk_rule -net [get_full_name $net]
      incr count
    }
  }
  puts "clock trunk: rule $::clock_trunk_rule on $count nets"
}

# Late rising-edge arrival of the core clock at a pin, at the slow corner unless told
proc rise_arrival {pin {scene ss}} {
  with_output_to_variable text {report_arrival -scene $scene $pin}
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    fail "no rising clock arrival at [get_full_name $pin]"
  }
  return $late
}

proc tap_arrival {pins {scene ss}} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [rise_arrival $pin $scene]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Delay an early tap by one delay cell at a time, while a cell brings it nearer its target
proc delay_tap {tap pins target {refresh {estimate_wires -global_routing}} {scene ss}} {
  set inst [[ord::get_db_block] findInst $tap]
  lassign [$inst getLocation] x y
  set added 0
  set step $::clock_delay_step
  set arrival [tap_arrival $pins $scene]
  while {$added < $::clock_delay_limit && $target - $arrival > $step / 2} {
    insert_buffer -buffer_cell $::clock_delay_cell -load_pins [get_pins $tap/A] \
      -location [list [microns $x] [microns $y]] -buffer_name ${tap}_delay -net_name ${tap}_delay
    uplevel #0 $refresh
    set later [tap_arrival $pins $scene]
    set step [expr {max($later - $arrival, 1.0)}]
    set arrival $later
    incr added
  }
  return $added
}

# The delay cells of a tap's own chain, nearest the tap first: those ahead of its
# input and, for a tap that is a delay cell itself, those behind its output.
# Each cell of the chain drives nothing but the next.
proc tap_delay_cells {tap} {
  set inst [[ord::get_db_block] findInst $tap]
  set cells {}
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL" && [llength [net_loads $net]] == 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $::clock_delay_cell} {
      break
    }
    lappend cells [[$driver getInst] getName]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {[[$inst getMaster] getName] ne $::clock_delay_cell} {
    return $cells
  }
  set net [[$inst findITerm Y] getNet]
  while {$net ne "NULL" && [llength [net_loads $net]] == 1} {
    set load [[lindex [net_loads $net] 0] getInst]
    if {[[$load getMaster] getName] ne $::clock_delay_cell} {
      break
    }
    lappend cells [$load getName]
    set net [[$load findITerm Y] getNet]
  }
  return $cells
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Advance a late tap by taking delay cells out of its own chain, one at a time,
# while a cell brings it nearer its target. The tap itself stays, so a root keeps
# the head of its chain.
proc advance_tap {tap pins target {refresh {estimate_wires -global_routing}} {scene ss}} {
  set removed 0
  set step $::clock_delay_step
  set arrival [tap_arrival $pins $scene]
  while {$arrival - $target > $step / 2} {
    set cells [tap_delay_cells $tap]
    if {[llength $cells] == 0} {
      puts "clock taps: $tap has no delay cell left to take out"
      break
    }
    set name [lindex $cells 0]
    set inst [[ord::get_db_block] findInst $name]
    set loads [lmap iterm [net_loads [[$inst findITerm Y] getNet]] {$iterm getName /}]
    remove_buffers [list $name]
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
      fail "the delay cell $name of $tap could not be taken out"
    }

    # Have the ECO route the joined net again. Its pin count is unchanged, so
    # the ECO's comparison of pin counts would not count it as touched.
    set joined [[[sta::sta_to_db_pin [get_pins [lindex $loads 0]]] getNet] getName]
    if {[info exists ::eco_before_pins]} {
      dict unset ::eco_before_pins $joined
    }
    uplevel #0 $refresh
    set earlier [tap_arrival $pins $scene]
    set step [expr {max($arrival - $earlier, 1.0)}]
    set arrival $earlier
    incr removed
  }
  return $removed
}

proc slice_arrivals {{scene ss}} {
  set arrivals {}
  foreach slice_tap $::slice_taps {
    lappend arrivals [rise_arrival [get_pins [[lindex $slice_tap 1] getName /]] $scene]
  }
  return $arrivals
}

# Each slice tap with the slice clock pin that it drives
proc find_slice_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_slice_tap_* [$inst getName]] || [string match *_delay* [$inst getName]]} {
      continue
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $::block_master} {
        lappend taps [list [$inst getName] $iterm]
      }
    }
  }
  return [lsort -dictionary -index 0 $taps]
}

proc slice_spread {} {
  set arrivals [slice_arrivals]
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

# Size the slice taps one at a time to the clock buffer that leaves the least spread.
# A delay cell adds about as much as the mismatch between branches, so sizing does the rest.
proc size_slice_taps {{refresh {estimate_wires -global_routing}}} {
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach slice_tap $::slice_taps {
      set inst [[ord::get_db_block] findInst [lindex $slice_tap 0]]
      set best ""
      foreach name $::clock_buffers {
        $inst swapMaster [[ord::get_db] findMaster $name]
        uplevel #0 $refresh
        set spread [slice_spread]
        if {$best eq "" || $spread < $best_spread} {
          set best $name
          set best_spread $spread
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $best]
      uplevel #0 $refresh
    }
  }
  puts "clock trunk: slice pins [join [lmap value [slice_arrivals] {format %.1f $value}]] ps after sizing the taps"
}

# Mean arrival of the slices' registers at a scene, which the top's registers
# are balanced to
proc register_target {scene} {
  set total 0.0
  foreach value [slice_arrivals $scene] {
    set total [expr {$total + $value}]
  }
  return [expr {$total / [llength $::slice_taps] + [slice_insertion $scene]}]
}

# The slice's insertion delay at a corner, midway between the early and late
# tree paths of its timing view
proc slice_insertion {scene} {
  set handle [open [string map [list _ss.lib _$scene.lib] [lindex $::block_libs 0]]]
  set view [read $handle]
  close $handle
  set insertion {}
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\[^\"\]*values\\(\"(\[0-9.\]+)" $view -> value]} {
      fail "the slice's timing view gives no ${kind}_clock_tree_path"
    }
    lappend insertion $value
  }
  return [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2}]
}

# The clock of the SDC that enters a port
proc port_clock {port} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $port} {
        return [get_name $clock]
      }
    }
  }
  fail "no clock of the SDC enters $port"
}

# The head of each other clock port's delay chain, with the registers of its clock
proc clock_root_taps {} {
  set roots [dict create]
  foreach port $::other_clock_ports {
    set loads {}
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]
      }
    }
    if {[llength $loads] != 1} {
      fail "$port drives [llength $loads] cells, where its delay chain should be alone"
    }
    dict set roots [lindex $loads 0] [all_registers -clock [port_clock $port] -clock_pins]
  }
  return $roots
}

# The core registers of each group tap, found by walking up from each register
proc register_groups {} {
  set group_pins [dict create]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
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
  return $group_pins
}

# Slice spread at SS, and how far each register group and clock root lies
# before the slices' registers at the balance scene. Prints each figure after
# the prefix and returns them.
proc measure_clock_taps {prefix group_pins root_pins} {
  set scene $::clock_balance_scene
  set spread [slice_spread]
  puts "$prefix: slice clock pins within [format %.1f $spread] ps"

  set target [register_target $scene]
  set offsets [dict create]
  set early 0.0
  set late 0.0
  dict for {tap pins} $group_pins {
    set offset [expr {$target - [tap_arrival $pins $scene]}]
    dict set offsets $tap $offset
    set early [expr {max($early, $offset)}]
    set late [expr {max($late, -$offset)}]
  }
  puts "$prefix: register groups up to [format %.1f $early] ps before the slices' registers at $scene"
  puts "$prefix: register groups up to [format %.1f $late] ps after the slices' registers at $scene"

  # Roots balanced on estimates like the groups
  dict for {tap pins} $root_pins {
    set offset [expr {$target - [tap_arrival $pins $scene]}]
    dict set offsets $tap $offset
    puts "$prefix: $tap [format %.1f $offset] ps before the slices' registers at $scene"
    set early [expr {max($early, $offset)}]
    set late [expr {max($late, -$offset)}]
  }
  return [dict create spread $spread target $target early $early late $late offsets $offsets]
}

# Whether measured taps lie outside the ECO's limits
proc clock_taps_off {taps} {
  return [expr {[dict get $taps spread] > $::clock_slice_spread || [dict get $taps early] > $::clock_delay_step
    || [dict get $taps late] > $::clock_delay_step}]
}

# Delay the early slice taps to the latest on the extracted trunk, then size them again
proc rebalance_clock_taps {group_pins root_pins} {
  set latest [tcl::mathfunc::max {*}[slice_arrivals]]
  foreach slice_tap $::slice_taps {
    lassign $slice_tap tap iterm
    delay_tap $tap [list [get_pins [$iterm getName /]]] $latest {}
  }
  rule_clock_trunk
  size_slice_taps {}

  # Bring the register groups and clock roots to the slices' registers again.
  # The extracted group trees came out up to 40 ps faster than their estimate,
  # and a late one gives back delay cells of its own chain.
  set scene $::clock_balance_scene
  set target [register_target $scene]
  dict for {tap pins} [dict merge $group_pins $root_pins] {
    if {[tap_arrival $pins $scene] > $target} {
      set removed [advance_tap $tap $pins $target {} $scene]
      puts "ECO: $tap after $removed delay cells taken out, [format %.1f [tap_arrival $pins $scene]] ps against [format %.1f $target] ps"
    } else {
      set added [delay_tap $tap $pins $target {} $scene]
      puts "ECO: $tap after $added delay cells, [format %.1f [tap_arrival $pins $scene]] ps against [format %.1f $target] ps"
    }
  }
}
