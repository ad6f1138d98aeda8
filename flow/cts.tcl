source flow/setup.tcl
open_stage detail_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# vector clock gates beside the clock pad, so that they take clk at the root
set pad_pin [[$block findInst $clock_pad] findITerm p2c]
set entry [$pad_pin getBBox]
set x [expr {[$entry xMax] / double($dbu) + 45.0}]
set y [expr {[$entry yMin] / double($dbu)}]
set offset 2.0
foreach gate $vector_clock_gates {
  place_inst -name $gate -location [list $x [expr {$y + $offset}]]
  set offset [expr {$offset - 8.0}]
}

# The pad drives the two gates and one root buffer, and the tree is built behind the buffer.
# Built from the pad itself, the tree would feed the gates from its middle to balance them.
set pad_net [$pad_pin getNet]
set loads {}
foreach pin [$pad_net getITerms] {
  set name [[$pin getInst] getName]
  if {[$pin isInputSignal] && $name ni $vector_clock_gates} {
    lappend loads $name/[[$pin getMTerm] getName]
  }
}
puts "clock loads behind the root buffer: [llength $loads]"
set root [insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins $loads] \
  -buffer_name clk_root -net_name clk_tree -location [list [expr {$x + 10.0}] $y]]
detailed_placement
foreach gate $vector_clock_gates {
  [$block findInst $gate] setPlacementStatus LOCKED
}
[$block findInst [get_full_name $root]] setPlacementStatus LOCKED

# trees: the core clock behind the root, each vector clock behind its gate, and the load and
# SPI clocks behind their test muxes, each of these last kept short for its port budgets
set tree_nets [list [[[[$block findInst [get_full_name $root]] findITerm X] getNet] getName]]
foreach gate $vector_clock_gates {
  lappend tree_nets [[[[$block findInst $gate] findITerm GCLK] getNet] getName]
}
foreach mux $local_clock_muxes {
  lappend tree_nets [[[[$block findInst $mux] findITerm X] getNet] getName]
}

# register clock gates, each with a tree of its own below it. A spare cluster's gate drives
# its one spare flip-flop straight, with no tree: it is shut, and a root buffer there would
# only add area and leakage.
set register_gates {}
set gated_nets {}
set spare_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell || [$inst getName] in $vector_clock_gates} {
    continue
  }
  if {[string match $spare_instances [$inst getName]]} {
    incr spare_gates
    continue
  }
  lappend register_gates [$inst getName]
  lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
}
puts "register clock gates: [llength $register_gates], spare gates: $spare_gates"

# The trees below the register gates are built first, so that the tree above them finds
# their delay in place and reaches each gate that much earlier. Built in one pass, the gates
# were timed as plain sinks and their registers came a whole subtree late.
file mkdir $build_dir/cts
source $::env(FLOW_HOOKS)/clock_tree.tcl
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_leaf_fanout {*}$clock_tree_options -clk_nets $gated_nets
report_cts -out_file $build_dir/cts/gated_trees.rpt

# The SRAMs take their clock ahead of the flops: the advance covers their input hold and adds
# to the read path. The tree builds the latency set here into the tree and then removes it.
set_clock_latency -$macro_clock_advance [macro_clock_pins]

# The status pins' budget counts from the clock pin, so their pad flops take clk early too.
set_clock_latency -$status_clock_advance [get_pins -of_objects [get_cells $status_flops] -filter "name == CLK"]

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_leaf_fanout {*}$clock_tree_options -clk_nets $tree_nets
report_cts -out_file $build_dir/cts/cts.rpt

# drive-16 leaves of the trees that switch every cycle, the core clock's, the vector clocks' and
# the local clocks', to drive 8
set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]
set resized 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]] || [[$inst getMaster] getName] ne $clock_root_buffer} {
    continue
  }
  foreach net $tree_nets {
    if {[string match *_$net [$inst getName]] || [string match *_${net}\[0-9\]* [$inst getName]]} {
      $inst swapMaster $leaf_master
      incr resized
      break
    }
  }
}
puts "clock tree leaves set to $clock_leaf_buffer: $resized"

save_stage cts
