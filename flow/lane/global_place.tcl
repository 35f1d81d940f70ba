# Lane global placement: port buffers, tie cells, pins and timing-driven placement
source $::env(PROJECT_DIR)/flow/lane/setup.tcl
read_stage 2_floorplan.odb

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use $dont_use

# The SRAM Liberty limits its outputs to 6.4e-14 pF, a value that reads as
# meant in farads, and repair_design stops on it (RSZ-0169). Each output
# drives only the register beside the pin, so those nets are left alone.
set sram_outputs [get_pins -of_objects [get_cells -filter "ref_name == $sram"] -filter "direction == output"]
set_dont_touch [get_nets -of_objects $sram_outputs]

# Port buffers
buffer_ports

# One tie cell for each tied pin, so that the placer puts it beside the pin
repair_tie_fanout -separation 0 [get_lib_pins sg13g2_tielo/L_LO]
repair_tie_fanout -separation 0 [get_lib_pins sg13g2_tiehi/L_HI]

# Pins follow the placed logic, within the east 280 um of the south edge
# set at floorplan
global_placement -skip_io -density 0.62
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4}

# Timing-driven placement
global_placement -timing_driven -routability_driven -density 0.62
estimate_parasitics -placement
report_tns -digits 3
report_wns -digits 3

write_db 3_1_place_gp.odb
write_def 3_1_place_gp.def
