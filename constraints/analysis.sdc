# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# clock insertion
# Before the tree is built the clocks stay ideal, and synthesis estimates the tree's depth at the
# ports itself. Once it is built, the port budgets count from the clock pins through the tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
