source flow/setup.tcl
# no constraints here: chains are drawn from connectivity and placement alone
open_stage global_place 0
set block [ord::get_db_block]
set db [ord::get_db]

# chains: scan-in pad, drive pad, scan mux at the drive pad
set chains {}
for {set i 0} {$i < 8} {incr i} {
  lappend chains [list ch_compare\[$i\] ch_drive\[$i\] u_pad_ch_compare_$i $i]
}
for {set i 0} {$i < 8} {incr i} {
  lappend chains [list par_compare\[$i\] par_drive\[$i\] u_pad_par_compare_$i [expr {$i + 8}]]
}
set scan_mux_name {u_core.u_vector_io.g_scan_mux\[%d\].u_scan_mux.u_cell}
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster [lindex $tie_high 0]]
set tie_pin [lindex $tie_high 1]

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc is_buffer {master_name} {
  return [regexp {^sg13g2_(buf|inv|buf_|clkbuf|clkinv|dlygate)} $master_name]
}

proc is_inverter {master_name} {
  return [regexp {^sg13g2_(inv|clkinv)} $master_name]
}

# Walks from a net up through buffers and inverters to the cell that drives them, such as
# the clock pad, a vector clock gate or a test clock mux, counting inversions. Register clock
# gates are passed like buffers: they are open in shift, and the tree builder balances the
# registers behind them against the rest of their clock, so no lock-up latch is needed there.
proc trace_source {net} {
  global clock_gate_cell vector_clock_gates status_clock_mux
  set inversions 0
  while {1} {
    set pin [driver_of $net]
    if {$pin eq "NULL"} {
      return [list [$net getName] $inversions]
    }
    set inst [$pin getInst]
    set master_name [[$inst getMaster] getName]
    # In scan test the status mux passes the tree's clock, so its flops join the tree's branch
    # and need no lock-up latch, whose half-cycle path would reach their scan input at 8 ns.
    if {[$inst getName] eq $status_clock_mux} {
      set net [[$inst findITerm A1] getNet]
      continue
    }
    if {$master_name eq $clock_gate_cell && [$inst getName] ni $vector_clock_gates} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {![is_buffer $master_name]} {
      return [list [$inst getName] $inversions]
    }
    if {[is_inverter $master_name]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Removes buffers, inverters and tie cells left driving nothing once a scan pin has moved.
proc remove_dangling {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[load_count $net] > 0} {
      continue
    }
    set pin [driver_of $net]
    if {$pin eq "NULL"} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$pin getInst]
    set master_name [[$inst getMaster] getName]
    if {![is_buffer $master_name] && ![regexp {^sg13g2_tie} $master_name]} {
      continue
    }
    foreach input [$inst getITerms] {
      set input_net [$input getNet]
      if {$input_net ne "NULL" && ![$input isOutputSignal] && ![$input_net isSpecial]} {
        lappend pending $input_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# no latch, falling-edge or unswapped flop may enter a chain
set scan_masters [dict values $scan_swap]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(dl[hl]|df|sdfbbp|lgcp)} $master_name]} {
    error "[$inst getName] ($master_name) is a sequential cell that the chains cannot take"
  }
}

# scan flops from the swap
set flops {}
set listed [open $build_dir/scan/scan_flops.txt]
while {[gets $listed line] >= 0} {
  set name [lindex [split $line] 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan flop $name is not in the placed design"
  }
  if {[[$inst getMaster] getName] ni $scan_masters} {
    error "$name is not a scan flop"
  }
  lappend flops $name
}
close $listed
# Spare flops are scan flops already, kept off the chains with their scan pins tied, and are
# counted apart.
set placed_scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  if {[string match $spare_instances [$inst getName]]} {
    incr spare_flops
  } else {
    incr placed_scan_flops
  }
}
if {$placed_scan_flops != [llength $flops]} {
  error "[llength $flops] scan flops listed, $placed_scan_flops placed beside $spare_flops spare flops"
}
puts "scan flops: [llength $flops] listed and placed, $spare_flops spare flops left off the chains"

