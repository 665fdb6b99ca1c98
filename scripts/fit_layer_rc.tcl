# Wire length and vias by layer

set database $::env(FIT_DB)
set dump $::env(FIT_WIRES)
set mode [expr {[info exists ::env(FIT_MODE)] ? $::env(FIT_MODE) : "detailed"}]

proc pin_names {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]:[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [join [lsort $pins] " "]
}

# Global routes: lengths by layer as the estimate sees them
# Each layer's capacitance is raised by 1 fF/um in turn, so that the rise of a
# net's estimated wire capacitance gives its length on that layer in um.
if {$mode eq "global"} {
  source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
  read_libraries
  read_db $database
  source $::rc_script
  read_layers
  run_hook after_load
  set block [ord::get_db_block]

  # Read the layer values of the level
  set values {}
  set handle [open $::rc_script]
  foreach line [split [read $handle] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      lappend values $layer $resistance $capacitance
    }
  }
  close $handle
  if {![llength $values]} {
    fail "$::rc_script sets no layer values"
  }

  # Pair the database's nets with the timer's
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      set sta_net [sta::find_net [$net getName]]
      if {$sta_net ne "NULL" && $sta_net ne ""} {
        lappend nets $net $sta_net
      }
    }
  }
  set corner [sta::cmd_corner]
  proc wire_caps {} {
    estimate_parasitics -global_routing
    set caps {}
    foreach {net sta_net} $::nets {
      lappend caps [expr {[$sta_net wire_capacitance $::corner max] * 1e15}]
    }
    return $caps
  }
  # Raise each layer in turn
  set base [wire_caps]
  set lengths [dict create]
  foreach {layer resistance capacitance} $values {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance + 1.0}]
    set column {}
    foreach raised [wire_caps] before $base {
      lappend column [expr {$raised - $before}]
    }
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    dict set lengths $layer $column
    puts "fit_layer_rc: global-route lengths on $layer"
  }

  # Write one line a net, lengths in um
  file mkdir [file dirname $dump]
  set out [open $dump w]
  puts $out "# database $database"
  puts $out "# routes global"
  puts $out "# net type pins length_um_by_layer vias_by_cut_layer cuts_by_cut_layer"
  set index 0
  set total 0.0
  set routed 0
  foreach {net sta_net} $nets {
    set length_text {}
    foreach {layer resistance capacitance} $values {
      set length [lindex [dict get $lengths $layer] $index]
      if {$length > 1e-4} {
        lappend length_text "$layer=[format %.4f $length]"
        set total [expr {$total + $length}]
      }
    }
    if {[llength $length_text]} {
      incr routed
    }
    puts $out "[$net getName]\t[$net getSigType]\t[pin_names $net]\t[join $length_text ,]\t\t"
    incr index
  }
  close $out
  puts "fit_layer_rc: [$block getName], $routed nets with global routes, [format %.0f $total] um of wire, in $dump"
  if {$routed == 0} {
    fail "$database holds no global routes"
  }
  exit 0
}

read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Name the cut layer between each pair of routing layers
set cut_between [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "CUT"} {
    continue
  }
  set below [$layer getLowerLayer]
  set above [$layer getUpperLayer]
  if {$below ne "NULL" && $above ne "NULL"} {
    dict set cut_between "[$below getName] [$above getName]" [$layer getName]
  }
}

proc via_cuts {via} {
  set cuts [dict create]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      dict incr cuts [$layer getName]
    }
  }
  return $cuts
}

file mkdir [file dirname $dump]
set out [open $dump w]
puts $out "# database $database"
puts $out "# net type pins length_um_by_layer vias_by_cut_layer cuts_by_cut_layer"

# Walk the routed wires of every signal and clock net
set decoder [odb::dbWireDecoder]
set starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set via_ops [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
set nets 0
set rule_nets 0
set skipped 0
set total 0.0
set via_cache [dict create]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr skipped
    continue
  }
  set lengths [dict create]
  set vias [dict create]
  set cuts [dict create]
  set layer ""
  set last ""
  set wide 0
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in $starts} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$op in $points} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr lengths $layer $step
      }
      set last $point
    } elseif {$op in $via_ops} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set key "$op [$via getName]"
      if {![dict exists $via_cache $key]} {
        set pair "[[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
        dict set via_cache $key [list [dict get $cut_between $pair] [via_cuts $via]]
      }
      lassign [dict get $via_cache $key] cut count
      dict incr vias $cut
      dict for {name number} $count {
        dict incr cuts $name $number
      }
      set layer [[$decoder getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set wide 1
    }
  }
  incr rule_nets $wide

  # Write one line a net, lengths in um
  set length_text {}
  dict for {name step} $lengths {
    lappend length_text "$name=[format %.4f [expr {double($step) / $units}]]"
    set total [expr {$total + double($step) / $units}]
  }
  set via_text {}
  dict for {name number} $vias {
    lappend via_text "$name=$number"
  }
  set cut_text {}
  dict for {name number} $cuts {
    lappend cut_text "$name=$number"
  }
  puts $out "[$net getName]\t$type\t[pin_names $net]\t[join $length_text ,]\t[join $via_text ,]\t[join $cut_text ,]"
  incr nets
  if {$nets % 10000 == 0} {
    puts "fit_layer_rc: $nets nets dumped"
  }
}
close $out
puts "fit_layer_rc: [$block getName], $nets routed nets, [format %.0f $total] um of wire, $skipped nets without wires, $rule_nets with wider rules, in $dump"
if {$nets == 0} {
  puts "ERROR: $database holds no routed signal nets"
  exit 1
}
