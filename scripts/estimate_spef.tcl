# Estimated parasitics of a placed level

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

read_libraries
read_db $::env(CHECK_DB)
read_timing
read_layers
run_hook after_load

# Estimate the wires from the placement and keep them as SPEF
file mkdir [file dirname $::env(CHECK_SPEF)]
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
puts "estimated parasitics of $level from $::env(CHECK_DB) in $::env(CHECK_SPEF)"
