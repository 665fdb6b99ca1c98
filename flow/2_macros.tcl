# Macro placement

source [file dirname [info script]]/common.tcl
source $flow_dir/macro_plan.tcl

load_stage 1_floorplan

set core [[ord::get_db_block] getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
if {$level eq "upr_slice"} {
  set plan [plan_slice_macros {*}$core_box]
} else {
  set plan [plan_top_blocks {*}$core_box]
}

# Place each macro where the plan puts it and fix it there
foreach entry $plan {
  lassign $entry name x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-40s %-4s %9.3f %9.3f %9.3f %9.3f" $name $orient \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

save_stage 2_macros
