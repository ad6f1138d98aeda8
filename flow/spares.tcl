# spare clusters and revision cells, fixed before global placement

# anchor points, core coordinates
proc macro_of {pattern} {
  global block
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

proc core_box {inst} {
  global core_x core_y dbu
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($dbu) - $core_x}] [expr {[$box yMin] / double($dbu) - $core_y}] \
    [expr {[$box xMax] / double($dbu) - $core_x}] [expr {[$box yMax] / double($dbu) - $core_y}]]
}

# the middle of the logic channel below a macro's pin edge
proc below_macro {pattern} {
  global spare_channel_depth
  lassign [core_box [macro_of $pattern]] lx ly ux uy
  return [list [expr {($lx + $ux) / 2}] [expr {$ly - $spare_channel_depth / 2}]]
}

# the spine between the centre and east columns, at the logic channel of a row
proc in_spine {row} {
  global spare_channel_depth
  lassign [core_box [macro_of "g_channel\\\[[expr {$row + 4}]\\\]\\..*u_macro$"]] - ly centre_ux -
  lassign [core_box [macro_of "g_channel\\\[$row\\\]\\..*u_macro$"]] east_lx
  return [list [expr {($centre_ux + $east_lx) / 2}] [expr {$ly - $spare_channel_depth / 2}]]
}

# inside the north or south core edge, level with the mean position of a group of pads
proc beside_pads {side pads} {
  global block core_height core_x dbu spare_channel_depth
  set sum 0.0
  foreach pad $pads {
    set box [[$block findInst $pad] getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0 / $dbu - $core_x}]
  }
  set along [expr {$sum / [llength $pads]}]
  set depth [expr {$spare_channel_depth / 2}]
  if {$side eq "north"} {
    return [list $along [expr {$core_height - $depth}]]
  }
  return [list $along $depth]
}

# the west column, a share of the way from the core edge to the centre column, at a height
proc in_west_column {share y} {
  lassign [core_box [macro_of {g_channel\[4\]\..*u_macro$}]] lx
  return [list [expr {$lx * $share}] $y]
}

# core heights of a macro row: its logic channel, its macro's top edge and its macro's middle
proc row_level {row where} {
  global spare_channel_depth
  lassign [core_box [macro_of "g_channel\\\[[expr {$row + 4}]\\\]\\..*u_macro$"]] lx ly ux uy
  switch $where {
    channel {return [expr {$ly - $spare_channel_depth / 2}]}
    top {return $uy}
    middle {return [expr {($ly + $uy) / 2}]}
  }
}

set anchors {}
for {set channel 0} {$channel < 8} {incr channel} {
  dict set anchors spare_channel_$channel [below_macro "g_channel\\\[$channel\\\]\\..*u_macro$"]
}
dict set anchors spare_fail_log [below_macro {u_fail_log\..*u_macro$}]
dict set anchors spare_parallel_0 [below_macro {u_parallel\..*u_macro$}]
dict set anchors spare_parallel_1 [beside_pads south {u_pad_par_drive_4 u_pad_par_drive_5 u_pad_par_drive_6 u_pad_par_drive_7}]

# the south band halfway between the parallel SRAM's east edge and the spine
lassign [core_box [macro_of {u_parallel\..*u_macro$}]] - - parallel_ux
lassign [in_spine 0] spine_x
dict set anchors spare_parallel_2 [list [expr {($parallel_ux + $spine_x) / 2}] [expr {$spare_channel_depth / 2}]]

dict set anchors spare_regs [in_west_column 0.75 [row_level 1 channel]]
dict set anchors spare_bist [in_spine 1]
dict set anchors spare_vector_io [in_spine 2]
dict set anchors spare_load_port_3 [in_spine 3]
dict set anchors spare_spi [in_west_column 0.375 [row_level 0 middle]]
dict set anchors spare_clkrst [in_west_column 0.375 [row_level 1 middle]]
dict set anchors spare_regs_1 [in_west_column 0.375 [row_level 2 middle]]
dict set anchors spare_fail_log_1 [in_west_column 0.375 [row_level 3 middle]]
dict set anchors spare_load_port_0 [beside_pads north {u_pad_ld_data_8 u_pad_ld_data_9 u_pad_ld_data_10 u_pad_ld_data_11 u_pad_ld_data_12 u_pad_ld_data_13 u_pad_ld_data_14 u_pad_ld_data_15}]
dict set anchors spare_load_port_1 [beside_pads north {u_pad_ld_clk}]
dict set anchors spare_load_port_2 [beside_pads north {u_pad_ld_data_0 u_pad_ld_data_1 u_pad_ld_data_2 u_pad_ld_data_3 u_pad_ld_data_4 u_pad_ld_data_5 u_pad_ld_data_6 u_pad_ld_data_7}]

