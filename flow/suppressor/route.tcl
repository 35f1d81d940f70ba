# Top detailed route
source $::env(PROJECT_DIR)/flow/suppressor/setup.tcl
set ::clock_tree_built 1
read_stage 5_1_grt.odb
set_propagated_clock [all_clocks]

# Signals stay on Metal2 to TopMetal1. Global routing had TopMetal2 in its
# range only to open TopMetal1 over the lanes.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
detailed_route -output_drc reports/route_drc.rpt -output_maze reports/maze.log \
  -droute_end_iter 64 -or_seed 42 -verbose 1

# Antenna repair, then the changed nets again. Its incremental global
# route can stop on the overflow that the global route left (GRT-0232);
# the diodes of a round that stopped are taken out again, and the routed
# database stands as it was.
set block [ord::get_db_block]
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  set before [antenna_cells $block]
  if { [catch { repair_antennas -ratio_margin 10 } message] } {
    remove_new_antenna_cells $block $before
    puts "Antenna repair stopped after $rounds rounds: $message"
    break
  }
  detailed_route -output_drc reports/route_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
  incr rounds
}
check_antennas -report_file reports/antenna_route.rpt

# Fill. Decap cells break Metal1 spacing (M1.b) on this kit, so only the
# plain fillers go in.
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose

write_db 5_route.odb
