# Bump pads on the top straps

set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M9]
set core [$block getCoreArea]
set half [dbu [expr {$bump_size / 2.0}]]
set step [dbu $bump_pitch]
set bump_file [open $results/bumps.txt w]
puts $bump_file "net layer x_um y_um"

# Stagger the rails by half a pitch so that neighbouring pads never face each other
set row_start [dict create $power_net [expr {$step / 2}] $ground_net $step]
foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $layer && [$box getDY] > [$box getDX]} {
        lappend straps [list $swire [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  set pads 0
  foreach strap [lsort -unique -index 1 $straps] {
    lassign $strap swire x
    for {set y [expr {[$core yMin] + [dict get $row_start $net_name]}]} {$y + $half <= [$core yMax]} {incr y $step} {
      if {$x - $half < [$core xMin] || $x + $half > [$core xMax]} {
        continue
      }
      odb::dbSBox_create $swire $layer [expr {$x - $half}] [expr {$y - $half}] \
        [expr {$x + $half}] [expr {$y + $half}] STRIPE
      puts $bump_file [format "%s M9 %.3f %.3f" $net_name [microns $x] [microns $y]]
      incr pads
    }
  }
  puts "$pads bump pads on $net_name"
  if {$pads == 0} {
    fail "no bump pad fits on the M9 straps of $net_name"
  }
}
close $bump_file
