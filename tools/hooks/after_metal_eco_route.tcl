# Opens after the metal-only ECO

# Count opens, dead ends and rings of the whole wiring, and stop on any
set wiring_faults [check_wiring]
lappend eco_checks "wiring faults" $wiring_faults
if {$wiring_faults > 0} {
  fail "the wiring has $wiring_faults opens, dead ends or rings"
}
