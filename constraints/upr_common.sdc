# Shared timing environment

# On-chip variation on cells and nets, clock and data
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Outside drivers and loads
# A level's timing view is written with upr_no_drivers set, because the
# view would otherwise count the clock port's driving cell into every arc.
if {![info exists ::upr_no_drivers] || !$::upr_no_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_load 4 [all_inputs]

# Clock slew
# Every pin of the clock network stays within 120 ps once the tree is built. The trees'
# leaves are built to a 37.4 ps aim at the registers, and the top's trunk wires reach
# about 100 ps at SS. The limit is left out while the clocks are ideal (before the tree),
# where it only perturbs placement.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_max_transition 120 -clock_path [all_clocks]
}
