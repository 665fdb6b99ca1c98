# Placed abstract and slow timing view

source [file dirname [info script]]/common.tcl

# Leave the outside drivers out, which the view would count into every arc
set ::upr_no_drivers 1
load_stage 8_place
estimate_parasitics -placement

set views $results/views
file mkdir $views
write_abstract_lef -bloat_occupied_layers $views/$level.lef
write_timing_model -library_name ${level}_ss $views/${level}_ss.lib
puts "wrote the views of $level"
