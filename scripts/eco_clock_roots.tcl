# Clock rebalancing of the routed top's ECO

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/eco.tcl
source $flow_dir/clock_taps.tcl

set db $::env(CHECK_DB)
set late_tap $::env(CHECK_LATE_TAP)
set late_cells $::env(CHECK_LATE_CELLS)
set route_threads [expr {min($route_threads, $::env(FLOW_THREADS))}]
set started [clock seconds]
set failures {}

# Take out the correction of late taps on the bad input
if {[info exists ::env(CHECK_BAD)] && $::env(CHECK_BAD) eq "no_advance"} {
  proc advance_tap {args} {
    return 0
  }
  puts "eco roots: bad input, advance_tap takes no delay cell out"
}

# Report progress with the time since the start
proc note {message} {
  puts "eco roots: \[[expr {[clock seconds] - $::started}] s\] $message"
}

# Extract the routed top and time it on the result
proc extract {name} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::results/$name.spef
  read_spef $::results/$name.spef
}

# Count signal nets with pins to join and no wire
proc unwired_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

# Measure the taps as the ECO does, keep their groups and roots for it, and
# add every arrival to the table
set table {}
proc measure {label} {
  set ::group_pins [register_groups]
  set ::root_pins [clock_root_taps]
  set taps [measure_clock_taps "eco roots: $label" $::group_pins $::root_pins]
  foreach slice_tap $::slice_taps arrival [slice_arrivals] {
    lappend ::table [list $label slice [lindex $slice_tap 0] ss [format %.1f $arrival] ""]
  }
  dict for {tap pins} [dict merge $::group_pins $::root_pins] {
    set kind [expr {[dict exists $::root_pins $tap] ? "root" : "group"}]
    set offset [dict get $taps offsets $tap]
    set arrival [expr {[dict get $taps target] - $offset}]
    lappend ::table [list $label $kind $tap $::clock_balance_scene [format %.1f $arrival] [format %.1f [expr {-$offset}]]]
  }
  return $taps
}

# Find the head of a clock port's delay chain
proc root_head {port} {
  set loads [net_loads [[[ord::get_db_block] findBTerm $port] getNet]]
  if {[llength $loads] != 1} {
    fail "$port drives [llength $loads] cells, where its delay chain should be alone"
  }
  return [[lindex $loads 0] getInst]
}

# Find the tap that a clock port or group name stands for
proc late_inst {name} {
  if {$name in $::other_clock_ports} {
    return [root_head $name]
  }
  return [[ord::get_db_block] findInst $name]
}

# Give how far that tap lies after the slices' registers
proc lateness {taps name} {
  return [expr {-[dict get $taps offsets [[late_inst $name] getName]]}]
}

# Place the edits and route the nets that they touched, as the ECO does
proc place_route {stage} {
  set ::stage $stage
  global_route -start_incremental
  eco_place_route
  set handle [open $::reports/${stage}_drc.rpt]
  set markers [llength [regexp -all -inline {violation type} [read $handle]]]
  close $handle
  return $markers
}

# Load the routed top from its own folder, as the ECO stage does, and measure it
if {![file exists $db]} {
  puts "FAIL: no routed top in $db"
  exit 1
}
note "routed top $db, $late_cells delay cells ahead of $late_tap"
set out $results
set results [file dirname $db]
set ::clock_tree_built 1
load_corner_stage [file rootname [file tail $db]] {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::out/routed.spef
  read_spef $::out/routed.spef
}
set results $out
set ::slice_taps [find_slice_taps]
set unwired [unwired_nets]
note "$unwired signal nets without wires"
set routed [measure routed]
set routed_lateness [lateness $routed $late_tap]

# Make the tap late by delay cells ahead of it, then route and extract.
# Ahead of a root's head they become the new head of its chain.
eco_note
set inst [late_inst $late_tap]
if {$inst eq "NULL" || ![dict exists [dict merge $group_pins $root_pins] [$inst getName]]} {
  puts "FAIL: $late_tap is neither a clock root nor a register group"
  exit 1
}
lassign [$inst getLocation] x y
for {set count 0} {$count < $late_cells} {incr count} {
  insert_buffer -buffer_cell $clock_delay_cell -load_pins [get_pins [$inst getName]/A] \
    -location [list [microns $x] [microns $y]] -buffer_name late_$late_tap -net_name late_$late_tap
}
set markers [place_route eco_roots_late]
extract late
note "late tap routed, $markers router markers"
set late [measure late]
set late_lateness [lateness $late $late_tap]
if {$late_lateness <= 2 * $clock_delay_step} {
  lappend failures "$late_tap is only [format %.1f $late_lateness] ps late, not over [expr {2 * $clock_delay_step}] ps"
}
if {![clock_taps_off $late]} {
  lappend failures "the ECO does not start on $late_tap [format %.1f $late_lateness] ps late"
}

# Rebalance as the ECO does, then route and extract
eco_note
rebalance_clock_taps $group_pins $root_pins
set markers [place_route eco_roots_eco]
extract eco
set unwired_after [unwired_nets]
note "rebalanced top routed, $markers router markers, $unwired_after signal nets without wires"
set after [measure "after the ECO"]
set after_lateness [lateness $after $late_tap]

# Write the table of arrivals
set handle [open $out/arrivals.tsv w]
puts $handle [join {layout kind tap scene arrival_ps after_target_ps} \t]
foreach row $table {
  puts $handle [join $row \t]
}
close $handle

# Judge against the ECO's own limits
dict for {tap offset} [dict get $after offsets] {
  if {abs($offset) > $clock_delay_step} {
    lappend failures [format "%s lies %.1f ps %s the slices' registers at %s, more than %s ps" \
      $tap [expr {abs($offset)}] [expr {$offset > 0 ? "before" : "after"}] $clock_balance_scene $clock_delay_step]
  }
}
if {[dict get $after spread] > $clock_slice_spread} {
  lappend failures [format "slice clock pins spread over %.1f ps, more than %s" [dict get $after spread] $clock_slice_spread]
}
if {$markers > 0} {
  lappend failures "the router left $markers markers after the ECO"
}
if {$unwired_after > $unwired} {
  lappend failures "[expr {$unwired_after - $unwired}] more signal nets without wires after the ECO"
}
note [format "%s %.1f ps late on the routed top, %.1f ps with the added cells, %.1f ps after the ECO" $late_tap \
  $routed_lateness $late_lateness $after_lateness]
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts [format "PASS: the ECO brought %s from %.1f to %.1f ps late, groups and roots within %s ps, slices within %s ps" \
  $late_tap $late_lateness $after_lateness $clock_delay_step $clock_slice_spread]
