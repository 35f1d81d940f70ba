# Lane placement: repair and legalization after global placement
source $::env(PROJECT_DIR)/flow/lane/setup.tcl
read_stage 3_1_place_gp.odb

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use $dont_use
set sram_outputs [get_pins -of_objects [get_cells -filter "ref_name == $sram"] -filter "direction == output"]
set_dont_touch [get_nets -of_objects $sram_outputs]

# Scan chains, stitched by location now that the pins are placed
set ::scan_chain_domains {clk clk clk clk}
set ::scan_chain_file scan_chains.txt
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
estimate_parasitics -placement

# Tie cells and read buffers beside their SRAM pins
# Global placement left tie cells of the synthesis SRAMs' BIST inputs 380 um
# from their pins, with 1.7 ns of slew at the pins. Every cell that shares a
# net with one SRAM pin and nothing else goes back to its pin, and detailed
# placement puts it at the nearest free site outside the halo.
set block [ord::get_db_block]
set moved 0
foreach macro [$block getInsts] {
  if { [[$macro getMaster] getName] != $sram } {
    continue
  }
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] != 2 } {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if { $cell == $macro } {
        continue
      }
      if { [string match sg13g2_tie* [[$cell getMaster] getName]] || [string match sram_read_buffer_* [$cell getName]] } {
        set box [$pin getBBox]
        $cell setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
        incr moved
      }
    }
  }
}
puts "Cells moved to SRAM pins: $moved"
detailed_placement
estimate_parasitics -placement

# Slew, capacitance and fanout, to the bound that read_stage sets
repair_design
detailed_placement
estimate_parasitics -placement

# Setup, with ideal clocks
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_design_area
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3

write_db 3_place.odb
write_def 3_place.def
