# Lane post-route ECO, second round, on the extraction of the first
# round's result (reports/eco_after_*.spef)
#
# The first round (eco.tcl) left two endpoints, in its own extraction and
# in sign-off alike: setup -0.005 ns at slow on u_slicer0.error_q[6] (a
# path of single-size gates, none of them over the first round's 0.4 ns
# slew bar), and hold -0.017 ns at fast on A_DIN[16] of u_synthesis0's
# SRAM, whose driver that round had made a sg13g2_buf_16 for the SRAM's
# slew limit. This round works in the same way as the first: every cell
# that it does not change stays where it is, and only nets whose pins
# changed lose their wires.
#
# - Hold at SRAM inputs: a sg13g2_buf_1 in front of the buffer that drives
#   the input, while the input has less than the margin and at least
#   0.5 ns of setup (at most two a pin).
# - Setup: cells on the paths under 0.02 ns tried one size up, one at a
#   time, each kept only if the worst path gains.
# - Other hold misses: repair_timing -hold, with the SRAM nets dont_touch.
source $::env(PROJECT_DIR)/flow/lane/setup.tcl
source $::env(PROJECT_DIR)/flow/eco_common.tcl
set ::clock_tree_built 1
read_stage 5_3_eco.odb
set_propagated_clock [all_clocks]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]
set sram_cells [get_cells -filter "ref_name == $sram"]
set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input"]
set_dont_touch [get_nets -of_objects [get_pins -of_objects $sram_cells]]

foreach corner {slow fast} {
  read_spef -corner $corner reports/eco_after_$corner.spef
}
report_state "before the second round (extracted)"
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format end

remove_fillers
set before [snapshot $block]
global_route -start_incremental

set hold_margin 0.03
set hold_cells 0
foreach pin $sram_inputs {
  set name [get_full_name $pin]
  for { set step 0 } { $step < 2 } { incr step } {
    set slack [get_property $pin slack_min]
    if { $slack eq "" || $slack >= $hold_margin } { break }
    set setup [get_property $pin slack_max]
    if { $setup < 0.5 } {
      puts "ECO2: hold at $name ([format %.4f $slack] ns) left, setup [format %.4f $setup] ns"
      break
    }
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    set cell [get_cells -of_objects $driver]
    if { ![regexp {^sg13g2_(buf|dlygate)} [get_property $cell ref_name]] } {
      puts "ECO2: hold at $name ([format %.4f $slack] ns) left: its driver is no buffer"
      break
    }
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    set cell_name "eco2_hold_$hold_cells"
    if { [catch { insert_buffer -buffer_cell sg13g2_buf_1 -net [get_nets -of_objects $input] -load_pins $input \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $cell_name \
                    -net_name "${cell_name}_net" } message] } {
      puts "ECO2: hold at $name ([format %.4f $slack] ns) left: $message"
      break
    }
    puts "ECO2: sg13g2_buf_1 $cell_name before [$inst getName] for $name: hold [format %.4f $slack] ->\
          [format %.4f [get_property $pin slack_min]] ns, setup [format %.4f $setup] ->\
          [format %.4f [get_property $pin slack_max]] ns"
    incr hold_cells
  }
}
puts "ECO2: $hold_cells hold cells at SRAM inputs"

