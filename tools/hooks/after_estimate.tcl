# Clock nets with a routing rule, estimated from the extraction rules

# The layer values are fitted to the crossbar's crowded wires, and they gave the
# top's clock trunk, which keeps the next track free on each side, 1.3 to 1.5 times
# its extracted capacitance. The router foretells extraction from the kit's rules
# with each net's own rule, so the nets of the clock rule take that estimate, and
# every other net keeps the layer values.
if {[info exists ::clock_trunk_rule] && [info exists ::clock_rule_routed] && $::clock_rule_routed} {
  # Take every net that carries the rule, delay cells' nets included
  set rule_names {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $::clock_trunk_rule} {
      lappend rule_names [$net getName]
    }
  }

  # Estimate every net from the rules, and keep the file
  set rule_spef [file join $::results clock_rule_estimate_[pid].spef]
  file delete {*}[glob -nocomplain [file rootname $rule_spef]*.spef]
  set_extraction_rules_file [file join [file dirname $::tech_lef] .. rcx_patterns.rules]
  estimate_parasitics -global_routing -spef_file $rule_spef
  # With several scenes the estimate writes a file for each, the same for all
  if {![file exists $rule_spef]} {
    set rule_spef [file rootname $rule_spef]_ss.spef
  }
  if {![file exists $rule_spef]} {
    fail "the estimate from the extraction rules wrote no parasitics for the slow corner"
  }

  # Estimate again with the layer values, which end the estimate by rules
  source $::rc_script
  estimate_parasitics $::estimate_kind

  # Read back the rule nets alone
  set handle [open $rule_spef]
  set subset [file join $::results clock_rule_nets_[pid].spef]
  set out [open $subset w]
  set wanted [dict create]
  foreach name $rule_names {
    dict set wanted $name 1
  }
  set keep 1
  set ids [dict create]
  set written 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*D_NET (\S+)} $line -> id]} {
      set name [expr {[dict exists $ids $id] ? [dict get $ids $id] : $id}]
      set keep [dict exists $wanted $name]
      incr written $keep
    } elseif {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      dict set ids "*$index" $name
    }
    if {$keep} {
      puts $out $line
    }
    if {[string match {\*END*} $line] && ![regexp {^\*D_NET} $line]} {
      set keep 0
    }
  }
  close $handle
  close $out
  if {$written != [llength $rule_names]} {
    fail "the estimate from the extraction rules holds $written of [llength $rule_names] clock rule nets"
  }
  read_spef $subset
  file delete $subset {*}[glob -nocomplain [file rootname [file join $::results clock_rule_estimate_[pid].spef]]*.spef]
  puts "clock rule nets estimated from the extraction rules: $written"
}
