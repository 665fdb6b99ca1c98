# Stage checks before detailed placement

# Stop on untimed endpoints
set unconstrained $reports/unconstrained.txt
check_setup -unconstrained_endpoints > $unconstrained
set handle [open $unconstrained]
set text [string trim [read $handle]]
close $handle
if {$text ne ""} {
  fail "unconstrained endpoints, see $unconstrained"
}
puts "stage check: no unconstrained endpoint"

# Stop on a macro off the grid, outside the core or overlapping another
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
puts "stage check: [llength $macros] macros fixed, inside the core and apart"

# Stop on a supply net in pieces or a supply pin off its net
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -floorplanning
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[$mterm getName] is not connected"
    }
  }
}
puts "stage check: supply nets joined and every supply pin connected"
