source flow/setup.tcl
open_stage floorplan

set_voltage_domain -name CORE -power VDD -ground VSS

# core ring and the standard-cell grid
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width \
  -spacings $ring_spacing -core_offsets $ring_core_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
dict with strap_tm1 {
  add_pdn_stripe -grid core_grid -layer TopMetal1 -width $width -pitch $pitch -offset $offset \
    -extend_to_core_ring
}
dict with strap_tm2 {
  add_pdn_stripe -grid core_grid -layer TopMetal2 -width $width -pitch $pitch -offset $offset \
    -extend_to_core_ring
}
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 across their Metal4 supply pins, up to TopMetal1
define_pdn_grid -name sram_grid -macro -cells [list $sram_large $sram_small] -voltage_domains CORE \
  -grid_over_boundary
dict with strap_m5 {
  add_pdn_stripe -grid sram_grid -layer Metal5 -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# pads on the north and south sides
# Their TopMetal1 obstruction covers the whole cell, so pdngen reaches only the east and west
# pads. Here each pad gets a TopMetal2 stub from its vdd rail to the outer (VDD) ring, and a
# TopMetal1 stub from its vss rail, clear of the straps, across to the inner (VSS) ring.
# The VDD pad carries its own TopMetal2 up to the rail, under an obstruction that covers the
# pin too. Its stub starts on that pin and takes no via, since one would sit on the pad's own
# TopVia2 array.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set width [expr {round($ring_width * $dbu)}]
set core_box [$block getCoreArea]

set ring_via NULL
foreach via [$block getVias] {
  set box [$via getBBox]
  if {[string match via6_7_* [$via getName]] && [$box getDX] == $width && [$box getDY] == $width} {
    set ring_via $via
  }
}
if {$ring_via eq "NULL"} {
  error "no TopMetal1 to TopMetal2 via of the ring's width"
}

proc ring_sides {net_name layer_name} {
  global block
  set sides {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getWireShapeType] eq "RING" && [[$wire getTechLayer] getName] eq $layer_name
          && [$wire getDX] > [$wire getDY]} {
        lappend sides [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  return $sides
}

proc rail_span {master pin_name layer_name} {
  set span {}
  foreach mpin [[$master findMTerm $pin_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq $layer_name && 2 * [$box getDX] >= [$master getWidth]
          && ($span eq "" || [$box yMax] > [lindex $span 1])} {
        set span [list [$box yMin] [$box yMax]]
      }
    }
  }
  return $span
}

# Obstructions of the pad's neighbours on one layer, as x spans. The I/O fillers' LEF obstruction
# is 80 um wide whatever the filler's width, so it reaches into the next pad. The router flags a
# stub that ends within the spacing of that edge. A stub under the obstruction passes, since the
# pad's own vss pin covers the overlap.
proc neighbour_blockages {pad layer_name y0 y1} {
  global ring_cells spacing
  set pad_box [$pad getBBox]
  set spans {}
  foreach inst $ring_cells {
    set box [$inst getBBox]
    if {$inst eq $pad || [$box yMin] >= $y1 || [$box yMax] <= $y0} {
      continue
    }
    set transform [$inst getTransform]
    foreach obstruction [[$inst getMaster] getObstructions] {
      if {[[$obstruction getTechLayer] getName] ne $layer_name} {
        continue
      }
      set shape [$obstruction getBox]
      $transform apply $shape
      if {[$shape yMin] < $y1 && [$shape yMax] > $y0 && [$shape xMin] < [$pad_box xMax] + $spacing
          && [$shape xMax] > [$pad_box xMin] - $spacing} {
        lappend spans [list [$shape xMin] [$shape xMax]]
      }
    }
  }
  return $spans
}

set ring_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad]} {
    lappend ring_cells $inst
  }
}

# TopMetal1 straps of both nets: a vss stub that lands on or beside a VSS strap doubles its
# vias to the ring and breaks the cut spacing
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1"} {
        lappend straps [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
      }
    }
  }
}