# The 2K die has two spines between its three columns and a west strip beside the west column,
# so the clusters that follow the standard die's spine and west column move there.
if {$die eq "2k"} {
  proc tier_level {tier where} {
    global tier_y large_height spare_channel_depth
    set bottom [lindex $tier_y $tier]
    switch $where {
      channel {return [expr {$bottom - $spare_channel_depth / 2}]}
      middle {return [expr {$bottom + $large_height / 2}]}
    }
  }
  proc spine_x {spine} {
    global column_x large_width
    return [expr {([lindex $column_x $spine] + $large_width + [lindex $column_x [expr {$spine + 1}]]) / 2}]
  }
  set large_height [expr {[[[ord::get_db] findMaster $sram_large] getHeight] / double($dbu)}]
  set west_strip_x [expr {[lindex $column_x 0] / 2}]
  dict set anchors spare_parallel_2 [beside_pads south {u_pad_par_drive_0 u_pad_par_drive_1 u_pad_par_drive_2 u_pad_par_drive_3}]
  dict set anchors spare_bist [list [spine_x 0] [tier_level 1 channel]]
  dict set anchors spare_vector_io [list [spine_x 1] [tier_level 1 middle]]
  dict set anchors spare_load_port_3 [list [spine_x 1] [tier_level 2 middle]]
  dict set anchors spare_spi [list $west_strip_x [expr {[tier_level 0 middle] + 250}]]
  dict set anchors spare_regs [list $west_strip_x [tier_level 1 channel]]
  dict set anchors spare_clkrst [list $west_strip_x [tier_level 1 middle]]
  dict set anchors spare_regs_1 [list $west_strip_x [tier_level 2 channel]]
  dict set anchors spare_fail_log_1 [list $west_strip_x [tier_level 2 middle]]
}

# cells of each cluster and the revision pairs, by name
set cluster_cells {}
set revision_pairs {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_core\.(spare_[a-z_]+[0-9]*)\.spare_} $name -> cluster]} {
    dict lappend cluster_cells $cluster $inst
  } elseif {[regexp {^u_core\.revision_cells\.g_bit\\?\[(\d+)\\?\]\.revision_(high|low)$} $name -> bit level]} {
    dict set revision_pairs $bit $level $inst
  }
}
if {[lsort [dict keys $cluster_cells]] ne [lsort [dict keys $anchors]]} {
  error "spare clusters [lsort [dict keys $cluster_cells]] differ from the anchors [lsort [dict keys $anchors]]"
}
if {[dict size $revision_pairs] != 16} {
  error "expected 16 revision bits, found [dict size $revision_pairs]"
}

# Cells go in rows of at most spare_row_width, left to right from the anchor's row, and are
# fixed.
proc place_block {insts x y} {
  global dbu core_x core_y site_width row_height spare_row_width
  set left [expr {$core_x + round(($x - $spare_row_width / 2) / $site_width) * $site_width}]
  set row_y [expr {$core_y + floor($y / $row_height) * $row_height}]
  set cursor $left
  foreach inst $insts {
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    if {$cursor + $width > $left + $spare_row_width} {
      set cursor $left
      set row_y [expr {$row_y + $row_height}]
    }
    set row [row_under $cursor [expr {$cursor + $width}] $row_y]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {round($cursor * $dbu)}] [expr {round($row_y * $dbu)}]
    $inst setPlacementStatus FIRM
    set cursor [expr {$cursor + $width}]
  }
}

# the row segment that holds a span, die coordinates
proc row_under {from to y} {
  global block dbu
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == round($y * $dbu) && [$box xMin] <= round($from * $dbu)
        && [$box xMax] >= round($to * $dbu)} {
      return $row
    }
  }
  error "no row holds x $from to $to at y $y"
}

set spare_count 0
dict for {cluster insts} $cluster_cells {
  set ordered [lsort -command {apply {{a b} {string compare [[$a getMaster] getName] [[$b getMaster] getName]}}} $insts]
  lassign [dict get $anchors $cluster] x y
  place_block $ordered $x $y
  incr spare_count [llength $insts]
  puts [format "%-20s %3d cells at (%.1f, %.1f)" $cluster [llength $insts] $x $y]
}

# revision pairs, high beside low, in the west column by the register unit's read logic
set pairs {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend pairs [dict get $revision_pairs $bit high] [dict get $revision_pairs $bit low]
}
lassign [in_west_column 0.667 [row_level 0 top]] x y
place_block $pairs $x $y
puts [format "revision cells: 32 at (%.1f, %.1f)" $x $y]

# The tree builder must reach the spare flops and their gate, so only the other cells are
# marked dont_touch, with their tie nets.
foreach inst [concat {*}[dict values $cluster_cells] $pairs] {
  if {[[$inst getMaster] getName] in $spare_free_masters} {
    continue
  }
  $inst setDoNotTouch 1
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      $net setDoNotTouch 1
    }
  }
}
puts "spare cells: $spare_count in [dict size $cluster_cells] clusters"
