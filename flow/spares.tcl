# Spare cell groups

# Instance name without the escapes of its brackets
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Spare groups by name, each a list of its instances
proc spare_groups {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp -- $::spare_pattern [plain_name $inst] -> group]} {
      dict lappend groups $group $inst
    }
  }
  return $groups
}

proc spare_clock {group} {
  if {[string match g_spare_axil* $group]} {
    return axil
  }
  return core
}

proc box_contains {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# Boxes that no spare group may take, in um, and the band that only the
# groups next to units may take
proc spare_keepouts {} {
  set block [ord::get_db_block]
  set boxes {}

  # Macros and hardened blocks with a margin
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set bbox [$inst getBBox]
    set margin $::spare_macro_margin
    lappend boxes [list [expr {[microns [$bbox xMin]] - $margin}] [expr {[microns [$bbox yMin]] - $margin}] \
      [expr {[microns [$bbox xMax]] + $margin}] [expr {[microns [$bbox yMax]] + $margin}]]
  }

  # Placement regions, which hold their own cells alone
  foreach {name box patterns} $::placement_regions {
    lappend boxes $box
  }

  # Pin fields: a band inside the edge under the pins of the named ports
  foreach {edge patterns depth} $::spare_pin_fields {
    set xs {}
    foreach bterm [$block getBTerms] {
      set keep 0
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
          set keep 1
          break
        }
      }
      if {!$keep} {
        continue
      }
      set bbox [$bterm getBBox]
      lappend xs [microns [$bbox xMin]] [microns [$bbox xMax]]
    }
    if {[llength $xs] == 0} {
      fail "spare pin field on the $edge edge matches no port"
    }
    set xs [lsort -real $xs]
    set die [$block getDieArea]
    if {$edge eq "top"} {
      set y1 [microns [$die yMax]]
      lappend boxes [list [lindex $xs 0] [expr {$y1 - $depth}] [lindex $xs end] $y1]
    } else {
      lappend boxes [list [lindex $xs 0] 0.0 [lindex $xs end] $depth]
    }
  }

  # The band of cells on the nets of the named block pins: the middle 80% of
  # them in x and in y
  if {$::spare_band_pins ne ""} {
    set xs {}
    set ys {}
    foreach block_inst [$block getInsts] {
      if {![[$block_inst getMaster] isBlock]} {
        continue
      }
      foreach pin [$block_inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || ![regexp -- $::spare_band_pins [[$pin getMTerm] getName]]} {
          continue
        }
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![[$inst getMaster] isCore]} {
            continue
          }
          lassign [$inst getLocation] x y
          lappend xs [microns $x]
          lappend ys [microns $y]
        }
      }
    }
    if {[llength $xs] == 0} {
      fail "the spare band pins reach no cell"
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set low [expr {int(0.1 * ([llength $xs] - 1))}]
    set high [expr {int(0.9 * ([llength $xs] - 1))}]
    set band [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
    puts "spares: band of [llength $xs] cell pins kept free of grid groups, x [format %.1f [lindex $band 0]] to [format %.1f [lindex $band 2]], y [format %.1f [lindex $band 1]] to [format %.1f [lindex $band 3]] um"
    return [list $boxes [list $band]]
  }

  return [list $boxes {}]
}

