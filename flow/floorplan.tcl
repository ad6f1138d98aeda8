source flow/setup.tcl
open_netlist $::env(NETLIST)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core on the site and row grid, die from the pad ring: seal ring space, bond pad,
# pad cell and core ring on each side
set ring_depth [expr {$io_sealring_offset + $io_bondpad_size + $io_length + $core_ring_space}]
set core_x [expr {floor($ring_depth / $site_width + 1e-9) * $site_width}]
set core_y [expr {floor($ring_depth / $row_height + 1e-9) * $row_height}]
set core_width [expr {ceil($core_width / $site_width - 1e-9) * $site_width}]
set core_height [expr {ceil($core_height / $row_height - 1e-9) * $row_height}]
set die_size [expr {ceil(max($core_x + $core_width, $core_y + $core_height) + $ring_depth)}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

foreach {layer pitch} $track_pitch {
  lassign $pitch x_pitch y_pitch
  make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch \
    -x_offset [snap [expr {fmod($core_x, $x_pitch)}]] \
    -y_offset [snap [expr {fmod($core_y, $y_pitch)}]]
}

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

source flow/pads.tcl
source flow/macros.tcl

# process monitor keep-out
# The rows are cut back rather than blocked, so that no rail or via stack enters the area.
lassign $keepout keepout_lx keepout_ly keepout_ux keepout_uy
set keepout_die [list [expr {$core_x + $keepout_lx}] [expr {$core_y + $keepout_ly}] \
  [expr {$core_x + $keepout_ux}] [expr {$core_y + $keepout_uy}]]
lassign $keepout_die lx ly ux uy
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= round($uy * $dbu) || [$box xMin] >= round($ux * $dbu)} {
    continue
  }
  set row_site [$row getSite]
  set site_step [$row_site getWidth]
  set sites_cut [expr {int(ceil((round($ux * $dbu) - [$box xMin]) / double($site_step)))}]
  set sites_left [expr {[$row getSiteCount] - $sites_cut}]
  if {$sites_left > 0} {
    odb::dbRow_create $block [$row getName] $row_site \
      [expr {[$box xMin] + $sites_cut * $site_step}] [$box yMin] \
      [$row getOrient] [$row getDirection] $sites_left $site_step
  }
  odb::dbRow_destroy $row
}
create_blockage -region $keepout_die
foreach layer_name $keepout_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer \
    [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
}

source flow/spares.tcl
source flow/pad_flops.tcl

save_stage floorplan
