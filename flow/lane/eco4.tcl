# Lane post-route ECO, fourth round: hold after the third round
#
# The third round (eco3.tcl) moved 22 leaf clock buffers to their
# registers, which mended the clock-pin slew and made those registers'
# clocks come later: in its extraction, hold fell from +0.036 to
# -0.009 ns on scan-data inputs (SCD) of u_transform1's registers that
# the moved buffers clock. This round repairs hold on that extraction
# with repair_timing (the SRAM nets dont_touch, as in the first round),
# keeps every other cell where it is, and routes again only the changed
# nets.
source $::env(PROJECT_DIR)/flow/lane/setup.tcl
source $::env(PROJECT_DIR)/flow/eco_common.tcl
set ::clock_tree_built 1
read_stage 5_5_eco.odb
set_propagated_clock [all_clocks]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use $dont_use
set block [ord::get_db_block]
set sram_cells [get_cells -filter "ref_name == $sram"]
set_dont_touch [get_nets -of_objects [get_pins -of_objects $sram_cells]]

foreach corner {slow fast} {
  read_spef -corner $corner reports/eco3_after_$corner.spef
}
report_state "before the fourth round (extracted)"
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

remove_fillers
set before [snapshot $block]
global_route -start_incremental

repair_timing -hold -hold_margin 0.03 -skip_pin_swap -skip_gate_cloning -verbose
report_state "after hold repair"

# A round that changes nothing passes its input on: the database and its
# extraction are the same, so no cell is legalised and no net is routed
lassign [snapshot $block] unchanged_insts unchanged_nets
if { [list $unchanged_insts $unchanged_nets] eq $before } {
  puts "ECO4: no cell or net changed; 5_5_eco.odb and its extraction pass on unchanged"
  file copy -force 5_5_eco.odb 5_6_eco.odb
  foreach suffix {"" _slow _fast} {
    file copy -force reports/eco3_after$suffix.spef reports/eco4_after$suffix.spef
    file mtime reports/eco4_after$suffix.spef [clock seconds]
  }
  # A copy keeps its source's date, which make would read as out of date
  file mtime 5_6_eco.odb [clock seconds]
  exit
}

lassign $before insts_before nets_before
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] ne "PLACED" } { continue }
  if { [dict exists $insts_before $name]
       && [lindex [dict get $insts_before $name] 0] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO4: [llength $locked] cells locked for legalisation"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

unroute_touched $block $before
global_route -end_incremental -congestion_report_file reports/congestion_eco4.rpt
route_with_retries $block reports/route_eco4_drc.rpt

# Diodes may go on the SRAM nets, which stay dont_touch for repair only
unset_dont_touch [get_nets -of_objects [get_pins -of_objects $sram_cells]]
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas -ratio_margin 10
  detailed_route -output_drc reports/route_eco4_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
  incr rounds
}
check_antennas -report_file reports/antenna_eco4.rpt

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose
write_db 5_6_eco.odb

define_process_corner -ext_model_index 0 X
extract_routed eco4_after
report_state "after the fourth round (extracted)"
set over {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if { $slew ne "" && $slew > 0.165 } { lappend over [get_full_name $pin] }
}
puts "ECO4: [llength $over] clock pins over 0.165 ns at slow: [lrange $over 0 9]"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
