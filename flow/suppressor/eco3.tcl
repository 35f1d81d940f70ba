# Top post-route ECO, third round: the last antenna net and overloads
#
# After the second round one net still broke the Metal2 antenna rule, a
# 2.25 mm vertical Metal2 run from a repeater to the input of the next one.
# Its diode beside the gate was joined to the net on Metal3, so at the
# Metal2 step the gate still saw the whole run, and the antenna rounds
# left the diode where it was. Such a gate gets a repeater beside it.
source $::env(PROJECT_DIR)/flow/suppressor/setup.tcl
source $::env(PROJECT_DIR)/flow/eco_common.tcl
set ::clock_tree_built 1
read_stage 5_4_eco.odb
set_propagated_clock [all_clocks]

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_dont_use $dont_use
set block [ord::get_db_block]
set group [$block findGroup top_logic]
define_process_corner -ext_model_index 0 X

# Gates that break an antenna rule, from the checker's report
proc antenna_violations { report } {
  set found {}
  set net ""
  set pin ""
  set stream [open $report]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^Net:\s+(\S+)} $line -> net] } {
      set pin ""
    } elseif { [regexp {^\s+Pin:\s+(\S+)} $line -> pin] } {
    } elseif { [string match "*VIOLATED*" $line] && $pin ne "" } {
      dict set found $net $pin 1
    }
  }
  close $stream
  return $found
}

# A repeater 50 um beside the gate takes the gate and its diodes. The run
# then ends on the repeater's input, off its column, so the router joins
# it on Metal3, where the repeater's own diode counts.
proc add_gate_repeater { block net_name pin_name } {
  set net [$block findNet $net_name]
  lassign [split $pin_name /] inst_name term_name
  set gate [[$block findInst $inst_name] findITerm $term_name]
  set dbu [$block getDbUnitsPerMicron]
  set box [$gate getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    set other [$iterm getBBox]
    if { abs([$other xMin] - $x) + abs([$other yMin] - $y) <= 30 * $dbu } {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $net_name] -load_pins $loads \
    -location [list [expr { $x / double($dbu) - 50 }] [expr { $y / double($dbu) }]] \
    -buffer_name "antenna_repeater_$net_name"
  puts "ECO: repeater beside $pin_name on $net_name, [llength $loads] loads"
}

# Rerouting the second round's long nets through the east channel moved
# their loads by up to 17% (two sg13g2_buf_2 went from under 540 fF to
# 640 fF), so buffers over three quarters of their own limit are upsized.
proc upsize_near_limit { fraction } {
  set limits {sg13g2_buf_1 0.3 sg13g2_buf_2 0.6 sg13g2_buf_4 1.2 sg13g2_buf_8 2.4}
  set next {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  set_max_capacitance [expr { 0.3 * $fraction }] [current_design]
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators -digits 4
  set report [sta::redirect_string_end]
  set_max_capacitance 10 [current_design]
  set count 0
  foreach line [split $report "\n"] {
    if { ![regexp {^(\S+)/X\s+\S+\s+(\S+)\s} $line -> name cap] } { continue }
    set inst [[ord::get_db_block] findInst $name]
    if { $inst eq "NULL" } { continue }
    set master [[$inst getMaster] getName]
    if { ![dict exists $limits $master] || $cap <= $fraction * [dict get $limits $master] } { continue }
    $inst swapMaster [[ord::get_db] findMaster [dict get $next $master]]
    puts "upsized $name: $master -> [dict get $next $master] ([format %.3f $cap] pF)"
    incr count
  }
  puts "ECO: $count buffers within [expr { round((1 - $fraction) * 100) }]% of their capacitance limit upsized"
}

extract_routed eco_round3
report_state "before ECO round 3 (extracted)"
check_antennas -report_file reports/antenna_before_eco3.rpt

remove_fillers
set before [snapshot $block]
global_route -start_incremental

upsize_near_limit 0.75
repair_design -slew_margin 10 -cap_margin 10

dict for {net_name pins} [antenna_violations reports/antenna_before_eco3.rpt] {
  foreach pin_name [dict keys $pins] {
    add_gate_repeater $block $net_name $pin_name
  }
}

# Setup and hold passed after the second round. Repair runs only where
# the upsizing took that back, so that few nets are routed again.
if { [sta::worst_slack_cmd max] < 0.1e-9 } {
  repair_timing -setup -setup_margin 0.2 -skip_last_gasp
}
if { [sta::worst_slack_cmd min] < 0.03e-9 } {
  repair_timing -hold -hold_margin 0.03
}
join_fence $group
detailed_placement -max_displacement {2000 3000}
check_placement -verbose

unroute_touched $block $before
unroute_diagonal $block

pin_access
global_route -end_incremental -congestion_report_file reports/congestion_eco3.rpt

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

check_antennas -report_file reports/antenna_eco3.rpt
check_placement -verbose
write_db 5_5_eco.odb

extract_routed eco_after3
report_state "after ECO round 3 (extracted)"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_design_area
