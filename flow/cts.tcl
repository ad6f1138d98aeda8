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

# The load clock's test mux drives two buffers beside it: one for the capture flops by the north
# pads, with a short tree of its own, and one for the tree of every other ld_clk flop.
# insert_buffer refused the capture flops' clock pins (ODB-1200) though they sit on the mux's
# net, so the two buffers are made in the database.
proc branch_buffer {loads master_name name net_name x y} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block $net_name]
  set source [[lindex $loads 0] getNet]
  foreach pin $loads {
    $pin disconnect
    $pin connect $net
  }
  [$inst findITerm A] connect $source
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

set mux [$block findInst $load_clock_mux]
set mux_net [[$mux findITerm X] getNet]
set mux_box [$mux getBBox]
set mux_x [expr {[$mux_box xMin] / double($dbu)}]
set mux_y [expr {[$mux_box yMin] / double($dbu)}]
set capture_loads {}
set other_loads {}
foreach pin [$mux_net getITerms] {
  if {![$pin isInputSignal]} {
    continue
  }
  set capture 0
  foreach pattern $load_capture_flops {
    if {[string match $pattern [[$pin getInst] getName]]} {
      set capture 1
    }
  }
  if {$capture} {
    lappend capture_loads $pin
  } else {
    lappend other_loads $pin
  }
}
puts "load clock: [llength $capture_loads] capture flops, [llength $other_loads] other loads"
branch_buffer $capture_loads $clock_root_buffer ld_capture_root ld_capture [expr {$mux_x - 8.0}] [expr {$mux_y - 4.0}]
branch_buffer $other_loads $clock_root_buffer ld_root ld_tree [expr {$mux_x + 8.0}] [expr {$mux_y - 4.0}]
global_connect

set pad_net [$pad_pin getNet]

# The pad drives the two gates, the status mux's functional input, the load clock mux's test
# input and one root buffer, and the tree is built behind the root buffer. Built from the pad
# itself, the tree would feed the gates from its middle to balance them.
set loads {}
foreach pin [$pad_net getITerms] {
  set name [[$pin getInst] getName]
  set pin_name [[$pin getMTerm] getName]
  set own [expr {($name eq $status_clock_mux && $pin_name eq "A0") || ($name eq $load_clock_mux && $pin_name eq "A1")}]
  if {[$pin isInputSignal] && $name ni $vector_clock_gates && !$own} {
    lappend loads $name/$pin_name
  }
}
puts "clock loads behind the root buffer: [llength $loads]"
set root [insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins $loads] \
  -buffer_name clk_root -net_name clk_tree -location [list [expr {$x + 10.0}] $y]]

# In scan test the load port's flops take clk through their test mux and the tree behind it.
# Balanced as a sink of the core tree, the mux put them 1.6 to 1.9 ns after the mean of clk's
# port registers in shift at the slow corner (run grade-2), over sign-off's 1.5 ns, so the mux's
# test input takes clk from the pad through a chain of buffers of its own.
set chain_input [[$block findInst $load_clock_mux] findITerm A1]
set chain_box [$chain_input getBBox]
set from_x [expr {[$entry xMax] / double($dbu)}]
set from_y [expr {[$entry yMin] / double($dbu)}]
set to_x [expr {[$chain_box xMin] / double($dbu)}]
set to_y [expr {[$chain_box yMin] / double($dbu)}]
set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
set stages [expr {max(1, int(ceil($length / $load_test_chain_step)))}]
set source $pad_net
$chain_input disconnect
for {set stage 1} {$stage <= $stages} {incr stage} {
  set share [expr {($stage - 0.5) / $stages}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] ld_test_buffer_$stage]
  set net [odb::dbNet_create $block ld_test_clock_$stage]
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {round(($from_x + $share * ($to_x - $from_x)) * $dbu)}] \
    [expr {round(($from_y + $share * ($to_y - $from_y)) * $dbu)}]
  $buffer setPlacementStatus PLACED
  set source $net
}
$chain_input connect $source
global_connect
puts "load clock mux's test input: $stages buffers over [format %.0f $length] um from the pad"

detailed_placement
foreach gate [concat $vector_clock_gates [list [get_full_name $root]]] {
  [$block findInst $gate] setPlacementStatus LOCKED
}

# trees: the core clock behind the root, each vector clock behind its gate, the load clock's
# capture flops and other flops behind their buffers, and the SPI clock behind its test mux,
# each of these last kept short for its port budgets
set tree_nets [list [[[[$block findInst [get_full_name $root]] findITerm X] getNet] getName] ld_capture ld_tree]
foreach gate $vector_clock_gates {
  lappend tree_nets [[[[$block findInst $gate] findITerm GCLK] getNet] getName]
}
foreach mux $local_clock_muxes {
  if {$mux ne $load_clock_mux} {
    lappend tree_nets [[[[$block findInst $mux] findITerm X] getNet] getName]
  }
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

# drive-16 leaves of the given trees to drive 8
proc resize_leaves {nets} {
  global block clock_leaf_buffer clock_root_buffer
  set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]
  set resized 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]] || [[$inst getMaster] getName] ne $clock_root_buffer} {
      continue
    }
    foreach net $nets {
      if {[string match *_$net [$inst getName]] || [string match *_${net}\[0-9\]* [$inst getName]]} {
        $inst swapMaster $leaf_master
        incr resized
        break
      }
    }
  }
  return $resized
}

# The trees below the register gates are built first, so that the tree above them finds
# their delay in place and reaches each gate that much earlier. Built in one pass, the gates
# were timed as plain sinks and their registers came a whole subtree late.
file mkdir $build_dir/cts
source $::env(FLOW_HOOKS)/clock_tree.tcl
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_leaf_fanout {*}$clock_tree_options -clk_nets $gated_nets
report_cts -out_file $build_dir/cts/gated_trees.rpt

# The gated trees' leaves drive five or six flip-flops each, which drive 8 serves, and at drive 16
# they took 0.18 mW of internal power at the workload. Those of this pass are resized before the
# tree above is built, so that it meets their delay as it is, and those that the next pass adds
# below the gates after it.
puts "gated tree leaves set to $clock_leaf_buffer: [resize_leaves $gated_nets]"

# The SRAMs take their clock ahead of the flops: the advance covers their input hold and adds
# to the read path. The tree builds the latency set here into the tree and then removes it.
set_clock_latency -$macro_clock_advance [macro_clock_pins]


clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_leaf_fanout {*}$clock_tree_options -clk_nets $tree_nets
report_cts -out_file $build_dir/cts/cts.rpt

# the trees that switch every cycle: the core clock's, the vector clocks' and the local clocks'
puts "clock tree leaves set to $clock_leaf_buffer: [resize_leaves $tree_nets]"
puts "gated tree leaves set to $clock_leaf_buffer: [resize_leaves $gated_nets]"

save_stage cts
