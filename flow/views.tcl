# Placed abstract and timing view of one corner

source [file dirname [info script]]/common.tcl

# Read the corner's own libraries, one corner per session, so that the view
# does not take the slow clock-to-output of another corner
set corner $::env(FLOW_CORNER)
set slow_libs [read_list $tech_dir/libs_$corner.txt]

# Leave the outside drivers out, which the view would count into every arc
set ::upr_no_drivers 1
load_stage 8_place
estimate_parasitics -placement

set views $results/views
file mkdir $views
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
puts "wrote the $corner views of $level"
