# Tree builder options of the layout tool

# Copy clock gates down to the leaf clusters
if {$level eq "upr_slice"} {
  set clock_tree_options {-clone_clock_gates}
}
