# Global placement and scan stitching

source [file dirname [info script]]/common.tcl
source $flow_dir/macro_plan.tcl
source $flow_dir/scan_stitch.tcl
source $flow_dir/spares.tcl

load_stage 6_scan

# Keep register groups in their regions, where a setting names any
set block [ord::get_db_block]
foreach {name box patterns} $placement_regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    fail "placement region $name holds no instance"
  }
  puts "placement region $name: $members instances in $box"
}

# Keep the spare cells, which timing-driven placement would otherwise remove
set spare_cells [keep_spares]

global_placement -timing_driven {*}$place_options -density $place_density

# Place the spare groups where the data flow put their units, ahead of the
# stitching, so that their flip-flops join the chains where they stand
place_spares
place_revision_ties
if {[llength [dict keys [spare_groups]]] * 16 != $spare_cells} {
  fail "spare groups lost cells in placement"
}
set short [spare_reach]
if {[llength $short] > 0} {
  fail "spare cells out of reach of: [join $short {, }]"
}
keep_spares 0

# Stitch the chains by where the flip-flops landed
if {$level eq "upr_slice"} {
  set lengths [stitch_slice $scan_chains]
} else {
  set lengths [stitch_top $scan_chains]
}
puts "scan chain lengths: $lengths"
set report [open $reports/scan_chains.txt w]
set chain 0
foreach length $lengths {
  puts $report "chain $chain $length"
  incr chain
}
close $report

# Tie the supply pins of the lock-up latches that stitching added
global_connect
keep_spares

source $flow_dir/stage_checks.tcl

save_stage 7_global_place

# Keep the netlist for the equivalence check against the RTL
write_verilog $results/7_global_place.v