# Setup. On this extraction repair_timing's sizing found no move on the
# last path (a first run of this stage: 0 cells resized in 8 passes), and
# making every cell with a larger size on the paths under 0.02 ns one size
# up (the start flop sg13g2_sdfrbpq_1, three buffers, a sg13g2_nand2b_1)
# took the worst path from -0.005 to -0.029 ns (a second run). Each such
# cell is therefore tried alone, worst path first: it is kept one size up
# only if the worst setup slack grows and hold keeps its margin, and is
# put back otherwise, until the worst path has the margin. The swaps go
# through the timer (replace_cell): swapped in the database, a run
# stopped on an assertion in the timing graph after 13 tries. Sizing
# keeps every net, so the extracted figures
# stay valid and this session judges each try.
set sizes [dict create]
foreach lib_cell [get_lib_cells */sg13g2_*] {
  set name [get_name $lib_cell]
  if { [regexp {^(sg13g2_.*)_([0-9]+)$} $name -> base size] && $name ni $dont_use } {
    dict lappend sizes $base $size
  }
}
proc next_size { ref } {
  if { ![regexp {^(sg13g2_.*)_([0-9]+)$} $ref -> base size] || ![dict exists $::sizes $base] } { return "" }
  set larger {}
  foreach other [dict get $::sizes $base] {
    if { $other > $size } { lappend larger $other }
  }
  if { $larger eq "" } { return "" }
  return "${base}_[lindex [lsort -integer $larger] 0]"
}
set setup_margin 0.02
set tried {}
set kept 0
for { set pass 0 } { $pass < 2 } { incr pass } {
  # The cells are listed before any is tried: a path found by
  # find_timing_paths is not valid once the timer has updated.
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 \
                      -slack_max $setup_margin] {
    foreach pin [[$path_end path] pins] {
      if { [get_property $pin direction] ne "output" } { continue }
      set cell_name [get_full_name [get_cells -of_objects $pin]]
      if { $cell_name ni $candidates && $cell_name ni $tried } { lappend candidates $cell_name }
    }
  }
  foreach cell_name $candidates {
    if { [sta::worst_slack_cmd max] >= $setup_margin * 1e-9 } { break }
    set cell [get_cells $cell_name]
    set ref [get_property $cell ref_name]
    set bigger [next_size $ref]
    if { $bigger eq "" } { continue }
    lappend tried $cell_name
    set worst_before [sta::worst_slack_cmd max]
    replace_cell $cell [lindex [get_lib_cells */$bigger] 0]
    set worst_after [sta::worst_slack_cmd max]
    set hold_after [sta::worst_slack_cmd min]
    if { $worst_after > $worst_before && $hold_after >= 0.02e-9 } {
      puts "ECO2: $cell_name $ref -> $bigger kept: worst setup [format %.4f [expr {$worst_before * 1e9}]] ->\
            [format %.4f [expr {$worst_after * 1e9}]] ns"
      incr kept
    } else {
      replace_cell $cell [lindex [get_lib_cells */$ref] 0]
      puts "ECO2: $cell_name $ref -> $bigger put back: worst setup [format %.4f [expr {$worst_before * 1e9}]] ->\
            [format %.4f [expr {$worst_after * 1e9}]] ns, hold [format %.4f [expr {$hold_after * 1e9}]] ns"
    }
  }
}
puts "ECO2: $kept of [llength $tried] cells tried kept one size up"
report_state "after setup sizing"
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end
repair_timing -hold -hold_margin 0.01 -skip_pin_swap -skip_gate_cloning -verbose
report_state "after hold repair"

# A round that changes nothing passes its input on: the database and its
# extraction are the same, so no cell is legalised and no net is routed
lassign [snapshot $block] unchanged_insts unchanged_nets
if { [list $unchanged_insts $unchanged_nets] eq $before } {
  puts "ECO2: no cell or net changed; 5_3_eco.odb and its extraction pass on unchanged"
  file copy -force 5_3_eco.odb 5_4_eco.odb
  foreach suffix {"" _slow _fast} {
    file copy -force reports/eco_after$suffix.spef reports/eco2_after$suffix.spef
    file mtime reports/eco2_after$suffix.spef [clock seconds]
  }
  # A copy keeps its source's date, which make would read as out of date
  file mtime 5_4_eco.odb [clock seconds]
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
puts "ECO2: [llength $locked] cells locked for legalisation"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

unroute_touched $block $before
global_route -end_incremental -congestion_report_file reports/congestion_eco2.rpt
route_with_retries $block reports/route_eco2_drc.rpt

# Diodes may go on the SRAM nets, which stay dont_touch for repair only
unset_dont_touch [get_nets -of_objects [get_pins -of_objects $sram_cells]]
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas -ratio_margin 10
  detailed_route -output_drc reports/route_eco2_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
  incr rounds
}
check_antennas -report_file reports/antenna_eco2.rpt

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose
write_db 5_4_eco.odb

define_process_corner -ext_model_index 0 X
extract_routed eco2_after
report_state "after the second round (extracted)"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
