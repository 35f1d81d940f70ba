# Lane repair after antenna repair, on global-route parasitics
source $::env(PROJECT_DIR)/flow/lane/setup.tcl
set ::clock_tree_built 1
read_stage 5_1_grt.odb
set_propagated_clock [all_clocks]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use $dont_use
set sram_outputs [get_pins -of_objects [get_cells -filter "ref_name == $sram"] -filter "direction == output"]
set_dont_touch [get_nets -of_objects $sram_outputs]
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# Chained rebuffers from the first stage's repair. They are removed before
# any route is loaded, since removing them with global routes in memory
# crashed the router (GlobalRouter::removeNet), and the design is routed
# globally again.
estimate_parasitics -placement
remove_chained_rebuffers
pin_access
global_route -congestion_iterations 50 -congestion_report_file reports/congestion_again.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3

# Nets that the incremental routes of the first repair took round the
# middle SRAM columns came out up to 2 mm long, with 4 ns of slew behind a
# sg13g2_nand2_1 (WNS -0.572 ns before, -1.679 after). Slew and timing are
# repaired again on those routes.
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file reports/congestion_repair_again.rpt
estimate_parasitics -global_routing

# No new buffers on setup paths here, so that no chain comes back
global_route -start_incremental
repair_timing -setup_margin 0.05 -hold_margin 0.1 -skip_last_gasp -skip_buffering
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file reports/congestion_repair_timing_again.rpt
estimate_parasitics -global_routing

# Hold cells on the SRAM data inputs left 7 A_DIN pins over the SRAM's
# 0.595 ns slew limit once routed, so slew is repaired after hold.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file reports/congestion_repair_slew.rpt
estimate_parasitics -global_routing

# The incremental routes above may leave overflow where repair crowded
# cells. Every net is routed again from scratch, and the stage stops if any
# overflow is left, so the detailed router starts from a clean global route.
global_route -congestion_iterations 50 -congestion_report_file reports/congestion_final.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Antennas on the changed nets
unset_dont_touch [get_nets -of_objects $sram_outputs]
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file reports/antenna_grt_repair.rpt
estimate_parasitics -global_routing

report_design_area
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3

write_db 5_2_grt.odb
