source flow/setup.tcl
# no constraints here: the swap replaces instances that exceptions name
open_stage pdn 0
set block [ord::get_db_block]
set db [ord::get_db]

# scan enable from the core side of its pad
set enable_pin [[$block findInst $scan_enable_pad] findITerm p2c]
set enable_net [$enable_pin getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_enable]
  $enable_pin connect $enable_net
}

# every flop takes its scan twin; until the chains are stitched, scan-in reads the
# flop's own output, so that a stitch step only has to move the SCD pins
file mkdir $build_dir/scan
set flop_list [open $build_dir/scan/scan_flops.txt w]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_swap $master_name]} {
    continue
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $master_name]] $name.scan]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      [$scan_inst findITerm [[$pin getMTerm] getName]] connect $net
    }
  }
  # flops locked by their pads in the floorplan keep their place
  if {[$inst isPlaced]} {
    $scan_inst setOrient [$inst getOrient]
    set location [$inst getLocation]
    $scan_inst setLocation [lindex $location 0] [lindex $location 1]
    $scan_inst setPlacementStatus [$inst getPlacementStatus]
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name

  set output [$scan_inst findITerm Q]
  set output_net [$output getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block scan_q_$swapped]
    $output connect $output_net
  }
  [$scan_inst findITerm SCD] connect $output_net
  [$scan_inst findITerm SCE] connect $enable_net
  puts $flop_list "$name [[[$scan_inst findITerm CLK] getNet] getName]"
  incr swapped
}
close $flop_list
global_connect

foreach inst [$block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    error "[$inst getName] is still a plain flop"
  }
}
puts "scan flops: $swapped"

save_stage scan
