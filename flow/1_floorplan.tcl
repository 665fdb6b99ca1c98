# Floorplan

source [file dirname [info script]]/common.tcl
source $flow_dir/macro_plan.tcl
source $flow_dir/scan_cells.tcl

read_libraries
read_physical
read_verilog $::env(FLOW_NETLIST)
link_design $level
read_timing

# Size the core for the function alone, so that spare cells leave the outline as it was
set spare_area [scan_cell_area $spare_pattern]
set cell_area [expr {[scan_cell_area] - $spare_area}]
puts [format "cell area with scan %.1f um2, spare cells %.1f um2 beside it" $cell_area $spare_area]

# Size the core
if {$level eq "upr_slice"} {
  # Grow a near-square core until the cells fill the utilization of what the macros leave
  lassign [macro_size $macro_master] macro_width macro_height
  set keepout [expr {[llength [find_macros $macro_master]] * ($macro_width + 2 * $macro_halo) * ($macro_height + 2 * $macro_halo)}]
  for {set round 0} {$round < 6} {incr round} {
    set core_area [expr {$cell_area / $utilization + $keepout}]
    # Round the width down and the height up, so that the grid steps cost
    # the least utilization while the core stays near square
    set core_width [expr {floor(sqrt($core_area / $aspect_ratio) / $grid_step) * $grid_step}]
    set core_height [expr {ceil($core_area / $core_width / $grid_step) * $grid_step}]
    set core_lx $core_margin
    set core_ly $core_margin
    set core_ux [expr {$core_lx + $core_width}]
    set core_uy [expr {$core_ly + $core_height}]
    set plan [plan_slice_macros $core_lx $core_ly $core_ux $core_uy]
    set keepout [keepout_area $plan $core_lx $core_ly $core_ux $core_uy $macro_halo]
    puts [format "round %d: core %.2f x %.2f um, macros and halos %.1f um2" $round $core_width $core_height $keepout]
  }
} else {
  # Make the strip from the slices' row and the spine above it
  lassign [macro_size $block_master] block_width block_height
  set blocks [llength [find_macros $block_master]]
  set core_width [expr {$blocks * $block_width + ($blocks - 1) * $channel_width}]
  set core_width [expr {ceil($core_width / $block_step) * $block_step}]

  # Give the spine the height that its crossbar wires need on the horizontal layers
  set spine_wires 0
  foreach block [find_macros $block_master] {
    foreach iterm [[[ord::get_db_block] findInst $block] getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal] && [regexp $spine_pattern $name]} {
        incr spine_wires
      }
    }
  }
  set tracks_per_um 0.0
  foreach layer $spine_layers {
    set tracks_per_um [expr {$tracks_per_um + 1.0 / [microns [[[ord::get_db_tech] findLayer $layer] getPitch]]}]
  }
  set spine_height [expr {$spine_wires / ($tracks_per_um * $spine_track_use)}]
  puts [format "spine: %d crossbar wires need %.1f um" $spine_wires $spine_height]
  set core_height [expr {ceil(($port_strip + $block_height + $spine_height) / $grid_step) * $grid_step}]
  set core_lx $core_margin
  set core_ly $core_margin
  set core_ux [expr {$core_lx + $core_width}]
  set core_uy [expr {$core_ly + $core_height}]
}

set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] -site $place_site
source $tracks_script
read_layers
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_ux $die_uy \
  [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]

# Record the sizes that the floorplan was built from
set figures [open $reports/floorplan.txt w]
puts $figures [format "cell_area_with_scan_um2 %.1f" $cell_area]
puts $figures [format "spare_cell_area_um2 %.1f" $spare_area]
puts $figures [format "core_box_um %.3f %.3f %.3f %.3f" $core_lx $core_ly $core_ux $core_uy]
puts $figures [format "die_box_um 0 0 %.3f %.3f" $die_ux $die_uy]
if {$level eq "upr_slice"} {
  set free_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly) - $keepout}]
  puts $figures [format "macro_keepout_um2 %.1f" $keepout]
  puts $figures [format "macro_halo_um %.3f" $macro_halo]
  puts $figures [format "starting_utilization %.4f" [expr {$cell_area / $free_area}]]
  puts $figures [format "spare_utilization %.4f" [expr {$spare_area / $free_area}]]
} else {
  puts $figures "spine_wires $spine_wires"
  puts $figures [format "spine_height_um %.2f" $spine_height]
  puts $figures [format "port_strip_um %.2f" $port_strip]
}
close $figures

save_stage 1_floorplan
