# pad fillers, corners and bond pads have no function, and the bond pads no model
read_db $::env(NETLIST_ODB)
write_verilog -remove_cells {bondpad_70x70 sg13g2_Filler* sg13g2_Corner} $::env(NETLIST)
