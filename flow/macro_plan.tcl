# Macro positions from the core outline

# Find the instances of a master, in name order
proc find_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Sort the macros of one group by the instance path patterns of the settings
proc group_macros {names} {
  set groups [dict create]
  foreach {group pattern} $::macro_groups {
    dict set groups $group {}
  }
  foreach name $names {
    set matched 0
    foreach {group pattern} $::macro_groups {
      if {[regexp -nocase -- $pattern $name]} {
        dict lappend groups $group $name
        set matched 1
        break
      }
    }
    if {!$matched} {
      fail "macro $name matches no group of the floorplan"
    }
  }
  return $groups
}

# Return {name x y orient} for every macro of the slice, core in microns
proc plan_slice_macros {core_lx core_ly core_ux core_uy} {
  lassign [macro_size $::macro_master] width height
  set groups [group_macros [find_macros $::macro_master]]
  set plan {}

  # Stack each queue pair upright from the south edge, flush with the core side
  set y $core_ly
  foreach name [dict get $groups request_queue] {
    lappend plan [list $name $core_lx $y $::orient_pins_east]
    set y [expr {$y + $height}]
  }
  set y $core_ly
  foreach name [dict get $groups completion_queue] {
    lappend plan [list $name [expr {$core_ux - $width}] $y $::orient_pins_west]
    set y [expr {$y + $height}]
  }

  # Put the tag banks back to back about the middle of the north half
  set banks [dict get $groups tag_table]
  if {[llength $banks] != 2} {
    fail "expected two tag table banks, found [llength $banks]"
  }
  set middle_x [snap [expr {($core_lx + $core_ux) / 2.0}] $::site_width]
  set middle_y [expr {$core_ly + 0.75 * ($core_uy - $core_ly)}]
  set bank_y [snap [expr {$middle_y - $height / 2.0}] $::grid_step]
  lappend plan [list [lindex $banks 0] [expr {$middle_x - $width}] $bank_y $::orient_pins_west]
  lappend plan [list [lindex $banks 1] $middle_x $bank_y $::orient_pins_east]
  return $plan
}

# Return {name x y orient} for the slices of the top, a row along the south edge
proc plan_top_blocks {core_lx core_ly core_ux core_uy} {
  lassign [macro_size $::block_master] width height
  set names [lsort -dictionary [find_macros $::block_master]]
  set plan {}
  set x $core_lx
  foreach name $names {
    lappend plan [list $name $x [expr {$core_ly + $::port_strip}] R0]
    set x [snap [expr {$x + $width + $::channel_width}] $::block_step]
  }
  return $plan
}

# Area that the macros and their halos take from the core, overlaps counted once
proc keepout_area {plan core_lx core_ly core_ux core_uy halo} {
  set boxes {}
  set xs [list $core_lx $core_ux]
  set ys [list $core_ly $core_uy]
  foreach entry $plan {
    lassign $entry name x y orient
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set lx [expr {max($core_lx, $x - $halo)}]
    set ly [expr {max($core_ly, $y - $halo)}]
    set ux [expr {min($core_ux, $x + [microns [$master getWidth]] + $halo)}]
    set uy [expr {min($core_uy, $y + [microns [$master getHeight]] + $halo)}]
    lappend boxes [list $lx $ly $ux $uy]
    lappend xs $lx $ux
    lappend ys $ly $uy
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set total 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y0 [lindex $ys $j]
      set y1 [lindex $ys [expr {$j + 1}]]
      foreach box $boxes {
        lassign $box lx ly ux uy
        if {$x0 >= $lx && $x1 <= $ux && $y0 >= $ly && $y1 <= $uy} {
          set total [expr {$total + ($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  return $total
}
