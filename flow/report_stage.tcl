# Stage reports at both corners

set block [ord::get_db_block]
set figures_path $reports/${stage}_figures.txt
set figures [open $figures_path w]
proc figure {key value} {
  puts $::figures "$key $value"
  puts "$::stage $key $value"
}
figure level $level

# Slack at each corner
foreach corner {ss ff} {
  figure setup_wns_${corner}_ps [format %.1f [worst_slack -max -corner $corner]]
  figure setup_tns_${corner}_ps [format %.1f [total_negative_slack -max -corner $corner]]
  figure hold_wns_${corner}_ps [format %.1f [worst_slack -min -corner $corner]]
  figure hold_tns_${corner}_ps [format %.1f [total_negative_slack -min -corner $corner]]
}

# Worst slew of the clock network, and a stop where it breaks the SDC's clock-path limit
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set clock_slew 0.0
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
      set clock_slew [expr {max($clock_slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  figure clock_slew_ps [format %.1f $clock_slew]
  with_output_to_variable text {report_check_types -max_slew -violators}
  set clock_slew_over 0
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s.*VIOLATED} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin ne "" && [sta::is_clock $pin]} {
        incr clock_slew_over
      }
    }
  }
  figure clock_slew_over $clock_slew_over
  if {$clock_slew_over > 0} {
    fail "$clock_slew_over pins of the clock network break the clock-path slew limit"
  }
}

# Count cells, leaving out taps, fillers and macros
set cells 0
set cell_area 0.0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isCore] || [$master getType] eq "CORE_WELLTAP" || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[regexp {^(BUF|HB)} $name]} {
    incr buffers
  }
}
figure cells $cells
figure buffers $buffers
figure cell_area_um2 [format %.1f $cell_area]

# Stage-specific figures given by the stage script
if {[info exists stage_figures]} {
  foreach {key value} $stage_figures {
    figure $key $value
  }
}

# Worst setup slack of each path class at SS
foreach {name patterns} $path_reports {
  set pins [get_pins -quiet $patterns]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $patterns]
  }
  set paths [find_timing_paths -path_delay max -through $pins -corner ss]
  if {[llength $paths] == 0} {
    fail "no timed path through the report group $name"
  }
  figure class_${name}_ss_ps [format %.1f [get_property [lindex $paths 0] slack]]
}

# Clock insertion and skew at each corner
foreach corner {ss ff} {
  report_clock_latency -corner $corner -digits 1 > $reports/${stage}_latency_$corner.rpt
  report_clock_skew -corner $corner -digits 1 > $reports/${stage}_skew_$corner.rpt
  set handle [open $reports/${stage}_skew_$corner.rpt]
  set text [read $handle]
  close $handle
  foreach {all clock skew} [regexp -all -inline {Clock (\S+)[^\n]*\n(?:[^\n]*\n)*?\s*(-?[0-9.]+)\s+setup skew} $text] {
    figure skew_${clock}_${corner}_ps $skew
  }
}
close $figures

# Worst paths of the stage
report_checks -path_delay max -corner ss -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 > $reports/${stage}_hold_ff.rpt
report_checks -path_delay min -corner ss -group_path_count 5 -digits 1 > $reports/${stage}_hold_ss.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
