# Top post-route ECO, seventh round: gates that the stricter antenna deck
# of 'signoff help closing' marks
#
# Sign-off's antenna check and the flow's pass the sixth round's route.
# The kit's antenna deck, made stricter at run time as that help gives it
# (a gate counts as protected only by diffusion over 0.16 um2 joined at
# each metal), marked 40 gates in the top's GDS of that round (record of
# the pass, Stricter antenna deck), in two kinds:
#  - 34 gates on nets that the frontend drives (fe_i, fe_q, fe_channel,
#    fe_valid, fe_on_time, fe_burst_*, reg_rdata[11:10]), at ratios of 258
#    to 500 against 200. The frontend's placeholder layout draws no
#    devices, so nothing on these nets is diffusion, and the flow's check,
#    which reads the frontend's LEF, does not see it. Each input that a
#    frontend output drives (47, one on each net) gets an sg13g2_antennanp
#    beside it.
#  - 3 gates inside the lanes, behind the lane inputs u_lane0/in_i[1],
#    u_lane1/in_i[9] and u_lane1/cfg_wdata[3], at 822, 832 and 310: the
#    top routed each net's last 400 um up to the lane's Metal2 pin on
#    Metal2, and joined both the driver and the diode beside the pin to
#    it on Metal3, so on Metal2 the lane's gate had the trunk alone. The
#    lane's abstract has no antenna data, so no check in the flow sees
#    these gates. Each of the three nets gets a sg13g2_buf_2 repeater in
#    the row below the pin: the lane's gate then has only a short stub
#    from the repeater, and the trunk ends on the repeater's input, which
#    the flow's antenna check and repair do see.
# The other marks stand at up to 220, which that help allows: hold3640
# (201.7) in the top and two gates inside lane 0 (200.3, 204.0).
# Unchanged cells are locked and only the changed nets routed again, as
# in the fifth and sixth rounds.
source $::env(PROJECT_DIR)/flow/suppressor/setup.tcl
source $::env(PROJECT_DIR)/flow/eco_common.tcl
set ::clock_tree_built 1
read_stage 5_8_eco.odb
set_propagated_clock [all_clocks]

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach corner {slow fast} {
  read_spef -corner $corner reports/eco_after6_$corner.spef
}
report_state "before ECO round 7 (sixth round's extraction)"

# Lane inputs whose gates inside the lane the stricter deck marked
set lane_inputs {u_lane0/in_i[1] u_lane1/in_i[9] u_lane1/cfg_wdata[3]}

proc slack_through { pin delay } {
  set ends [find_timing_paths -through [get_pins $pin] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if { [llength $ends] == 0 } {
    return ""
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

remove_fillers
set before [snapshot $block]
# Global route as the global-route stage sets it (see the sixth round)
set_routing_layers -signal Metal2-TopMetal2 -clock Metal5-TopMetal2
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.0
set_global_routing_layer_adjustment TopMetal2 1.0
global_route -start_incremental

# Diodes beside the inputs that the frontend drives
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set frontend [$block findInst u_frontend]
if { $frontend eq "NULL" } {
  utl::error FLW 71 "no u_frontend in the database"
}
set diodes 0
foreach output [$frontend getITerms] {
  if { ![$output isOutputSignal] } { continue }
  set net [$output getNet]
  if { $net eq "NULL" } { continue }
  foreach load [$net getITerms] {
    if { ![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]
         || [[[$load getInst] getMaster] getName] eq "sg13g2_antennanp" } {
      continue
    }
    set diode [odb::dbInst_create $block $diode_master "frontend_diode_$diodes"]
    [$diode findITerm A] connect $net
    set box [$load getBBox]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
puts "ECO7: $diodes diodes beside inputs that the frontend drives"
if { $diodes != 47 } {
  utl::error FLW 72 "expected 47 inputs on the frontend's outputs, found $diodes"
}

# Repeaters below the three lane pins
foreach pin $lane_inputs {
  set lane_pin [get_pins $pin]
  if { [llength $lane_pin] != 1 } {
    utl::error FLW 73 "no pin $pin"
  }
  set before_setup [slack_through $pin max]
  set before_hold [slack_through $pin min]
  lassign [[sta::sta_to_db_pin $lane_pin] getAvgXY] found x y
  set net [get_nets -of_objects $lane_pin]
  set name "lane_repeater_[regsub -all {[^A-Za-z0-9]} $pin _]"
  set repeater [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_2 -net $net \
    -load_pins $lane_pin -buffer_name $name \
    -location [list [ord::dbu_to_microns $x] [expr { [ord::dbu_to_microns $y] - 6.0 }]]]]
  puts [format "ECO7: %s before %s: setup %.3f to %.3f, hold %.3f to %.3f ns (placed, sixth round's wires)" \
          [$repeater getName] $pin $before_setup [slack_through $pin max] $before_hold [slack_through $pin min]]
}

lassign $before insts_before nets_before
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ne "PLACED" } { continue }
  set name [$inst getName]
  if { [dict exists $insts_before $name]
       && [lindex [dict get $insts_before $name] 0] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO7: [llength $locked] cells locked for legalisation"
join_fence [$block findGroup top_logic]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $insts_before $name] } {
    puts "ECO7: new $name ([[$inst getMaster] getName]) at [$inst getLocation]"
  }
}
check_placement -verbose

unroute_touched $block $before
global_route -end_incremental -congestion_report_file reports/congestion_eco7.rpt
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
route_with_retries $block reports/route_eco7_drc.rpt

set rounds 0
while { [check_antennas] && $rounds < 3 } {
  set cells [antenna_cells $block]
  if { [catch { repair_antennas -ratio_margin 10 } message] } {
    remove_new_antenna_cells $block $cells
    puts "Antenna repair stopped after $rounds rounds: $message"
    break
  }
  detailed_route -output_drc reports/route_eco7_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
  incr rounds
}
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_antennas -report_file reports/antenna_eco7.rpt
check_placement -verbose
write_db 5_9_eco.odb

define_process_corner -ext_model_index 0 X
extract_routed eco_after7
report_state "after ECO round 7 (extracted)"
foreach pin $lane_inputs {
  puts [format "ECO7: through %s: setup %.3f, hold %.3f ns (extracted)" $pin [slack_through $pin max] [slack_through $pin min]]
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