# clock branch and position of every flop
foreach name $flops {
  set inst [$block findInst $name]
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "$name has no clock"
  }
  lassign [trace_source $clock_net] root inversions
  if {$inversions % 2} {
    error "$name is clocked on the falling edge of $root"
  }
  set enable_net [[$inst findITerm SCE] getNet]
  if {$enable_net eq "NULL"} {
    error "$name has no scan enable"
  }
  lassign [trace_source $enable_net] enable_source inversions
  if {$enable_source ne $scan_enable_pad || $inversions % 2} {
    error "scan enable of $name comes from $enable_source with $inversions inversions"
  }
  # The load port's capture flops take their clock early, from a branch of their own, so they
  # are a branch here: a latch after them holds the shifted bit for the later flop that follows,
  # where the hold repair would otherwise put delay cells on the way from a pad.
  foreach pattern $load_capture_flops {
    if {[string match $pattern $name]} {
      set root ${root}_capture
    }
  }
  set branch($name) $root
  set clock($name) $clock_net
  lassign [centre $inst] x($name) y($name)
  incr branch_size($root)
}
puts "clock branches in shift mode:"
foreach root [lsort [array names branch_size]] {
  puts [format "  %-45s %5d flops" $root $branch_size($root)]
}

# A synchronizer's first stage travels with its second stage, so that its output reaches
# nothing but the second stage and no chain can end on it.
set units {}
array set paired {}
foreach name $flops {
  if {![regexp {^(.*(u_sync|_rst_sync)[^.]*)\.stage1\$} $name -> prefix]} {
    continue
  }
  set partners {}
  foreach other $flops {
    if {$other ne $name && [string first "$prefix." $other] == 0} {
      lappend partners $other
    }
  }
  if {[llength $partners] != 1} {
    error "synchronizer $prefix has second stages {$partners}"
  }
  set partner [lindex $partners 0]
  if {$branch($partner) ne $branch($name)} {
    error "synchronizer $prefix has its stages on different clock branches"
  }
  set paired($name) 1
  set paired($partner) 1
  lappend units [list $name $partner]
}
set synchronizers [llength $units]
foreach name $flops {
  if {![info exists paired($name)]} {
    lappend units [list $name]
  }
}

# unit positions: the last flop of a unit stands for it
set index 0
foreach unit $units {
  set last [lindex $unit end]
  set unit_flops($index) $unit
  set ux($index) $x($last)
  set uy($index) $y($last)
  set unit_branch($index) $branch($last)
  incr index
}

# chain ends: the compare pad's core pin and the scan mux input
set chain_count [llength $chains]
set chain_ends {}
foreach chain $chains {
  lassign $chain scan_in scan_out pad_name mux_index
  set pad [$block findInst $pad_name]
  set mux [$block findInst [format $scan_mux_name $mux_index]]
  set output_pad [$block findInst u_pad_[string map {\[ _ \] {}} $scan_out]]
  if {$pad eq "NULL" || $mux eq "NULL" || $output_pad eq "NULL"} {
    error "chain $scan_in to $scan_out: pad or scan mux missing"
  }
  set scan_in_net [[$pad findITerm p2c] getNet]
  if {$scan_in_net eq "NULL"} {
    error "the $scan_in pad drives no net"
  }
  set mux_input [$mux findITerm A1]
  set tie_driver [driver_of [$mux_input getNet]]
  if {$tie_driver ne "NULL" && [[[$tie_driver getInst] getMaster] getName] in $scan_masters} {
    error "scan mux of $scan_out is already stitched"
  }
  set pad_driver [driver_of [[$output_pad findITerm c2p] getNet]]
  while {$pad_driver ne "NULL" && [is_buffer [[[$pad_driver getInst] getMaster] getName]]} {
    set pad_driver [driver_of [[[$pad_driver getInst] findITerm A] getNet]]
  }
  if {$pad_driver eq "NULL" || [$pad_driver getInst] ne $mux} {
    error "scan mux [$mux getName] does not drive the $scan_out pad"
  }
  lassign [lrange [[$pad findITerm p2c] getAvgXY] 1 2] start_x start_y
  lassign [lrange [[$output_pad findITerm c2p] getAvgXY] 1 2] drive_x drive_y
  lassign [centre $mux] end_x end_y
  set anchor_x([llength $chain_ends]) [expr {($start_x + $drive_x) / 2.0}]
  set anchor_y([llength $chain_ends]) [expr {($start_y + $drive_y) / 2.0}]
  lappend chain_ends [list $scan_in_net $mux_input $start_x $start_y $end_x $end_y $drive_x $drive_y]
}

