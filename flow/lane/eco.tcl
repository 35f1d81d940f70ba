# Lane post-route ECO on extracted parasitics, touching as few wires as it
# can
#
# The third route left setup at -0.148 ns on four endpoints, hold at
# -0.050 ns on SRAM address and data inputs (their clocks come late, behind
# the tree's delay buffers), the SRAM's slew limit broken on two inputs,
# clock-pin slew at 153 ps on two pins, and four scan ports with no
# buffer. An earlier form of this stage extracted the lane in its own
# session, which rewrites every net's wire in the database (see
# eco_extract.tcl), and ran pin access again; its route then moved nearly
# every wire and undid its own repair. This one reads the extraction of a
# session of its own and keeps the wires:
#
# - hold delay goes in front of the buffer that drives each late SRAM
#   input, so that the SRAM's own nets keep their wires;
# - setup is repaired by sizing, and a buffer after each weak gate with no
#   larger size on a failing path;
# - every cell that the edits do not change is locked while new and
#   resized cells are legalised, so no other cell moves;
# - only nets whose pins changed or moved lose their wires, and no second
#   pin access is run.
source $::env(PROJECT_DIR)/flow/lane/setup.tcl
source $::env(PROJECT_DIR)/flow/eco_common.tcl
set ::clock_tree_built 1
read_stage 5_route.odb
set_propagated_clock [all_clocks]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]
set sram_cells [get_cells -filter "ref_name == $sram"]
set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input"]
# No buffer goes on a net that reaches an SRAM pin
set_dont_touch [get_nets -of_objects [get_pins -of_objects $sram_cells]]

# Parasitics from the extraction stage (eco_extract.tcl), at both corners
foreach corner {slow fast} {
  read_spef -corner $corner reports/eco_before_$corner.spef
}
report_state "before the ECO (extracted)"

set next_buffer {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
                 sg13g2_buf_8 sg13g2_buf_16}

proc driver_inst { pin } {
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if { $driver eq "" } { return "NULL" }
  return [[sta::sta_to_db_pin $driver] getInst]
}

proc upsize { inst reason } {
  set master [[$inst getMaster] getName]
  if { ![dict exists $::next_buffer $master] } {
    puts "ECO: no larger cell for [$inst getName] ($master), $reason"
    return 0
  }
  set bigger [dict get $::next_buffer $master]
  $inst swapMaster [$::db findMaster $bigger]
  puts "ECO: [$inst getName] $master -> $bigger, $reason"
  return 1
}

remove_fillers
set before [snapshot $block]
global_route -start_incremental

# Scan ports that meet logic directly (the chain's first flop at scan_in,
# its last flop at scan_out): a buffer at the port. A port counts as
# buffered when every cell on its net is a buffer or a delay cell.
proc buffer_port { block port master } {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set name "eco_port_[regsub -all {[^A-Za-z0-9]} $port _]"
  set inst [odb::dbInst_create $block [$::db findMaster $master] $name]
  set inner [odb::dbNet_create $block "${name}_net"]
  # The port keeps its net, whose name the netlist gives the port; the
  # cells on it move to the inner net. A first form moved the port to the
  # new net instead, and the netlist then drove scan_in[0] from the
  # buffer's output and left its input undriven (sign-off's structure
  # check).
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if { [$bterm getIoType] eq "INPUT" } {
    [$inst findITerm A] connect $port_net
    [$inst findITerm X] connect $inner
  } else {
    [$inst findITerm A] connect $inner
    [$inst findITerm X] connect $port_net
  }
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  $inst setLocation [$pin_box xMin] [$pin_box yMin]
  $inst setPlacementStatus PLACED
  puts "ECO: port buffer $name ($master) on $port"
}
foreach port [$block getBTerms] {
  set name [$port getName]
  if { ![string match scan_in* $name] && ![string match scan_out* $name] } { continue }
  set buffered 1
  foreach iterm [[$port getNet] getITerms] {
    if { ![regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]] } {
      set buffered 0
    }
  }
  if { !$buffered } {
    buffer_port $block $name sg13g2_buf_4
  }
}

# Clock pins over the limit. Sign-off reads the clock-pin slew at the
# typical corner (150 ps at most), this session at slow and fast. A clock
# pin's slew scaled from typical to slow by 1.22 on wire-dominated leaf
# nets and by 1.35 on a cell-dominated one (lane ECO record), so a bar of
# 0.165 ns at slow stays under 140 ps at typical on either. Each such
# pin's leaf driver is made the next size up.
set clock_limit_slow 0.165
puts "ECO: clock-pin threshold at slow [format %.4f $clock_limit_slow] ns"
set upsized {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if { $slew eq "" || $slew <= $clock_limit_slow } { continue }
  set inst [driver_inst $pin]
  if { $inst eq "NULL" || [$inst getName] in $upsized } { continue }
  upsize $inst "clock pin [get_full_name $pin] at [format %.4f $slew] ns"
  lappend upsized [$inst getName]
}

# SRAM inputs over 95% of the slew limit (0.595 ns at slow): the driver
# one size up
foreach pin $sram_inputs {
  set slew [get_property $pin slew_max]
  if { $slew eq "" || $slew <= 0.565 } { continue }
  set inst [driver_inst $pin]
  if { $inst eq "NULL" || [$inst getName] in $upsized } { continue }
  upsize $inst "SRAM input [get_full_name $pin] at [format %.4f $slew] ns"
  lappend upsized [$inst getName]
}