# Free points on a grid over the rows, outside every keep-out
proc spare_candidates {keepouts} {
  set block [ord::get_db_block]
  set step $::spare_candidate_step

  # Keep the top's groups in the spine, off the port strip below the slices
  set floor 0.0
  if {$::spare_above_blocks} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set floor [expr {max($floor, [microns [[$inst getBBox] yMax]] + $::spare_macro_margin)}]
      }
    }
  }

  set points {}
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    set y [microns [$bbox yMin]]
    if {abs($y / $step - round($y / $step)) > 0.07 || $y < $floor} {
      continue
    }
    set x0 [expr {[microns [$bbox xMin]] + $::spare_row_margin}]
    set x1 [expr {[microns [$bbox xMax]] - $::spare_row_margin}]
    for {set x [expr {ceil($x0 / $step) * $step}]} {$x <= $x1} {set x [expr {$x + $step}]} {
      set free 1
      foreach box $keepouts {
        if {[box_contains $box $x $y]} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

proc nearest_point {points x y} {
  set best ""
  set best_distance 1e30
  foreach point $points {
    lassign $point px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# Free point, outside the band where one reaches as many, that reaches the
# most cells and that no group stands on yet
proc widest_spare_point {candidates unit_candidates targets cells reach} {
  set best ""
  set best_count 0
  foreach pool [list $candidates $unit_candidates] {
    foreach point $pool {
      lassign $point px py
      set count 0
      foreach cell $cells {
        lassign $cell x y
        if {hypot($px - $x, $py - $y) <= $reach} {
          incr count
        }
      }
      if {$count <= $best_count} {
        continue
      }
      set taken 0
      foreach target $targets {
        lassign $target group tx ty
        if {abs($tx - $px) + abs($ty - $py) < $::spare_unit_offset / 2.0} {
          set taken 1
          break
        }
      }
      if {!$taken} {
        set best $point
        set best_count $count
      }
    }
  }
  return $best
}

# Cells of a unit without the gates and flip-flops they need within reach
proc cells_short_of_spares {points targets clock need_gates need_flops reach} {
  set outside {}
  foreach point $points {
    lassign $point x y
    set groups_near 0
    foreach target $targets {
      lassign $target group tx ty
      if {[spare_clock $group] eq $clock && hypot($tx - $x, $ty - $y) <= $reach} {
        incr groups_near
      }
    }
    if {$groups_near * $::spare_group_gates < $need_gates || $groups_near * $::spare_group_flops < $need_flops} {
      lappend outside $point
    }
  }
  return $outside
}

# Centroid of the placed cells whose names match a pattern, spares aside
proc unit_centroid {pattern} {
  set sx 0.0
  set sy 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name $inst]
    if {![string match $pattern $name] || [regexp -- $::spare_pattern $name]} {
      continue
    }
    lassign [$inst getLocation] x y
    set sx [expr {$sx + [microns $x]}]
    set sy [expr {$sy + [microns $y]}]
    incr count
  }
  if {$count == 0} {
    fail "spare unit $pattern matches no cell"
  }
  return [list [expr {$sx / $count}] [expr {$sy / $count}] $count]
}

# Places of the placed cells whose names match a pattern, spares aside
proc unit_points {pattern} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name $inst]
    if {![string match $pattern $name] || [regexp -- $::spare_pattern $name]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend points [list [microns $x] [microns $y]]
  }
  if {[llength $points] == 0} {
    fail "spare unit $pattern matches no cell"
  }
  return $points
}

# Clusters of a unit's cells: the centres of the fullest square bins that
# together hold the given share of its cells
proc unit_clusters {points} {
  set bin $::spare_cluster_um
  set bins [dict create]
  foreach point $points {
    lassign $point x y
    dict lappend bins [list [expr {int(floor($x / $bin))}] [expr {int(floor($y / $bin))}]] $point
  }
  set sized {}
  dict for {key members} $bins {
    lappend sized [list [llength $members] $key $members]
  }
  set clusters {}
  set covered 0
  foreach entry [lsort -integer -decreasing -index 0 [lsort -index 1 $sized]] {
    if {$covered >= $::spare_reach_share * [llength $points]} {
      break
    }
    lassign $entry count key members
    set sx 0.0
    set sy 0.0
    foreach point $members {
      set sx [expr {$sx + [lindex $point 0]}]
      set sy [expr {$sy + [lindex $point 1]}]
    }
    lappend clusters [list [expr {$sx / $count}] [expr {$sy / $count}] $count]
    incr covered $count
  }
  return $clusters
}

# Put a group's cells side by side on two rows from a point
proc place_spare_group {insts x y} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    set ry [microns [$bbox yMin]]
    if {$x >= [microns [$bbox xMin]] && $x <= [microns [$bbox xMax]] && abs($ry - $y) < 0.6} {
      lappend rows [list [expr {abs($ry - $y)}] $row]
    }
  }
  set rows [lmap entry [lsort -real -index 0 $rows] {lindex $entry 1}]
  if {[llength $rows] < 2} {
    fail "no two rows for a spare group at $x $y"
  }
  set rows [lrange $rows 0 1]
  set widths {0.0 0.0}
  set placements {{} {}}
  set sized {}
  foreach inst $insts {
    lappend sized [list [[$inst getMaster] getWidth] [$inst getName] $inst]
  }
  foreach entry [lsort -integer -decreasing -index 0 [lsort -index 1 $sized]] {
    set inst [lindex $entry 2]
    set side [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
    set width [microns [[$inst getMaster] getWidth]]
    lset placements $side [concat [lindex $placements $side] [list [list $inst [lindex $widths $side]]]]
    lset widths $side [expr {[lindex $widths $side] + $width}]
  }
  foreach side {0 1} {
    set row [lindex $rows $side]
    set bbox [$row getBBox]
    set origin [microns [$bbox xMin]]
    set start [expr {$x - [lindex $widths $side] / 2.0}]
    set start [expr {$origin + round(($start - $origin) / $::site_width) * $::site_width}]
    foreach entry [lindex $placements $side] {
      lassign $entry inst offset
      $inst setOrient [$row getOrient]
      $inst setLocation [dbu [expr {$start + $offset}]] [$bbox yMin]
      $inst setPlacementStatus PLACED
    }
  }
}