# Flops go to the chain whose pads are nearest, as far as balance allows: a greedy pass by
# regret, then exchanges between every pair of chains while they shorten the sum of squared
# distances. Squared distances keep each chain's region compact.
set unit_count [llength $units]

# Each chain starts at the start-phase strobe flop of its own compare pin, so that the scan-in
# path is that pin's own timed input path on vec_clk. The strobe flop is given to its chain
# first, and its cost keeps every exchange from moving it.
for {set u 0} {$u < $unit_count} {incr u} {
  foreach flop $unit_flops($u) {
    if {[regexp {^u_core\.u_vector_io\.cmp_start\\?\[(\d+)\\?\]} $flop -> pin]} {
      set head_unit($pin) $u
      set head_pin($u) $pin
    }
  }
}
for {set c 0} {$c < $chain_count} {incr c} {
  if {![info exists head_unit($c)]} {
    error "no start strobe flop found for chain $c"
  }
}

set ranked {}
for {set u 0} {$u < $unit_count} {incr u} {
  set costs {}
  for {set c 0} {$c < $chain_count} {incr c} {
    set cost($u,$c) [expr {(($ux($u) - $anchor_x($c)) / 1000.0) ** 2 + (($uy($u) - $anchor_y($c)) / 1000.0) ** 2}]
    if {[info exists head_pin($u)]} {
      set cost($u,$c) [expr {$head_pin($u) == $c ? -1.0e12 : 1.0e12}]
    }
    lappend costs [list $c $cost($u,$c)]
  }
  set preference($u) [lsort -real -index 1 $costs]
  set regret [expr {[lindex $preference($u) 1 1] - [lindex $preference($u) 0 1]}]
  lappend ranked [list $u [llength $unit_flops($u)] $regret]
}
set flop_total [llength $flops]
set base_length [expr {$flop_total / $chain_count}]
set longer_chains [expr {$flop_total % $chain_count}]
for {set c 0} {$c < $chain_count} {incr c} {
  set room($c) [expr {$base_length + ($c < $longer_chains ? 1 : 0)}]
  set members($c) {}
}
for {set c 0} {$c < $chain_count} {incr c} {
  lappend members($c) $head_unit($c)
  incr room($c) -1
}
foreach entry [lsort -integer -decreasing -index 1 [lsort -real -decreasing -index 2 $ranked]] {
  lassign $entry u size
  if {[info exists head_pin($u)]} {
    continue
  }
  foreach choice $preference($u) {
    set c [lindex $choice 0]
    if {$room($c) >= $size} {
      lappend members($c) $u
      incr room($c) -$size
      break
    }
  }
}
for {set c 0} {$c < $chain_count} {incr c} {
  if {$room($c) != 0} {
    error "chain $c is $room($c) flops short after the partition"
  }
}

