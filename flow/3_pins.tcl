# Pin placement

source [file dirname [info script]]/common.tcl
source $flow_dir/macro_plan.tcl

load_stage 2_macros

set block [ord::get_db_block]
set core [$block getCoreArea]
set assigned [dict create]

# Return the unplaced ports that match a pattern, in netlist order and bus bits ascending
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && ![dict exists $::assigned $name]} {
      lappend names $name
    }
  }
  set keyed {}
  set position 0
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      if {![info exists first($bus)]} {
        set first($bus) $position
      }
      lappend keyed [list $first($bus) $bit $name]
    } else {
      lappend keyed [list $position 0 $name]
    }
    incr position
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Track positions of a layer across an edge, in microns
proc track_positions {layer_name edge} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$edge in {top bottom}} {
    set coordinates [$grid getGridX]
  } else {
    set coordinates [$grid getGridY]
  }
  set positions {}
  foreach coordinate $coordinates {
    lappend positions [microns $coordinate]
  }
  return $positions
}

# Put ports in order on their own tracks between two points of an edge
proc place_on_edge {ports edge low high} {
  if {[llength $ports] == 0} {
    return
  }
  if {$edge in {top bottom}} {
    set layer $::pin_layer_vertical
  } else {
    set layer $::pin_layer_horizontal
  }
  set tracks {}
  foreach position [track_positions $layer $edge] {
    if {$position >= $low && $position <= $high} {
      lappend tracks $position
    }
  }
  set count [llength $ports]
  set step [expr {double([llength $tracks]) / $count}]
  if {$step < 2.0} {
    fail "$count pins do not fit between $low and $high um on the $edge edge with a free track between them"
  }
  set index 0
  foreach port $ports {
    set position [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    place_port $port $edge $layer $position
    incr index
  }
}

proc place_port {port edge layer position} {
  set die [[ord::get_db_block] getDieArea]
  switch $edge {
    top    { set location [list $position [microns [$die yMax]]] }
    bottom { set location [list $position [microns [$die yMin]]] }
    left   { set location [list [microns [$die xMin]] $position] }
    right  { set location [list [microns [$die xMax]] $position] }
  }
  place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
  dict set ::assigned $port $edge
}

# Share an edge between groups of ports in proportion to their counts
proc place_groups {groups edge low high} {
  set claimed [dict create]
  set lists {}
  foreach pattern $groups {
    set ports {}
    foreach word $pattern {
      foreach port [ports_matching $word] {
        if {![dict exists $claimed $port]} {
          dict set claimed $port 1
          lappend ports $port
        }
      }
    }
    lappend lists $ports
  }
  set total [dict size $claimed]
  set start $low
  foreach ports $lists {
    set end [expr {$start + ($high - $low) * [llength $ports] / double(max(1, $total))}]
    place_on_edge $ports $edge $start $end
    set start $end
  }
}

# Return the track of a layer nearest to a point of an edge
proc nearest_track {layer edge position} {
  set best ""
  foreach track [track_positions $layer $edge] {
    if {$best eq "" || abs($track - $position) < abs($best - $position)} {
      set best $track
    }
  }
  return $best
}

set core_lx [microns [$core xMin]]
set core_ux [microns [$core xMax]]
set core_ly [microns [$core yMin]]
set core_uy [microns [$core yMax]]

if {$level eq "upr_slice"} {
  # Split the north edge at the clock pin, which sits at its middle
  set clock_index [lsearch -exact [dict get $pin_edges top] $clock_port]
  set west_groups [lrange [dict get $pin_edges top] 0 [expr {$clock_index - 1}]]
  set east_groups [lrange [dict get $pin_edges top] [expr {$clock_index + 1}] end]
  set clock_track [nearest_track $pin_layer_vertical top [expr {($core_lx + $core_ux) / 2.0}]]
  place_port $clock_port top $pin_layer_vertical $clock_track
  place_groups $west_groups top $core_lx [expr {$clock_track - 1.0}]
  place_groups $east_groups top [expr {$clock_track + 1.0}] $core_ux
  place_groups [dict get $pin_edges bottom] bottom $core_lx $core_ux
} else {
  set block_top 0.0
  # Line each slice's link-layer and payload-buffer ports up with its own pins
  foreach block_name [find_macros $block_master] {
    regexp {(\d+)$} $block_name -> port_number
    foreach iterm [[$block findInst $block_name] getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      foreach {prefix edge} $aligned_ports {
        if {![string match ${prefix}_* $pin_name]} {
          continue
        }
        set top_port $prefix$port_number[string range $pin_name [string length $prefix] end]
        if {[$block findBTerm $top_port] eq "NULL"} {
          fail "slice pin $block_name/$pin_name has no top port $top_port"
        }
        set box [$iterm getBBox]
        place_port $top_port $edge $pin_layer_vertical [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
    set block_top [expr {max($block_top, [microns [[[$block findInst $block_name] getBBox] yMax]])}]
  }

  # Put the core clock at the spine's middle height, where its trunk starts, and the other west ports around it
  set clock_y [nearest_track $pin_layer_horizontal left [expr {($core_uy + $block_top) / 2.0}]]
  place_port $clock_port left $pin_layer_horizontal $clock_y
  set west_ports {}
  foreach pattern [dict get $pin_edges left] {
    foreach port [ports_matching $pattern] {
      if {$port ni $west_ports} {
        lappend west_ports $port
      }
    }
  }
  set below [expr {int(round([llength $west_ports] * ($clock_y - 1.0 - $core_ly) / ($core_uy - $core_ly - 2.0)))}]
  place_on_edge [lrange $west_ports 0 [expr {$below - 1}]] left $core_ly [expr {$clock_y - 1.0}]
  place_on_edge [lrange $west_ports $below end] left [expr {$clock_y + 1.0}] $core_uy
}

# Every port must have found an edge
set missing {}
foreach bterm [$block getBTerms] {
  if {![dict exists $assigned [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  fail "ports without an edge: [lrange $missing 0 20]"
}
puts "placed [dict size $assigned] pins"

save_stage 3_pins
