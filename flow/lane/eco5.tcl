# Lane post-route ECO, fifth round: removal from rst_n in shift mode
#
# In shift mode test_mode bypasses the reset synchronizer, and sign-off
# times removal from rst_n to the synchronizer's two flops with the port
# budget of 0 ns after the registers' mean clock arrival. The rounds before
# this one time the functional mode only, where rst_n has no hold check, so
# on the layout of the RTL of commit f44dc1a those flops, clocked 0.1 ns
# after the mean, missed by 3.4 ps at the fast corner. This round reads the
# shift mode alone and puts delay cells on rst_n in front of each register
# reset that misses, until it has the margin. Its recovery check has most
# of the shift period, and the functional mode bounds rst_n only to one
# period.
source $::env(PROJECT_DIR)/flow/lane/setup.tcl
source $::env(PROJECT_DIR)/flow/eco_common.tcl

# The port budgets count from the registers' mean arrival, which the SDC
# measures when it is read, so the clock tree and parasitics come first
set ::clock_tree_built 1
read_db 5_6_eco.odb
source $::platform/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner reports/eco4_after_$corner.spef
}
read_sdc $::env(PROJECT_DIR)/flow/lane/constraints_shift.sdc
set_propagated_clock [all_clocks]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use $dont_use
set block [ord::get_db_block]
set sram_cells [get_cells -filter "ref_name == $sram"]
report_checks -path_delay min -from [get_ports rst_n] -group_path_count 3 -endpoint_path_count 1 -format end

remove_fillers
set before [snapshot $block]
global_route -start_incremental

# Register resets that rst_n reaches through its port buffer alone
set removal_margin 0.03
set port_net [get_nets rst_n]
set port_buffer [get_cells -of_objects [get_pins -of_objects $port_net -filter "direction == input"]]
set reset_net [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction == output"]]
set delay_cells 0
foreach pin [get_pins -of_objects $reset_net -filter "direction == input"] {
  set name [get_full_name $pin]
  if { ![string match */RESET_B $name] } { continue }
  for { set step 0 } { $step < 3 } { incr step } {
    set slack [get_property $pin slack_min]
    if { $slack eq "" || $slack >= $removal_margin } { break }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    set cell_name "eco5_removal_$delay_cells"
    if { [catch { insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $pin] -load_pins $pin \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $cell_name \
                    -net_name "${cell_name}_net" } message] } {
      puts "ECO5: removal at $name ([format %.4f $slack] ns) left: $message"
      break
    }
    puts "ECO5: sg13g2_dlygate4sd3_1 $cell_name before $name: removal [format %.4f $slack] ->\
          [format %.4f [get_property $pin slack_min]] ns, recovery [format %.4f [get_property $pin slack_max]] ns"
    incr delay_cells
  }
}
puts "ECO5: $delay_cells delay cells on rst_n"

# A round that changes nothing passes its input on
if { $delay_cells == 0 } {
  puts "ECO5: no cell or net changed; 5_6_eco.odb and its extraction pass on unchanged"
  file copy -force 5_6_eco.odb 5_7_eco.odb
  foreach suffix {"" _slow _fast} {
    file copy -force reports/eco4_after$suffix.spef reports/eco5_after$suffix.spef
    file mtime reports/eco5_after$suffix.spef [clock seconds]
  }
  # A copy keeps its source's date, which make would read as out of date
  file mtime 5_7_eco.odb [clock seconds]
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
puts "ECO5: [llength $locked] cells locked for legalisation"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

unroute_touched $block $before
global_route -end_incremental -congestion_report_file reports/congestion_eco5.rpt
route_with_retries $block reports/route_eco5_drc.rpt

set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas -ratio_margin 10
  detailed_route -output_drc reports/route_eco5_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
  incr rounds
}
check_antennas -report_file reports/antenna_eco5.rpt

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose
write_db 5_7_eco.odb

define_process_corner -ext_model_index 0 X
extract_routed eco5_after
report_checks -path_delay min -from [get_ports rst_n] -group_path_count 3 -endpoint_path_count 1 -format end
report_checks -path_delay max -from [get_ports rst_n] -group_path_count 3 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