# swaps the units of one size between two chains that gain most, while the pair gains
proc exchange {a b} {
  upvar #0 members members cost cost unit_flops unit_flops
  set changed 0
  foreach size {1 2} {
    set leaving_a {}
    set staying_a {}
    foreach u $members($a) {
      if {[llength $unit_flops($u)] == $size} {
        lappend leaving_a [list $u [expr {$cost($u,$a) - $cost($u,$b)}]]
      } else {
        lappend staying_a $u
      }
    }
    set leaving_b {}
    set staying_b {}
    foreach u $members($b) {
      if {[llength $unit_flops($u)] == $size} {
        lappend leaving_b [list $u [expr {$cost($u,$b) - $cost($u,$a)}]]
      } else {
        lappend staying_b $u
      }
    }
    set leaving_a [lsort -real -decreasing -index 1 $leaving_a]
    set leaving_b [lsort -real -decreasing -index 1 $leaving_b]
    set swaps 0
    while {$swaps < [llength $leaving_a] && $swaps < [llength $leaving_b] &&
           [lindex $leaving_a $swaps 1] + [lindex $leaving_b $swaps 1] > 1e-9} {
      incr swaps
    }
    if {$swaps == 0} {
      continue
    }
    set changed 1
    set new_a $staying_a
    set new_b $staying_b
    for {set k 0} {$k < [llength $leaving_a]} {incr k} {
      if {$k < $swaps} {
        lappend new_b [lindex $leaving_a $k 0]
      } else {
        lappend new_a [lindex $leaving_a $k 0]
      }
    }
    for {set k 0} {$k < [llength $leaving_b]} {incr k} {
      if {$k < $swaps} {
        lappend new_a [lindex $leaving_b $k 0]
      } else {
        lappend new_b [lindex $leaving_b $k 0]
      }
    }
    set members($a) $new_a
    set members($b) $new_b
  }
  return $changed
}

for {set round 1} {$round <= 50} {incr round} {
  set changed 0
  for {set a 0} {$a < $chain_count} {incr a} {
    for {set b [expr {$a + 1}]} {$b < $chain_count} {incr b} {
      if {[exchange $a $b]} {
        set changed 1
      }
    }
  }
  if {!$changed} {
    break
  }
}
puts "partition: $round exchange rounds"

# Improves a path by reversing stretches whose ends cross, within a window of positions.
# The first and last entries stay in place.
proc untangle {path} {
  upvar #0 ux px uy py
  set window 40
  set n [llength $path]
  for {set pass 0} {$pass < 30} {incr pass} {
    set changed 0
    for {set i 0} {$i < $n - 3} {incr i} {
      set a [lindex $path $i]
      set b [lindex $path [expr {$i + 1}]]
      set last [expr {min($n - 2, $i + $window)}]
      for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
        set c [lindex $path $j]
        set d [lindex $path [expr {$j + 1}]]
        set before [expr {abs($px($a) - $px($b)) + abs($py($a) - $py($b)) +
                          abs($px($c) - $px($d)) + abs($py($c) - $py($d))}]
        set after [expr {abs($px($a) - $px($c)) + abs($py($a) - $py($c)) +
                         abs($px($b) - $px($d)) + abs($py($b) - $py($d))}]
        if {$after < $before} {
          set first [expr {$i + 1}]
          set path [lreplace $path $first $j {*}[lreverse [lrange $path $first $j]]]
          set b [lindex $path $first]
          set changed 1
        }
      }
    }
    if {!$changed} {
      break
    }
  }
  return $path
}

set stretch_gap 24

