# Lane final database, DEF for the GDS, netlist for timing and simulation
source $::env(PROJECT_DIR)/flow/lane/setup.tcl
set ::clock_tree_built 1
read_stage 5_7_eco.odb
set_propagated_clock [all_clocks]

global_connect
check_placement -verbose
check_antennas -report_file reports/antenna_final.rpt

write_db 6_final.odb
write_def 6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} 6_final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2} 6_final_pg.v
