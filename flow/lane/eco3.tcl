# Lane post-route ECO, third round: leaf clock buffers far from their
# registers
#
# After the first round, sign-off read 161.11 ps of clock-pin slew at the
# typical corner (150 ps at most) on 7 of 14,557 register clock pins, all
# on two leaf nets of u_transform1's gated trees
# (clkbuf_3_5_0_u_transform1.gen_work[3].low_clock and gen_work[5]). Each
# is a sg13g2_buf_16 (the first round's upsizing) that drives four
# registers and their antenna diodes from 600 to 900 um away: the tree
# stage had put the buffer some 600 um from its registers, and the first
# round's legalisation moved it up to 83 um further. The slew comes from
# the wire, so a larger buffer cannot mend it. This round moves each leaf
# buffer that drives a clock pin over the bar to the middle of its loads,
# legalises it with every other cell locked, and routes again only the
# nets of the moved buffers.
#
# The bar is 0.165 ns at slow, about 135 ps at typical on these nets. Their
# slew comes from the wire, which scales less between corners than a
# cell: the two failing nets read 0.1959 and 0.1864 ns at slow in the
# flow's extraction against 0.1611 and 0.1515 ns at typical in sign-off
# (1.22 and 1.23), where the first round's probe pin, a cell-dominated
# slew, gave 1.35. A probe of the second round's database found 340 leaf
# buffers more than 150 um from the middle of their loads, nearly all in
# u_transform1's gated trees; only those over the bar move here.
#
# The round also mends setup behind hold delay cells that the endpoint's
# hold does not need. On the layout of b5dd734 the first round left one
# setup miss, -0.093 ns at boundary_cfg_wdata[4]: the global-route stage's
# hold repair had put a sg13g2_dlygate4sd3_1 (hold46064) on the port net,
# 374 um from the port buffer it drives (83 fF, 1.089 ns at slow), while
# the path's hold slack at fast is 0.459 ns, of which the cell gives
# 0.375 ns. Each delay cell whose output misses setup is tried as a
# smaller delay cell and as a buffer, through the timer on the extracted
# nets (replace_cell keeps every net, so the extraction stays valid but
# for the pin's capacitance); the first that meets setup with the hold
# margin at the cell's output is kept, else the one with the best setup
# that keeps the margin, else the cell is put back.
source $::env(PROJECT_DIR)/flow/lane/setup.tcl
source $::env(PROJECT_DIR)/flow/eco_common.tcl
set ::clock_tree_built 1
read_stage 5_4_eco.odb
set_propagated_clock [all_clocks]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use $dont_use
set block [ord::get_db_block]
set sram_cells [get_cells -filter "ref_name == $sram"]
set_dont_touch [get_nets -of_objects [get_pins -of_objects $sram_cells]]

foreach corner {slow fast} {
  read_spef -corner $corner reports/eco2_after_$corner.spef
}
report_state "before the third round (extracted)"

set clock_bar_slow 0.165
proc clock_pins_over { bar } {
  set over {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if { $slew ne "" && $slew > $bar } {
      lappend over [list [get_full_name $pin] $slew]
    }
  }
  return $over
}
set over [clock_pins_over $clock_bar_slow]
puts "ECO3: [llength $over] clock pins over [format %.4f $clock_bar_slow] ns at slow"

remove_fillers
set before [snapshot $block]
global_route -start_incremental

