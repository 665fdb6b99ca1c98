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
