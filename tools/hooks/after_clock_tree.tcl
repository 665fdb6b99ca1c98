# Tree taken over after edits

# The router's repair leaves a tree alone once the flow has edited it. Taking the
# edited tree over again lets repair shift leaf arrivals within the skew limit.
clock_tree_synthesis -keep_tree -max_skew $::clock_max_skew -apply_ndr none
