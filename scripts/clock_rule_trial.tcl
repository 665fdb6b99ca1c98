# Trial of a clock routing rule on a routed top
#
# Gives the clock nets named by TRIAL_NETS (patterns) the rule of TRIAL_RULE
# (width and spacing per layer, in um, as create_ndr takes them; "none" for the
# layout as it stands), routes those nets again in detail around all other
# wires, extracts the layout as the final stage does, and writes the database and
# its SS parasitics to TRIAL_OUT/<level>/final, where check-correlation finds them
# (CORRELATION_BUILD=TRIAL_OUT). Written for the choice of the top's clock rule;
# it changes no file of the flow.

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
source $flow_dir/corners.tcl

set out $::env(TRIAL_OUT)/$level/final
file mkdir $out
set rule $::env(TRIAL_RULE)

read_corner_libraries
read_db $::env(TRIAL_DB)
source $::rc_script
read_layers
run_hook after_load

set block [ord::get_db_block]
set nets {}
foreach pattern $::env(TRIAL_NETS) {
  foreach net [get_nets -quiet $pattern] {
    lappend nets [get_full_name $net]
  }
}
set nets [lsort -unique $nets]
if {[llength $nets] == 0} {
  fail "no net matches $::env(TRIAL_NETS)"
}

if {$rule ne "none"} {
  lassign $rule widths spacings
  create_ndr -name clock_trial -width $widths -spacing $spacings
  foreach name $nets {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    assign_ndr -ndr clock_trial -net $name
  }
  puts "clock rule trial: rule {$rule} on [llength $nets] nets: [join $nets]"
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 50
  set_thread_count $route_threads
  detailed_route -droute_end_iter 64 -verbose 0
  set_thread_count $::env(FLOW_THREADS)
} else {
  puts "clock rule trial: layout as it stands, [llength $nets] nets"
}

write_db $out/$level.odb
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/${level}_ss.spef
puts "clock rule trial: written $out"
