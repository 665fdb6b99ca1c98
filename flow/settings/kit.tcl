# Kit settings

set tech_dir $::env(FLOW_TECH)
foreach file {lefs.txt libs_ss.txt dont_use.txt scan_twins.txt layer_rc.tcl} {
  if {![file exists $tech_dir/$file]} {
    puts "ERROR: the technology set-up has no $tech_dir/$file"
    exit 1
  }
}

proc read_list {path} {
  set handle [open $path]
  set words [split [string trim [read $handle]] \n]
  close $handle
  return $words
}

# Layers, cells and macros
set lefs [read_list $tech_dir/lefs.txt]
set tech_lef [lindex $lefs 0]
set cell_lefs [lrange $lefs 1 end]
set place_site asap7sc7p5t
set site_width 0.054

# Slow corner
set slow_libs [read_list $tech_dir/libs_ss.txt]
set dont_use_cells [read_list $tech_dir/dont_use.txt]
# Delay cells serve hold repair alone. Left to slew repair, they became the
# repeaters of long top-level wires at about 110 ps each at SS.
set hold_only_cells [read_list $tech_dir/hold_cells.txt]
# Cells that hold repair must not take, by pattern; a level may name some
set hold_barred_cells {}

# Scan twins, plain master to scan master
set scan_flop_map [dict create]
foreach line [read_list $tech_dir/scan_twins.txt] {
  dict set scan_flop_map {*}$line
}

# Layer values and tracks of the level
set rc_script $tech_dir/$::env(FLOW_LEVEL)/layer_rc.tcl
set layers_script $tech_dir/$::env(FLOW_LEVEL)/set_layers.tcl
set tracks_script $tech_dir/$::env(FLOW_LEVEL)/make_tracks.tcl

# Cells the flow adds
set tap_master TAPCELL_ASAP7_75t_R
set lockup_master DLLx1_ASAP7_75t_L

# Slew margin of design repair, in percent of the Liberty limit
set slew_margin 0

# Cells for the last hold fixes on the routed design, fastest first
set hold_mend_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set hold_mend_setup 0.5
# Hold margin on the extracted layout, where the estimates' doubt is gone
set eco_hold_margin 5
set hold_trim 0
set threshold_share_aim 0
set threshold_slack_floor 30
# Setup slack kept in hand on the extracted layout for the wires that the ECO routes again
set eco_setup_target 10