set hold_margin 0.03
set delay_swaps {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_4}
set swapped {}
foreach cell [get_cells -filter "ref_name =~ sg13g2_dlygate*"] {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set setup [get_property $output slack_max]
  if { $setup eq "" || $setup >= 0.0 } { continue }
  set cell_name [get_full_name $cell]
  set ref [get_property $cell ref_name]
  set hold [get_property $output slack_min]
  set best ""
  set best_setup $setup
  foreach other $delay_swaps {
    if { $other eq $ref } { continue }
    replace_cell $cell [lindex [get_lib_cells */$other] 0]
    set setup_try [get_property $output slack_max]
    set hold_try [get_property $output slack_min]
    puts "ECO3: $cell_name $ref -> $other: setup [format %.4f $setup] -> [format %.4f $setup_try] ns,\
          hold [format %.4f $hold] -> [format %.4f $hold_try] ns"
    if { $hold_try >= $hold_margin && $setup_try > $best_setup } {
      set best $other
      set best_setup $setup_try
      if { $setup_try >= 0.0 } { break }
    }
  }
  if { $best eq "" } {
    replace_cell $cell [lindex [get_lib_cells */$ref] 0]
    puts "ECO3: $cell_name $ref put back"
    continue
  }
  replace_cell $cell [lindex [get_lib_cells */$best] 0]
  puts "ECO3: $cell_name $ref -> $best kept: setup [format %.4f $setup] -> [format %.4f [get_property $output slack_max]] ns,\
        hold [format %.4f $hold] -> [format %.4f [get_property $output slack_min]] ns"
  lappend swapped [[sta::sta_to_db_inst $cell] getName]
}
puts "ECO3: [llength $swapped] delay cells swapped"

set moved {}
foreach item $over {
  lassign $item pin_name slew
  set pin [get_pins $pin_name]
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if { [$inst getName] in $moved } { continue }
  set net [[$inst findITerm X] getNet]
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] eq $inst } { continue }
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr loads
  }
  if { $loads == 0 } { continue }
  lassign [$inst getLocation] old_x old_y
  set x [expr { $sum_x / $loads }]
  set y [expr { $sum_y / $loads }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "ECO3: [$inst getName] ([[$inst getMaster] getName], $loads loads, [format %.4f $slew] ns at $pin_name)\
        moved from ([ord::dbu_to_microns $old_x], [ord::dbu_to_microns $old_y]) to the middle of its loads\
        ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
  lappend moved [$inst getName]
}
puts "ECO3: [llength $moved] leaf clock buffers moved"

# A round that changes nothing passes its input on: the database and its
# extraction are the same, so no cell is legalised and no net is routed
lassign [snapshot $block] unchanged_insts unchanged_nets
if { [list $unchanged_insts $unchanged_nets] eq $before } {
  puts "ECO3: no cell or net changed; 5_4_eco.odb and its extraction pass on unchanged"
  file copy -force 5_4_eco.odb 5_5_eco.odb
  foreach suffix {"" _slow _fast} {
    file copy -force reports/eco2_after$suffix.spef reports/eco3_after$suffix.spef
    file mtime reports/eco3_after$suffix.spef [clock seconds]
  }
  # A copy keeps its source's date, which make would read as out of date
  file mtime 5_5_eco.odb [clock seconds]
  exit
}

# Only the moved buffers and the swapped delay cells are legalised
lassign $before insts_before nets_before
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ne "PLACED" || [$inst getName] in $moved || [$inst getName] in $swapped } { continue }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
puts "ECO3: [llength $locked] cells locked for legalisation"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach name $moved {
  lassign [[$block findInst $name] getLocation] x y
  puts "ECO3: $name legalised at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
}

unroute_touched $block $before
global_route -end_incremental -congestion_report_file reports/congestion_eco3.rpt
route_with_retries $block reports/route_eco3_drc.rpt

# Diodes may go on the SRAM nets, which stay dont_touch for repair only
unset_dont_touch [get_nets -of_objects [get_pins -of_objects $sram_cells]]
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas -ratio_margin 10
  detailed_route -output_drc reports/route_eco3_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
  incr rounds
}
check_antennas -report_file reports/antenna_eco3.rpt

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose
write_db 5_5_eco.odb

define_process_corner -ext_model_index 0 X
extract_routed eco3_after
report_state "after the third round (extracted)"
set over [clock_pins_over $clock_bar_slow]
puts "ECO3: after the round, [llength $over] clock pins over [format %.4f $clock_bar_slow] ns at slow: [lrange $over 0 9]"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