# Keep every spare cell and tie net from repair, resizing and removal; the
# flip-flops are let go while the stitching connects their scan pins
proc keep_spares {{flops 1}} {
  set cells 0
  dict for {group insts} [spare_groups] {
    foreach inst $insts {
      set master [[$inst getMaster] getName]
      $inst setDoNotTouch [expr {$flops || ![string match SDF* $master]}]
      incr cells
      if {[string match TIE* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$iterm isSpecial]} {
            $net setDoNotTouch 1
          }
        }
      }
    }
  }
  puts "spares: $cells cells kept from optimization"
  return $cells
}

# Place every spare group: units first, then farthest-first over the free grid
proc place_spares {} {
  set groups [spare_groups]
  if {[dict size $groups] == 0} {
    fail "the netlist holds no spare group"
  }
  lassign [spare_keepouts] keepouts band
  set unit_candidates [spare_candidates $keepouts]
  set candidates [spare_candidates [concat $keepouts $band]]
  puts "spares: [dict size $groups] groups, [llength $keepouts] keep-out boxes, [llength $candidates] free grid points"

  set free_groups [dict create core {} axil {}]
  foreach group [lsort -dictionary [dict keys $groups]] {
    dict lappend free_groups [spare_clock $group] $group
  }

  # Add groups around each cluster of a unit's cells, at the level's steps from
  # its centre, until the cluster's reach holds the change it must take. A group
  # stands in the band only where no free point outside it is near enough.
  set targets {}
  set missing 0
  set missing_units {}
  set steps $::spare_unit_steps
  set near [expr {$::spare_reach_um - $::spare_candidate_step}]
  foreach {pattern clock need_gates need_flops} $::spare_reach_units {
    foreach cluster [unit_clusters [unit_points $pattern]] {
      lassign $cluster cx cy cells
      set step 0
      while {1} {
        set groups_near 0
        foreach target $targets {
          lassign $target group tx ty
          if {[spare_clock $group] eq $clock && hypot($tx - $cx, $ty - $cy) <= $near} {
            incr groups_near
          }
        }
        if {$groups_near * $::spare_group_gates >= $need_gates && $groups_near * $::spare_group_flops >= $need_flops} {
          break
        }
        if {$step >= [llength $steps]} {
          fail "no room for spare groups next to unit $pattern at [format {%.1f %.1f} $cx $cy]"
        }
        lassign [lindex $steps $step] dx dy
        incr step
        set px [expr {$cx + $dx * $::spare_unit_offset}]
        set py [expr {$cy + $dy * $::spare_unit_offset}]
        set point [nearest_point $candidates $px $py]
        if {$point eq "" || hypot([lindex $point 0] - $cx, [lindex $point 1] - $cy) > $near} {
          set point [nearest_point $unit_candidates $px $py]
        }
        if {$point eq "" || hypot([lindex $point 0] - $cx, [lindex $point 1] - $cy) > $near} {
          continue
        }
        set taken 0
        foreach target $targets {
          lassign $target group tx ty
          if {abs($tx - [lindex $point 0]) + abs($ty - [lindex $point 1]) < $::spare_unit_offset / 2.0} {
            set taken 1
          }
        }
        if {$taken} {
          continue
        }
        set pool [dict get $free_groups $clock]
        if {[llength $pool] == 0} {
          incr missing
          lappend missing_units "$pattern ($clock)"
          set pool [list [expr {$clock eq "axil" ? "g_spare_axil_missing" : "g_spare_missing"}]$missing]
        }
        dict set free_groups $clock [lrange $pool 1 end]
        lappend targets [list [lindex $pool 0] {*}$point $pattern]
      }
    }

    # Add groups where they reach the most of the unit's cells still short,
    # since steps around a cluster's centre can leave its far side short. The
    # reach is half a grid step short of the check's, which reads the placed
    # group's centre, up to a row and a cell from its point.
    set points [unit_points $pattern]
    set added 0
    set reach [expr {$::spare_reach_um - $::spare_candidate_step / 2.0}]
    while {1} {
      set outside [cells_short_of_spares $points $targets $clock $need_gates $need_flops $reach]
      if {[llength $outside] <= (1.0 - $::spare_reach_share) * [llength $points]} {
        break
      }
      if {$added >= $::spare_repair_groups} {
        fail "spare groups next to unit $pattern leave [llength $outside] of [llength $points] cells out of reach after $added more"
      }
      set point [widest_spare_point $candidates $unit_candidates $targets $outside $reach]
      if {$point eq ""} {
        fail "no free point for a spare group within reach of the cells of unit $pattern out of reach"
      }
      set pool [dict get $free_groups $clock]
      if {[llength $pool] == 0} {
        incr missing
        lappend missing_units "$pattern ($clock)"
        break
      }
      dict set free_groups $clock [lrange $pool 1 end]
      lappend targets [list [lindex $pool 0] {*}$point $pattern]
      incr added
    }
    if {$added > 0} {
      puts "spares: $added groups more at the cells of $pattern out of reach"
    }
  }
  if {$missing > 0} {
    fail "the units need $missing spare groups more than the netlist holds, for [join [lsort -unique $missing_units] {, }]"
  }
  puts "spares: [llength $targets] groups next to units"

  # Farthest-first over the free points, from the unit groups on
  set distances {}
  foreach point $candidates {
    lassign $point px py
    set nearest 1e30
    foreach target $targets {
      lassign $target group tx ty
      set nearest [expr {min($nearest, abs($px - $tx) + abs($py - $ty))}]
    }
    lappend distances $nearest
  }
  foreach clock {core axil} {
    foreach group [dict get $free_groups $clock] {
      set best -1
      set best_distance -1.0
      set index 0
      foreach distance $distances {
        if {$distance > $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $candidates $best] bx by
      lappend targets [list $group $bx $by grid]
      set index 0
      foreach point $candidates distance $distances {
        lassign $point px py
        lset distances $index [expr {min($distance, abs($px - $bx) + abs($py - $by))}]
        incr index
      }
    }
  }

  set report [open $::reports/spare_groups.txt w]
  puts $report "group x_um y_um purpose cells"
  foreach target $targets {
    lassign $target group x y purpose
    set insts [dict get $groups $group]
    place_spare_group $insts $x $y
    puts $report [format "%s %.2f %.2f %s %d" $group $x $y $purpose [llength $insts]]
  }
  close $report
  puts "spares: placed [llength $targets] groups"
}

# Set each metal revision bit's tie-high beside its tie-low, which the placer
# put next to the bit's loads, so that raising the bit moves a short wire
proc place_revision_ties {} {
  if {![info exists ::revision_pattern]} {
    return
  }
  set bits [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp -- $::revision_pattern [plain_name $inst] -> bit kind]} {
      dict set bits $bit $kind $inst
    }
  }
  if {[dict size $bits] == 0} {
    fail "the netlist holds no metal revision tie cell"
  }
  dict for {bit cells} $bits {
    if {![dict exists $cells high] || ![dict exists $cells low]} {
      fail "metal revision $bit lacks a tie cell"
    }
    set low [dict get $cells low]
    set high [dict get $cells high]
    lassign [$low getLocation] x y
    $high setOrient [$low getOrient]
    $high setLocation [expr {$x + [[$low getMaster] getWidth]}] $y
    $high setPlacementStatus PLACED
    foreach inst [list $low $high] {
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
          $net setDoNotTouch 1
        }
      }
    }
  }
  puts "spares: [dict size $bits] metal revision bits with their tie cells side by side"
}

