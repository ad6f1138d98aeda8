# options of the tree builder beside the common ones
# The latencies set on the SRAM clock pins are built into the tree as skew and then removed
# (-latency_as_skew). Gates in the clock network are not copied, because the vector clocks are
# generated on the gates' own outputs. Skew is bounded, or the builder
# spends it on data paths.
set clock_tree_options [list -max_skew $clock_max_skew -latency_as_skew -no_gate_clones]
