# Lane global placement: port buffers, tie cells, pins and timing-driven placement
source $::env(PROJECT_DIR)/flow/lane/setup.tcl
read_stage 2_floorplan.odb

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use $dont_use

# Port buffers
buffer_ports

# One tie cell for each tied pin, so that the placer puts it beside the pin
repair_tie_fanout -separation 0 [get_lib_pins sg13g2_tielo/L_LO]
repair_tie_fanout -separation 0 [get_lib_pins sg13g2_tiehi/L_HI]

# Pins follow the placed logic, within the east 280 um of the south edge
# set at floorplan
global_placement -skip_io -density 0.62
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4}

# SRAM read buffers
# The SRAM Liberty limits its outputs to 6.4e-14 pF, a value that reads as
# meant in farads, and repair_design stops on it (RSZ-0169), so the nets on
# SRAM outputs must stay dont_touch. Without a buffer at the pin, read
# registers placed 300 um away loaded a pin with 609 fF and took 6 ns of
# clock-to-output. Each output now drives one buffer, which the placement
# stage puts beside the pin, and the net behind it is repaired as usual.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set read_buffers 0
foreach macro [$block getInsts] {
  if { [[$macro getMaster] getName] != $sram } {
    continue
  }
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if { ![$pin isOutputSignal] || $net == "NULL" || [llength [$net getITerms]] < 2 } {
      continue
    }
    set buffer [odb::dbInst_create $block $buffer_master sram_read_buffer_$read_buffers]
    set read_net [odb::dbNet_create $block sram_read_$read_buffers]
    foreach load [$net getITerms] {
      if { $load != $pin } {
        $load disconnect
        $load connect $read_net
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $read_net
    set box [$pin getBBox]
    $buffer setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
    $buffer setPlacementStatus PLACED
    incr read_buffers
  }
}
global_connect
puts "SRAM read buffers: $read_buffers"
set sram_outputs [get_pins -of_objects [get_cells -filter "ref_name == $sram"] -filter "direction == output"]
set_dont_touch [get_nets -of_objects $sram_outputs]

# Timing-driven placement
global_placement -timing_driven -routability_driven -density 0.62
estimate_parasitics -placement
report_tns -digits 3
report_wns -digits 3

write_db 3_1_place_gp.odb
write_def 3_1_place_gp.def
