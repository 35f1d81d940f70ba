# Lane post-route ECO on extracted parasitics
#
# The routed lane missed setup by 1.05 ns (a sg13g2_buf_1 left by placement
# repair driving 301 fF), hold by 23 ps at four SRAM data inputs, the slew
# limit at seven SRAM data inputs, the capacitance limit on one register
# output, the clock-pin slew on 25 pins behind one clock buffer, and had
# three scan ports with no buffer. None of these shows on global-route
# parasitics. This stage extracts the routed lane, repairs on those figures,
# legalises, takes the wires off every net whose pins changed or moved and
# routes them again, incrementally.
source $::env(PROJECT_DIR)/flow/lane/setup.tcl
source $::env(PROJECT_DIR)/flow/eco_common.tcl
set ::clock_tree_built 1
read_stage 5_route.odb
set_propagated_clock [all_clocks]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use $dont_use
set sram_outputs [get_pins -of_objects [get_cells -filter "ref_name == $sram"] -filter "direction == output"]
set_dont_touch [get_nets -of_objects $sram_outputs]
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X

# Clock pins whose slew at the slow corner is over the threshold, with the
# driver of each one's net
proc slow_clock_pins { threshold } {
  set found {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if { $slew eq "" } { continue }
    if { $slew > $threshold } {
      lappend found [list [get_full_name $pin] $slew]
    }
  }
  return $found
}

extract_routed eco_before
report_state "before the ECO (extracted)"
set probe [get_pins {u_transform1.gen_work[3].low_stored[6]$_DFF_PN0_/CLK}]
puts "clock-pin slew at the slow corner at [get_full_name $probe]: [get_property $probe slew_max]"

# The limits of the sign-off: 300 fF on any output (Liberty allows more
# on the larger cells), and 150 ps on a clock pin at the typical corner
set_max_capacitance 0.27 [current_design]

remove_fillers

set before [snapshot $block]

global_route -start_incremental

# Slew and capacitance
repair_design -slew_margin 15 -cap_margin 10

# Clock pins over the limit: the driver of each such net is made the next
# size up (the 25 pins over 150 ps at the typical corner stood behind
# 700 um leaf nets). Sign-off read 191.6 ps at the typical corner at the
# probe pin; its slew at the slow corner here gives the ratio between the
# corners, and the threshold is 140 ps at the typical corner.
set probe_slow [get_property $probe slew_max]
set clock_limit_slow [expr { 0.140 * $probe_slow / 0.1916 }]
puts "clock-pin threshold at the slow corner: [format %.3f $clock_limit_slow] ns"
set upsized {}
foreach entry [slow_clock_pins $clock_limit_slow] {
  lassign $entry name slew
  set pin [get_pins $name]
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  set inst [[sta::sta_to_db_pin $driver] getInst]
  if { [lsearch -exact $upsized [$inst getName]] >= 0 } { continue }
  set master [[$inst getMaster] getName]
  set bigger [dict get {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 \
                        sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16} $master]
  puts "clock pin $name slew [format %.3f $slew] ns: driver [$inst getName] $master -> $bigger"
  if { $bigger ne $master } {
    $inst swapMaster [[ord::get_db] findMaster $bigger]
  }
  lappend upsized [$inst getName]
}
puts "Clock drivers upsized: [llength $upsized]"

# Scan ports that meet logic directly (the chain's first flop at scan_in,
# its last flop at scan_out): a buffer at the port
proc buffer_port { block port master } {
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  set driven_by_port [expr { [$bterm getIoType] eq "INPUT" }]
  set name "eco_port_[regsub -all {[^A-Za-z0-9]} $port _]"
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set new [odb::dbNet_create $block "${name}_net"]
  $bterm connect $new
  if { $driven_by_port } {
    [$inst findITerm A] connect $new
    [$inst findITerm X] connect $old
  } else {
    [$inst findITerm A] connect $old
    [$inst findITerm X] connect $new
  }
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  $inst setLocation [$pin_box xMin] [$pin_box yMin]
  $inst setPlacementStatus PLACED
  puts "port buffer $name ($master) on $port"
}
# A port counts as buffered when every cell on its net is a buffer or a
# delay cell.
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

# Setup, then hold
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

unroute_touched $block $before
unroute_diagonal $block

# Access points of the moved and new cells
pin_access
global_route -end_incremental -congestion_report_file reports/congestion_eco.rpt
write_db 5_3_eco_placed.odb

detailed_route -output_drc reports/route_eco_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1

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

extract_routed eco_after
report_state "after the ECO (extracted)"
puts "clock-pin slew at the slow corner at [get_full_name $probe]: [get_property $probe slew_max]"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_design_area
