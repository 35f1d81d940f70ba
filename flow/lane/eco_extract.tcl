# Extraction of the routed lane for the post-route ECO, in a session of its
# own
#
# OpenRCX orders every net's wire in the database as it extracts (its
# wires lose their min-area patches and are written again as plain
# paths). Routed again after an extraction in the same session, the lane
# read 1.1 million violations (Min Area, Short, Metal Spacing, mostly on
# Metal2 and Metal3) where the same database read back unextracted had
# 783. The ECO therefore reads these files and never extracts before it
# routes.
source $::env(PROJECT_DIR)/flow/lane/setup.tcl
source $::env(PROJECT_DIR)/flow/eco_common.tcl
set ::clock_tree_built 1
read_stage 5_route.odb
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_routed eco_before
report_state "before the ECO (extracted)"
