# Placement reports

set block [ord::get_db_block]

# Count cells by kind
set counts [dict create cells 0 flops 0 taps 0 buffers 0 macros 0 slvt 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isCore]} {
    dict incr counts macros
    continue
  }
  if {$name eq $tap_master} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
  if {[regexp {^(SDF|DFF|DHL|DLL)} $name]} {
    dict incr counts flops
  }
  if {[regexp {^BUF} $name]} {
    dict incr counts buffers
  }
}

# Free core area, rows only, so macros and their halos are left out
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}

# Slack in picoseconds
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]
set figures [open $reports/place_figures.txt w]
foreach {key value} [list \
  level $level \
  setup_wns_ps [format %.1f $setup_wns] \
  setup_tns_ps [format %.1f $setup_tns] \
  hold_wns_ps [format %.1f $hold_wns] \
  hold_tns_ps [format %.1f $hold_tns] \
  placed_cells [dict get $counts cells] \
  flops [dict get $counts flops] \
  buffers [dict get $counts buffers] \
  taps [dict get $counts taps] \
  macros [dict get $counts macros] \
  slvt_pct [format %.1f [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]] \
  cell_area_um2 [format %.1f $cell_area] \
  row_area_um2 [format %.1f $row_area] \
  utilization_pct [format %.1f [expr {100.0 * $cell_area / $row_area}]]] {
  puts $figures "$key $value"
  puts "$key $value"
}
close $figures

# Report the worst path through each group of interface pins
foreach {name patterns} $path_reports {
  set pins [get_pins -quiet $patterns]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $patterns]
  }
  if {[llength $pins] == 0} {
    fail "no pin matches the report group $name: $patterns"
  }
  report_checks -path_delay max -through $pins -group_path_count 3 -fields {slew cap fanout} -digits 1 \
    > $reports/place_$name.rpt
  set handle [open $reports/place_$name.rpt]
  set text [read $handle]
  close $handle
  if {[regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    puts "path_${name}_slack_ps $slack"
    set figures [open $reports/place_figures.txt a]
    puts $figures "path_${name}_slack_ps $slack"
    close $figures
  }
}

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/place_hold.rpt
report_failing_paths -format tsv -max_count 200 -file $reports/place_failing.tsv
report_design_area

# Route globally to see whether the placement leaves room for the wires
if {$congestion_check} {
  global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt
}
