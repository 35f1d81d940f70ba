# Lane global route, repair on its parasitics, antenna repair
source $::env(PROJECT_DIR)/flow/lane/setup.tcl
set ::clock_tree_built 1
read_stage 4_cts.odb
set_propagated_clock [all_clocks]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use $dont_use
set sram_outputs [get_pins -of_objects [get_cells -filter "ref_name == $sram"] -filter "direction == output"]
set_dont_touch [get_nets -of_objects $sram_outputs]

# Crowding Metal2 slows detailed routing most, so it keeps more room free.
# At 0.65 and 0.5 on Metal2 and Metal3 this datapath overflowed by 833
# after ten rounds, at these settings by 132.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

pin_access
global_route -congestion_iterations 50 -congestion_report_file reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Repair on global-route parasitics. The incremental routes may end with
# overflow (the one after hold repair once stopped the stage on GRT-0116):
# the next stage routes every net again from scratch, and only its routes
# go to the detailed router.
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file reports/congestion_repair_design.rpt
estimate_parasitics -global_routing

global_route -start_incremental
repair_timing -setup_margin 0.05 -hold_margin 0.1 -skip_last_gasp
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file reports/congestion_repair_timing.rpt
estimate_parasitics -global_routing

# Antennas, on a full route of the repaired netlist. After an incremental
# route that ended congested, repair_antennas once left no routes to
# estimate from (EST-0005), so the reports below take a full route too.
# Diodes may go on the SRAM output nets.
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file reports/congestion_antennas.rpt
unset_dont_touch [get_nets -of_objects $sram_outputs]
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file reports/congestion_reports.rpt
check_antennas -report_file reports/antenna_grt.rpt
estimate_parasitics -global_routing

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

write_db 5_1_grt.odb
