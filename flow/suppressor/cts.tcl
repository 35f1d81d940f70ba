# Top clock trees, then timing repair against the built trees
source $::env(PROJECT_DIR)/flow/suppressor/setup.tcl
read_stage 3_place.odb

set_routing_layers -signal Metal2-TopMetal1 -clock Metal5-TopMetal1
set_dont_use $dont_use
estimate_parasitics -placement
set block [ord::get_db_block]
set group [$block findGroup top_logic]

# Trees
# The builder reads each lane's insertion delay from its view and hangs the
# lanes' clock pins earlier by that much. Leaf clusters hold 8 sinks at
# most, the kit's fanout limit. The trees get no non-default rule. With
# the builder's rule (TopMetal1 at 3.28 um spacing) on 105 clock nets, one
# trunk took 300 routing units of a column-channel gcell at global routing,
# and the router dropped the rule from clk, pclk and their trunks anyway.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]

# A buffer beside each block's clock pin. The global router keeps only
# clock nets that drive no sink (register or block) on the clock layers,
# so a leaf net that joins two blocks' clock pins is routed as a signal:
# one such net from a leaf buffer to lane 1 and lane 3 (2.5 mm) went on
# Metal2 and put 1.74 ns of wire before lane 3's clock pin at the fast
# corner, and hold repair on that estimate put 3 ns of delay cells on the
# scan paths into the lane. Behind these buffers the long nets drive only
# buffers and stay on Metal5 to TopMetal1.
set index 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "CLOCK" || ![$iterm isInputSignal] } { continue }
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [get_pins $pin_name]] \
      -load_pins [get_pins $pin_name] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_pin_buffer_$index -net_name clock_pin_net_$index
    set new_net [[$block findITerm $pin_name] getNet]
    $new_net setSigType CLOCK
    puts "Clock pin buffer on $pin_name (net [$net getName] -> [$new_net getName])"
    incr index
  }
}
join_fence $group
detailed_placement -max_displacement {2000 3000}
estimate_parasitics -placement

# The trunk from the port to the lanes
source $::env(PROJECT_DIR)/flow/suppressor/clock_trunk.tcl

report_clock_latency -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Port budgets follow the trees
set ::clock_tree_built 1
read_sdc 1_synth.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
repair_timing -hold -hold_margin 0.06
join_fence $group
detailed_placement -max_displacement {2000 3000}
check_placement -verbose
estimate_parasitics -placement

report_design_area
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_checks -path_delay min -fields {fanout cap slew} -digits 3

write_db 4_cts.odb
