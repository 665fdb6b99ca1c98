# Scan twins of the plain flip-flops

# Return the scan master that replaces this instance's master, or nothing
proc scan_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![dict exists $::scan_flop_map $master]} {
    return ""
  }
  if {[regexp -nocase -- $::scan_skip [$inst getName]]} {
    return ""
  }
  return [dict get $::scan_flop_map $master]
}

# Cell area of the design once every flip-flop has its scan twin, of the
# instances whose names match a pattern where one is given
proc scan_cell_area {{pattern ""}} {
  set db [ord::get_db]
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
      continue
    }
    if {$pattern ne "" && ![regexp -- $pattern [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    set twin [scan_twin $inst]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    set total [expr {$total + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $total
}
