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

proc load_corner_stage {name} {
  read_corner_libraries
  read_db $::results/$name.odb
  if {$::clock_tree_built} {
    read_clocked_timing
  } else {
    read_timing
  }
  read_layers
  run_hook after_load
}

# Read extracted parasitics before the SDC, whose port budgets need them
proc load_extracted_stage {name spef} {
  set ::clock_tree_built 1
  read_corner_libraries
  read_db $::results/$name.odb
  read_spef $spef
  read_clocked_timing
  read_layers
  run_hook after_load
}
