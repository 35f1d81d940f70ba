# Netlist of a routed top stage (NETLIST_STAGE), for flat timing between
# ECO rounds
set stage $::env(NETLIST_STAGE)
read_db $stage.odb
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $stage.v
