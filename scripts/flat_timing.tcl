# Flat timing of the top with its slices

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)

# Libraries of the corner, without the slice's own timing view
foreach lib [split [string trim [read [open $::env(FLAT_LIBS)]]] \n] {
  read_liberty $lib
}

# Top and slice netlists, linked into one design
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design upr_top
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# Parasitics of the top, then of each slice at its instance
read_spef $::env(FLAT_TOP_SPEF)
set slices {}
foreach cell [get_cells -filter "ref_name == upr_slice" *] {
  lappend slices [get_full_name $cell]
}
set slices [lsort -dictionary $slices]
if {[llength $slices] == 0} {
  puts "ERROR: the top holds no upr_slice"
  exit 1
}
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}
puts "flat: $mode $corner, [llength $slices] slices: $slices"
report_parasitic_annotation

# Report slack both ways
puts "flat: worst setup path"
report_checks -path_delay max -group_path_count 1 -digits 1
puts "flat: worst hold path"
report_checks -path_delay min -group_path_count 1 -digits 1
foreach side {max min} {
  with_output_to_variable wns {report_worst_slack -$side -digits 2}
  with_output_to_variable tns {report_tns -$side -digits 2}
  puts "flat result $mode $corner $side [lindex $wns end] [lindex $tns end]"
}