# Spare gates and flip-flops within reach of each named unit
proc spare_reach {} {
  set groups [spare_groups]
  set centres {}
  dict for {group insts} $groups {
    set sx 0.0
    set sy 0.0
    set gates 0
    set flops 0
    foreach inst $insts {
      lassign [$inst getLocation] x y
      set sx [expr {$sx + [microns $x]}]
      set sy [expr {$sy + [microns $y]}]
      set master [[$inst getMaster] getName]
      if {[string match *DFF* $master] || [string match SDF* $master]} {
        incr flops
      } elseif {![string match TIE* $master]} {
        incr gates
      }
    }
    set count [llength $insts]
    lappend centres [list [expr {$sx / $count}] [expr {$sy / $count}] $gates $flops [spare_clock $group]]
  }

  set report [open $::reports/spare_reach.txt w]
  puts $report "unit cells in_reach share gates_least flops_least (group centres within $::spare_reach_um um of each cell)"
  set short {}
  foreach {pattern clock need_gates need_flops} $::spare_reach_units {
    set points [unit_points $pattern]
    set reached 0
    set least_gates 1000000
    set least_flops 1000000
    foreach point $points {
      lassign $point x y
      set gates 0
      set flops 0
      foreach centre $centres {
        lassign $centre gx gy group_gates group_flops group_clock
        if {$group_clock eq $clock && hypot($gx - $x, $gy - $y) <= $::spare_reach_um} {
          incr gates $group_gates
          incr flops $group_flops
        }
      }
      if {$gates >= $need_gates && $flops >= $need_flops} {
        incr reached
      }
      set least_gates [expr {min($least_gates, $gates)}]
      set least_flops [expr {min($least_flops, $flops)}]
    }
    set share [expr {double($reached) / [llength $points]}]
    puts $report [format "%s %d %d %.3f %d %d" $pattern [llength $points] $reached $share $least_gates $least_flops]
    if {$share < $::spare_reach_share} {
      lappend short [format "%s (%.1f%% of %d cells)" $pattern [expr {100.0 * $share}] [llength $points]]
    }
  }
  close $report
  return $short
}
