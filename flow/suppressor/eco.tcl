# Top post-route ECO on extracted parasitics
#
# Repair at global route works on estimates. Long nets from the lanes and
# to the north edge came out over their capacitance limits once extracted,
# and paths into the merge stage over their setup, so the routed top is
# extracted, repaired on those figures, legalised, and the changed nets are
# routed again. A second round (ECO_ROUND=2, a session of its own, since a
# second incremental route in one session stopped repair with RSZ-0074)
# takes what rerouting gave back.
source $::env(PROJECT_DIR)/flow/suppressor/setup.tcl
source $::env(PROJECT_DIR)/flow/eco_common.tcl
set ::clock_tree_built 1
set round [expr { [info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1 }]
read_stage [expr { $round == 1 ? "5_route.odb" : "5_3_eco.odb" }]
set_propagated_clock [all_clocks]

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_dont_use $dont_use
set block [ord::get_db_block]
set group [$block findGroup top_logic]
define_process_corner -ext_model_index 0 X

extract_routed eco_round$round
report_state "before ECO round $round (extracted)"

remove_fillers
set before [snapshot $block]
global_route -start_incremental

upsize_overloaded_buffers
repair_design -slew_margin 10 -cap_margin 10

# Rerouting the repaired nets took up to 0.15 ns back, so setup is
# repaired to a margin of 0.2 ns.
repair_timing -setup -setup_margin 0.2 -skip_last_gasp
repair_timing -hold -hold_margin 0.03
join_fence $group
detailed_placement -max_displacement {2000 3000}
check_placement -verbose

unroute_touched $block $before
unroute_diagonal $block

# Access points of the moved and new cells
pin_access
global_route -end_incremental -congestion_report_file reports/congestion_eco$round.rpt

detailed_route -output_drc reports/route_eco_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1

set rounds 0
while { [check_antennas] && $rounds < 3 } {
  set cells [antenna_cells $block]
  if { [catch { repair_antennas -ratio_margin 10 } message] } {
    remove_new_antenna_cells $block $cells
    puts "Antenna repair stopped after $rounds rounds: $message"
    break
  }
  detailed_route -output_drc reports/route_eco_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
  incr rounds
}

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect

check_antennas -report_file reports/antenna_eco$round.rpt
check_placement -verbose
write_db [expr { $round == 1 ? "5_3_eco.odb" : "5_4_eco.odb" }]

extract_routed eco_after$round
report_state "after ECO round $round (extracted)"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_design_area
