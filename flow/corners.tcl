# Slow and fast corners in one session

set fast_libs [read_list $tech_dir/libs_ff.txt]
set rcx_rules [file join [file dirname $tech_lef] .. rcx_patterns.rules]
set ::clock_tree_built 0

# Block views of the fast corner
set fast_block_libs {}
foreach lib $block_libs {
  lappend fast_block_libs [string map {_ss.lib _ff.lib} $lib]
}

proc read_corner_libraries {} {
  define_corners ss ff
  foreach lib [concat $::slow_libs $::block_libs] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat $::fast_libs $::fast_block_libs] {
    read_liberty -corner ff $lib
  }
}

# Read the SDC again once the tree stands, so that port budgets follow it
proc read_clocked_timing {} {
  set ::clock_tree_built 1
  read_timing
  set_propagated_clock [all_clocks]
}

# Once the tree stands, parasitics go in ahead of the SDC, whose port budgets take
# the registers' clock arrival from them, and again after it, because loads that
# the SDC sets later are timed wrongly until the parasitics are read anew
proc load_corner_stage {name {parasitics {}}} {
  read_corner_libraries
  read_db $::results/$name.odb
  if {$::clock_tree_built && $parasitics ne {}} {
    source $::rc_script
    read_layers
    run_hook after_load
    uplevel #0 $parasitics
    read_clocked_timing
    uplevel #0 $parasitics
    return
  }
  if {$::clock_tree_built} {
    read_clocked_timing
  } else {
    read_timing
  }
  read_layers
  run_hook after_load
}

proc load_extracted_stage {name spef} {
  set ::clock_tree_built 1
  load_corner_stage $name [list read_spef $spef]
}
