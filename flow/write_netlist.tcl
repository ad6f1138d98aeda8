source flow/setup.tcl
open_stage $::env(STAGE) 0

# pad-ring cells without logic stay out of the netlist
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_* sg13g2_decap_*} \
  $::env(NETLIST_OUT)
