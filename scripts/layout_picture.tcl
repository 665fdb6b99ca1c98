# Layout picture

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Route globally where a congestion map is asked for
if {[info exists ::env(PICTURE_CONGESTION)]} {
  set_routing_layers -signal $::env(PICTURE_LAYERS)
  global_route -allow_congestion -congestion_report_file $::env(PICTURE_CONGESTION_REPORT)
}

proc save_checked {path} {
  set die [[ord::get_db_block] getDieArea]
  set microns_per_pixel [expr {[$die dx] / double($::env(PICTURE_WIDTH)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  save_image -resolution $microns_per_pixel $path
  if {![file exists $path]} {
    puts "ERROR: no picture was written to $path"
    exit 1
  }
  puts "layout_picture: wrote $path"
}

# Draw cells, macros and pins, then the power grid, then the cell density and congestion
proc draw {} {
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Instances/names" visible false
  save_checked $::env(PICTURE_IMAGE)
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  save_checked $::env(PICTURE_GRID)
  if {[info exists ::env(PICTURE_CONGESTION)]} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    save_checked $::env(PICTURE_DENSITY)
    gui::set_display_controls "Heat Maps/Placement Density" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_checked $::env(PICTURE_CONGESTION)
  }
}

gui::show draw false