# order inside a chain: out from the compare pad along one side of the region, back to the
# drive pad along the other, then minor clock branches gathered into one stretch each
for {set c 0} {$c < $chain_count} {incr c} {
  lassign [lindex $chain_ends $c] scan_in_net mux_input start_x start_y end_x end_y drive_x drive_y
  set ux(start$c) $start_x
  set uy(start$c) $start_y
  set ux(end$c) $end_x
  set uy(end$c) $end_y

  # the side of a flop is its offset along the pad edge, from the drive pad towards the compare pad
  set along_x [expr {$start_x - $drive_x}]
  set along_y [expr {$start_y - $drive_y}]
  set sided {}
  foreach u $members($c) {
    lappend sided [list $u [expr {($ux($u) - $anchor_x($c)) * $along_x + ($uy($u) - $anchor_y($c)) * $along_y}] \
      [expr {hypot($ux($u) - $anchor_x($c), $uy($u) - $anchor_y($c))}]]
  }
  set sided [lsort -real -decreasing -index 1 $sided]
  set half [expr {[llength $sided] / 2}]
  set path {}
  foreach entry [lsort -real -increasing -index 2 [lrange $sided 0 [expr {$half - 1}]]] {
    lappend path [lindex $entry 0]
  }
  foreach entry [lsort -real -decreasing -index 2 [lrange $sided $half end]] {
    lappend path [lindex $entry 0]
  }
  set path [lrange [untangle [concat start$c $path end$c]] 1 end-1]

  # the largest branch of the chain may be split, every other one stays in one stretch
  array unset count
  foreach u $path {
    incr count($unit_branch($u))
  }
  set major {}
  set major_size 0
  foreach root [lsort [array names count]] {
    if {$count($root) > $major_size} {
      set major $root
      set major_size $count($root)
    }
  }
  array unset positions
  set position 0
  set major_seen 0
  foreach u $path {
    if {$unit_branch($u) ne $major} {
      lappend positions($unit_branch($u)) [list $u $major_seen $position]
    } else {
      incr major_seen
    }
    incr position
  }
  set stretches {}
  foreach root [array names positions] {
    set entries $positions($root)
    set median [lindex $entries [expr {[llength $entries] / 2}] 1]
    set units_in {}
    foreach member $entries {
      lappend units_in [lindex $member 0]
    }
    lappend stretches [list $median $units_in]
  }
  # Stretches that would sit a few flops apart, or a few flops from either end of the chain,
  # are moved together or to that end, which saves a latch or two each time. None goes ahead
  # of the chain's first flop of the major branch, which follows the strobe flop at the head.
  set stretches [lsort -integer -index 0 $stretches]
  for {set s 0} {$s < [llength $stretches]} {incr s} {
    set median [lindex $stretches $s 0]
    if {$median < $stretch_gap} {
      lset stretches $s 0 1
    } elseif {$major_size - $median < $stretch_gap} {
      lset stretches $s 0 $major_size
    } elseif {$s > 0 && $median - [lindex $stretches [expr {$s - 1}] 0] < $stretch_gap} {
      lset stretches $s 0 [lindex $stretches [expr {$s - 1}] 0]
    }
  }
  set stretches [lsort -integer -index 0 $stretches]
  set ordered {}
  set major_seen 0
  set s 0
  foreach u [concat $path {{}}] {
    while {$s < [llength $stretches] && [lindex $stretches $s 0] == $major_seen} {
      lappend ordered {*}[lindex $stretches $s 1]
      incr s
    }
    if {$u ne "" && $unit_branch($u) eq $major} {
      lappend ordered $u
      incr major_seen
    }
  }
  if {[llength $ordered] != [llength $path]} {
    error "chain $c lost flops while its clock branches were gathered"
  }

  # tidy each stretch of one branch between its fixed neighbours
  set full [concat start$c $ordered end$c]
  set tidy [list start$c]
  set first 1
  while {$first < [llength $full] - 1} {
    set root $unit_branch([lindex $full $first])
    set last $first
    while {$last + 1 < [llength $full] - 1 && $unit_branch([lindex $full [expr {$last + 1}]]) eq $root} {
      incr last
    }
    set stretch [untangle [concat [list [lindex $tidy end]] [lrange $full $first $last] [list [lindex $full [expr {$last + 1}]]]]]
    lappend tidy {*}[lrange $stretch 1 end-1]
    set first [expr {$last + 1}]
  }
  set order($c) [lrange $tidy 1 end]

  # the compare pin's strobe flop goes first
  set head_index [lsearch -exact $order($c) $head_unit($c)]
  if {$head_index < 0} {
    error "chain $c lost its start strobe flop"
  }
  set order($c) [concat [list $head_unit($c)] [lreplace $order($c) $head_index $head_index]]
}

# stitch: scan-in net, flops in order, a lock-up latch at each change of clock branch, scan mux
proc move_pin {pin net} {
  set old [$pin getNet]
  if {$old ne "NULL"} {
    $pin disconnect
  }
  $pin connect $net
  if {$old ne "NULL" && $old ne $net} {
    remove_dangling $old
  }
}

