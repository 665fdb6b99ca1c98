# Synthesis with gatesyn

lassign $argv top out threads sdc
set tech build/tech

proc lines {path} {
  set handle [open $path]
  set words [split [string trim [read $handle]] "\n"]
  close $handle
  return $words
}

puts "synth: $top into $out, $threads threads"
file mkdir $out

# Read the slow corner, first flavour first, macros last
foreach lib [lines $tech/libs_ss.txt] {
  read_liberty $lib
}
set_dont_use [lines $tech/synth_dont_use.txt]

# Read the layers and wire values
foreach lef [lines $tech/lefs.txt] {
  read_lef $lef
}
flow_source $tech/layer_rc.tcl
flow_source $tech/$top/wire_rc.tcl

set_thread_count $threads

# Keep every register of the text under its own name and polarity, so that the
# sign-off comparison with the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$top eq "upr_top"} {
  set_reset_inputs {rst_core_n rst_axil_n rst_ref_n}
} else {
  set_reset_inputs rst_n
}

# Read the RTL, package first
set sources [concat rtl/upr_pkg.sv [lsort [lsearch -all -inline -not [glob rtl/*.sv] rtl/upr_pkg.sv]]]
if {$top eq "upr_top"} {
  # The slice is a hardened partition and stays an instance.
  read_rtl -top $top -blackbox upr_slice {*}$sources
} else {
  read_rtl -top $top {*}$sources
}

# Read the functional constraints of the grade that the layout is built for
read_sdc -read_dir /opt/signoff $sdc

# Spare cell groups and the metal revision's tie cells keep every cell and net
# as written: their outputs are unread or constant, and optimization would
# remove them or fold the revision into the read-data multiplexer.
set kept [get_cells -hierarchical -quiet {g_spare*.spare* u_reg_master.u_metal_revision}]
if {[llength $kept] == 0} {
  puts "synth: ERROR: no spare group or metal revision instance found"
  exit 1
}
set_dont_touch $kept
puts "synth: kept [llength $kept] spare and revision instances as written"

# Build, keeping the inner stages and hints that guide the equivalence check
synthesize -stages $out/stages

# Write the netlist and the reference for the equivalence check
write_netlist $out/$top.v
write_reference -findings $out/reference.findings $out/reference.v
write_register_record $out/registers.tsv

# Report
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_cell_usage > $out/cell_usage.txt
report_check_types -violators > $out/design_rules.txt

# Count cells by threshold flavour
set counts [dict create LVT 0 RVT 0 SLVT 0 macro 0 other 0]
set flops [dict create LVT 0 RVT 0 SLVT 0]
set total 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr total
  switch -glob -- $master {
    *_ASAP7_75t_L { set vt LVT }
    *_ASAP7_75t_R { set vt RVT }
    *_ASAP7_75t_SL { set vt SLVT }
    fakeregfile_* { set vt macro }
    default { set vt other }
  }
  dict incr counts $vt
  if {[string match {DFF*} $master] || [string match {SDF*} $master]} {
    dict incr flops $vt
  }
}
set summary [list "level $top" "cells $total"]
dict for {vt count} $counts {
  lappend summary [format "%-6s %6d %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
dict for {vt count} $flops {
  lappend summary [format "flops_%-6s %6d" $vt $count]
}
lappend summary [format "worst_slack_ps %.1f" [worst_slack -max]]
set report [open $out/cells.txt w]
puts $report [join $summary "\n"]
close $report
puts [join $summary "\n"]

# Hold the flavour mix to its limit
set slvt_share [expr {100.0 * [dict get $counts SLVT] / max($total, 1)}]
if {$slvt_share > 35.0} {
  puts "synth: ERROR: SLVT is [format %.1f $slvt_share]% of cells, over the 35% limit"
  exit 1
}
puts "synth: done"