# Setup. On the extracted wires repair_timing resized three cells and
# left the worst path as it was (-0.148 ns), where a sg13g2_xnor2_1, which
# has no larger size, drives a 45 fF net at 0.61 ns of slew. Each gate on
# a failing path that has no larger size and drives its net at more than
# 0.4 ns of slew at slow gets a sg13g2_buf_4 beside it for its loads
# (buffer_weak_drivers, once, after hold repair). This session cannot
# judge those buffers: the driver keeps the extracted long wire and the
# buffer drives a new net with none, so the estimate after insertion is
# off both ways (a first run read each inserted buffer as 0.13 ns worse
# and stacked three on each gate). The extraction after the route judges
# them.
proc buffer_weak_drivers { margin round } {
  set count 0
  set done {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                      -slack_max $margin] {
    foreach pin [[$path_end path] pins] {
      if { [get_property $pin direction] ne "output" } { continue }
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      if { $cell_name in $done } { continue }
      set ref [get_property $cell ref_name]
      set base [regsub {_[0-9]+$} $ref ""]
      if { ![string match sg13g2_* $ref] || [regexp {^sg13g2_(buf|inv|dlygate|sdf|dfr|dll|slgcp|lgcp)} $ref]
           || [llength [get_lib_cells -quiet */${base}_2]] > 0 } { continue }
      set slew [get_property $pin slew_max]
      if { $slew eq "" || $slew <= 0.4 } { continue }
      set net [get_nets -of_objects $pin]
      set loads [get_pins -of_objects $net -filter "direction == input"]
      set inst [sta::sta_to_db_inst $cell]
      lassign [$inst getLocation] x y
      set name "eco_setup_${round}_$count"
      insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name "${name}_net"
      puts "ECO: $name after $cell_name ($ref, [format %.3f $slew] ns of slew, [llength $loads] loads)"
      lappend done $cell_name
      incr count
    }
  }
  return $count
}
repair_timing -setup -setup_margin 0.05 -skip_gate_cloning -skip_pin_swap -verbose
report_state "after the port buffers, the upsizing and setup repair"

# Hold at the SRAM inputs: a delay cell in front of the buffer that drives
# the input, until the input has the margin (at most three a pin). None
# goes in where the input has less than 0.5 ns of setup.
set hold_margin 0.04
set delay_cells 0
foreach pin $sram_inputs {
  set name [get_full_name $pin]
  for { set step 0 } { $step < 3 } { incr step } {
    set slack [get_property $pin slack_min]
    if { $slack eq "" || $slack >= $hold_margin } { break }
    set setup [get_property $pin slack_max]
    if { $setup < 0.5 } {
      puts "ECO: hold at $name ([format %.4f $slack] ns) left, setup [format %.4f $setup] ns"
      break
    }
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    set cell [get_cells -of_objects $driver]
    if { ![regexp {^sg13g2_(buf|dlygate)} [get_property $cell ref_name]] } {
      puts "ECO: hold at $name ([format %.4f $slack] ns) left: its driver is no buffer"
      break
    }
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    set delay_master [expr { $hold_margin - $slack > 0.08 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_1" }]
    set cell_name "eco_hold_$delay_cells"
    if { [catch { insert_buffer -buffer_cell $delay_master -net [get_nets -of_objects $input] -load_pins $input \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $cell_name \
                    -net_name "${cell_name}_net" } message] } {
      puts "ECO: hold at $name ([format %.4f $slack] ns) left: $message"
      break
    }
    puts "ECO: $delay_master $cell_name before [$inst getName] for $name: hold [format %.4f $slack] ->\
          [format %.4f [get_property $pin slack_min]] ns, setup [format %.4f $setup] ->\
          [format %.4f [get_property $pin slack_max]] ns"
    incr delay_cells
  }
}
puts "ECO: $delay_cells hold cells at SRAM inputs"

# Other hold misses, off the SRAM nets
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning -verbose
report_state "after hold repair"
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format end

buffer_weak_drivers 0.02 0

# Only the new and resized cells are legalised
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
puts "ECO: [llength $locked] cells locked for legalisation"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

unroute_touched $block $before
global_route -end_incremental -congestion_report_file reports/congestion_eco.rpt
write_db 5_3_eco_placed.odb

route_with_retries $block reports/route_eco_drc.rpt

# Diodes may go on the SRAM nets, which stay dont_touch for repair only
unset_dont_touch [get_nets -of_objects [get_pins -of_objects $sram_cells]]
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas -ratio_margin 10
  detailed_route -output_drc reports/route_eco_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
  incr rounds
}
check_antennas -report_file reports/antenna_eco.rpt

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose
write_db 5_3_eco.odb

# The database is written; the extraction below orders its wires only in
# this session
define_process_corner -ext_model_index 0 X
extract_routed eco_after
report_state "after the ECO (extracted)"
set worst_clock_slew 0.0
set worst_clock_pin ""
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if { $slew ne "" && $slew > $worst_clock_slew } {
    set worst_clock_slew $slew
    set worst_clock_pin [get_full_name $pin]
  }
}
puts "worst clock-pin slew at slow: $worst_clock_pin [format %.4f $worst_clock_slew] ns"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_check_types -max_slew -violators
report_design_area
