# Tap cells

source [file dirname [info script]]/common.tcl

load_stage 3_pins

# Cut the rows around the macros and tap every row that is left
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $tap_halo_x -halo_width_y $tap_halo_y

set rows [llength [[ord::get_db_block] getRows]]
set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    incr taps
  }
}
puts "$taps taps and end caps in $rows rows"

save_stage 4_taps
