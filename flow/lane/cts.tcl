# Lane clock tree, then timing repair against the built tree
source $::env(PROJECT_DIR)/flow/lane/setup.tcl
read_stage 3_place.odb

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use $dont_use
set sram_outputs [get_pins -of_objects [get_cells -filter "ref_name == $sram"] -filter "direction == output"]
set_dont_touch [get_nets -of_objects $sram_outputs]
estimate_parasitics -placement
set block [ord::get_db_block]

# Tree
# Liberty allows a fanout of 8 on this kit, clock nets included, so leaf
# clusters hold 8 sinks at most. Left to choose, the builder put a
# sg13g2_buf_16 at every leaf (5,000 of them, 12% of the lane's area).
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -repair_clock_nets

# Clock buffers over the fanout limit
# The builder left the root buffers of eight gated clocks driving 16
# registers each, against Liberty's fanout of 8. Each such buffer gets a twin
# on the same input, which takes the half of the sinks on one side, so both
# halves keep the same depth.
set clock_splits 0
foreach inst [$block getInsts] {
  if { ![string match clkbuf_* [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set source_net [[$inst findITerm A] getNet]
  set sinks {}
  foreach sink [$net getITerms] {
    if { [$sink isInputSignal] } {
      lappend sinks $sink
    }
  }
  if { [llength $sinks] <= 8 || [llength [$source_net getITerms]] >= 8 } {
    continue
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex [[$sink getInst] getLocation] 0]
    lappend ys [lindex [[$sink getInst] getLocation] 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1 }]
  set ordered [lsort -command [list apply {{axis a b} {
    expr { [lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis] }
  }} $axis] $sinks]
  set moved [lrange $ordered [expr { [llength $ordered] / 2 }] end]
  set twin [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_twin"]
  set twin_net [odb::dbNet_create $block "[$net getName]_twin"]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect $source_net
  [$twin findITerm X] connect $twin_net
  set sum_x 0
  set sum_y 0
  foreach sink $moved {
    $sink disconnect
    $sink connect $twin_net
    incr sum_x [lindex [[$sink getInst] getLocation] 0]
    incr sum_y [lindex [[$sink getInst] getLocation] 1]
  }
  $twin setLocation [expr { $sum_x / [llength $moved] }] [expr { $sum_y / [llength $moved] }]
  $twin setPlacementStatus PLACED
  incr clock_splits
}
global_connect
puts "Clock buffers split: $clock_splits"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

report_clock_skew -digits 3
report_clock_latency -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Port budgets follow the tree: the constraints are read again once it is
# built, so that at_mean_arrival gives the registers' mean arrival.
set ::clock_tree_built 1
read_sdc 1_synth.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin 0.05 -skip_last_gasp

remove_chained_rebuffers
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -skip_last_gasp -skip_buffering
repair_timing -hold -hold_margin 0.06
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_design_area
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_clock_skew -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_checks -path_delay min -fields {fanout cap slew} -digits 3

write_db 4_cts.odb