set metal_tm1 [$tech findLayer TopMetal1]
set metal_tm2 [$tech findLayer TopMetal2]
set vdd_swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
set vss_swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
set vdd_rings [ring_sides VDD TopMetal2]
set vss_rings [ring_sides VSS TopMetal2]
set spacing [expr {round(2.0 * $dbu)}]
set stubs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_IOPad* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] <= [$core_box yMin]} {
    set south 1
  } elseif {[$box yMin] >= [$core_box yMax]} {
    set south 0
  } else {
    continue
  }
  set vdd_rail [rail_span $master vdd TopMetal1]
  set vss_rail [rail_span $master vss TopMetal1]
  foreach ring [concat $vdd_rings $vss_rings] {
    lassign $ring rx0 ry0 rx1 ry1
    if {($south && $ry1 < [$core_box yMin]) || (!$south && $ry0 > [$core_box yMax])} {
      if {$ring in $vdd_rings} {
        set vdd_ring $ring
      } else {
        set vss_ring $ring
      }
    }
  }
  if {$south} {
    set edge [$box yMin]
    set sign 1
    set vdd_to [lindex $vdd_ring 3]
    set vss_to [lindex $vss_ring 3]
  } else {
    set edge [$box yMax]
    set sign -1
    set vdd_to [lindex $vdd_ring 1]
    set vss_to [lindex $vss_ring 1]
  }

  set vdd_pin [rail_span $master vdd TopMetal2]
  set x [expr {[$box xMin] + round(10.0 * $dbu)}]
  if {$vdd_pin ne ""} {
    set vdd_from [expr {$edge + $sign * [lindex $vdd_pin 0]}]
  } else {
    set vdd_from [expr {$edge + $sign * [lindex $vdd_rail 0]}]
    set vdd_via [expr {$edge + $sign * ([lindex $vdd_rail 0] + [lindex $vdd_rail 1]) / 2}]
    odb::dbSBox_create $vdd_swire $ring_via [expr {$x + $width / 2}] $vdd_via STRIPE
  }
  odb::dbSBox_create $vdd_swire $metal_tm2 $x [expr {min($vdd_from, $vdd_to)}] \
    [expr {$x + $width}] [expr {max($vdd_from, $vdd_to)}] STRIPE

  # the vss stub takes the first place along the pad that no strap crosses
  set vss_from [expr {$edge + $sign * [lindex $vss_rail 0]}]
  set vss_y0 [expr {min($vss_from, $vss_to)}]
  set vss_y1 [expr {max($vss_from, $vss_to)}]
  set blockages [neighbour_blockages $inst TopMetal1 $vss_y0 $vss_y1]
  set placed 0
  for {set x [expr {[$box xMax] - round(10.0 * $dbu) - $width}]} {$x > [$box xMin] + $width + 2 * $spacing} \
      {incr x [expr {-round(1.0 * $dbu)}]} {
    set free 1
    foreach strap $straps {
      lassign $strap strap_x0 strap_x1 strap_y0 strap_y1
      if {$strap_x0 < $x + $width + $spacing && $strap_x1 > $x - $spacing
          && $strap_y0 < $vss_y1 && $strap_y1 > $vss_y0} {
        set free 0
      }
    }
    foreach blockage $blockages {
      lassign $blockage blockage_x0 blockage_x1
      set overlap [expr {$blockage_x0 < $x + $width && $blockage_x1 > $x}]
      if {!$overlap && $blockage_x0 < $x + $width + $spacing && $blockage_x1 > $x - $spacing} {
        set free 0
      }
    }
    if {$free} {
      odb::dbSBox_create $vss_swire $metal_tm1 $x [expr {min($vss_from, $vss_to)}] \
        [expr {$x + $width}] [expr {max($vss_from, $vss_to)}] STRIPE
      odb::dbSBox_create $vss_swire $ring_via [expr {$x + $width / 2}] \
        [expr {([lindex $vss_ring 1] + [lindex $vss_ring 3]) / 2}] STRIPE
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "no room for a vss stub at [$inst getName]"
  }
  incr stubs
}
puts "north and south pads joined to the core ring: $stubs"

global_connect

save_stage pdn