file mkdir $build_dir/stitch
set description [open $build_dir/stitch/chains.txt w]
set units_per_micron [$block getDefUnits]
set latch_total 0
set wire_total 0
set long_hops 0
set longest_hop 0
set longest_hop_at {}
for {set c 0} {$c < $chain_count} {incr c} {
  lassign [lindex $chains $c] scan_in scan_out
  lassign [lindex $chain_ends $c] link mux_input previous_x previous_y
  set elements {}
  set previous {}
  set latches 0
  set chain_wire 0
  set chain_flops {}
  foreach u $order($c) {
    lappend chain_flops {*}$unit_flops($u)
  }
  foreach name $chain_flops {
    set inst [$block findInst $name]
    if {$previous ne "" && $branch($previous) ne $branch($name)} {
      # the latch opens while the launching clock is low, so it holds the launched bit over
      # the late edge of the next branch
      set latch_name scan_lockup_${c}_$latches
      set latch [odb::dbInst_create $block $lockup_master $latch_name]
      set tie [odb::dbInst_create $block $tie_master ${latch_name}_tie]
      set latch_x [expr {int(($x($previous) + $x($name)) / 2)}]
      set latch_y [expr {int(($y($previous) + $y($name)) / 2)}]
      $latch setLocation $latch_x $latch_y
      $latch setPlacementStatus PLACED
      $tie setLocation [expr {$latch_x + 4000}] $latch_y
      $tie setPlacementStatus PLACED
      set reset_net [odb::dbNet_create $block ${latch_name}_reset]
      [$tie findITerm $tie_pin] connect $reset_net
      [$latch findITerm RESET_B] connect $reset_net
      [$latch findITerm GATE_N] connect $clock($previous)
      [$latch findITerm D] connect $link
      set link [odb::dbNet_create $block ${latch_name}_q]
      [$latch findITerm Q] connect $link
      lappend elements "latch $latch_name [string map {\\ {}} "$branch($previous) $branch($name)"]"
      incr latches
    }
    move_pin [$inst findITerm SCD] $link
    set link [[$inst findITerm Q] getNet]
    set hop [expr {abs($x($name) - $previous_x) + abs($y($name) - $previous_y)}]
    incr chain_wire $hop
    if {$previous ne "" && $hop > 500 * $units_per_micron} {
      incr long_hops
    }
    if {$previous ne "" && $hop > $longest_hop} {
      set longest_hop $hop
      set longest_hop_at "$previous -> $name"
    }
    set previous_x $x($name)
    set previous_y $y($name)
    lappend elements "flop [string map {\\ {}} $name] [string map {\\ {}} $branch($name)]"
    set previous $name
  }
  move_pin $mux_input $link
  lassign [centre [$mux_input getInst]] end_x end_y
  incr chain_wire [expr {abs($end_x - $previous_x) + abs($end_y - $previous_y)}]
  incr wire_total $chain_wire
  if {[regexp {\.stage1\$} $previous]} {
    error "chain $c ends on synchronizer stage $previous"
  }
  puts $description "chain $c $scan_in $scan_out [llength $chain_flops] $latches"
  foreach element $elements {
    puts $description $element
  }
  set length($c) [llength $chain_flops]
  incr latch_total $latches
  puts [format "chain %2d %-14s -> %-13s %4d flops %2d lock-up latches %6.0f um" $c $scan_in $scan_out \
    $length($c) $latches [expr {double($chain_wire) / $units_per_micron}]]
}
close $description

# balance
set lengths {}
for {set c 0} {$c < $chain_count} {incr c} {
  lappend lengths $length($c)
}
set lengths [lsort -integer $lengths]
if {[lindex $lengths end] - [lindex $lengths 0] > 1} {
  error "chain lengths differ by more than one flop: $lengths"
}
puts "scan flops: $flop_total in $chain_count chains, synchronizers kept whole: $synchronizers"
puts "lock-up latches: $latch_total"
puts [format "scan wire, pad to pad by Manhattan distance: %.0f um" [expr {double($wire_total) / $units_per_micron}]]
puts [format "hops over 500 um: %d, longest %.0f um (%s)" $long_hops \
  [expr {double($longest_hop) / $units_per_micron}] [string map {\\ {}} $longest_hop_at]]

global_connect
save_stage stitch
write_verilog -remove_cells [list $io_bondpad] $build_dir/stitch/$top.v
