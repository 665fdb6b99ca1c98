# Clock nets and slice clock pins of a top under one set of parasitics
#
# Loads CHECK_DB with the slow and fast views and CHECK_PARASITICS (a SPEF, or
# global_routing for the estimate on the database's global routes), and prints
# for each net of CHECK_NETS its wire capacitance and the share of it that
# couples to other nets, and for each slice clock pin its rising arrival at SS
# and FF. Lines start with "net" and "pin", for a comparison of two runs.

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
source $flow_dir/corners.tcl

set parasitics $::env(CHECK_PARASITICS)
read_corner_libraries
read_db $::env(CHECK_DB)
source $::rc_script
read_layers
run_hook after_load
if {$parasitics eq "global_routing"} {
  set ::clock_rule_routed 1
  set load {estimate_wires -global_routing}
} else {
  set load [list read_spef $parasitics]
}
{*}$load
read_clocked_timing
{*}$load

# Coupling share of each net from the SPEF's coupling section
set coupling [dict create]
if {$parasitics ne "global_routing"} {
  set handle [open $parasitics]
  set names [dict create]
  set current ""
  set section ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      dict set names "*$index" $name
    } elseif {[regexp {^\*D_NET (\S+)} $line -> id]} {
      set current [expr {[dict exists $names $id] ? [dict get $names $id] : $id}]
      set section ""
    } elseif {[regexp {^\*(CAP|RES|CONN|END)} $line -> section]} {
    } elseif {$section eq "CAP" && [llength $line] == 4} {
      dict set coupling $current [expr {([dict exists $coupling $current] ? [dict get $coupling $current] : 0) + [lindex $line 3]}]
    }
  }
  close $handle
}

foreach pattern $::env(CHECK_NETS) {
  foreach net [get_nets -quiet $pattern] {
    set name [get_full_name $net]
    with_output_to_variable text {report_net -digits 3 $name}
    if {![regexp {Wire capacitance: ([0-9.]+)} $text -> wire]} {
      fail "no wire capacitance for $name"
    }
    set share [expr {[dict exists $coupling $name] && $wire > 0 ? [dict get $coupling $name] / $wire : -1}]
    puts [format "net %-28s %8.3f fF  coupling %5.2f" $name $wire $share]
  }
}

foreach cell [get_cells -filter "ref_name == upr_slice" *] {
  set pin [get_full_name $cell]/clk_core
  set values {}
  foreach scene {ss ff} {
    with_output_to_variable text {report_arrival -scene $scene -digits 2 $pin}
    if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
      fail "no rising arrival at $pin"
    }
    lappend values $late
  }
  puts [format "pin %-20s ss %7.2f ff %7.2f" $pin {*}$values]
}
