# Top post-route ECO, fifth round: gates left over the antenna rule, and
# buffers over their capacitance limit
#
# On the lane's fourth-round views the third round's own route left one
# net over the rule: lane_out_q[14], 208.72 against 200 on Metal2 at the
# D input of u_merge.gen_lane[1].gen_entry[2].stored[14] (sign-off's
# antenna check and the flow's). Each such gate gets a sg13g2_buf_4
# repeater beside it, as in the third round. Unlike the third round, this
# one neither extracts nor runs pin access before it routes (an
# extraction rewrites the database's wires; runs/lane_eco.rst), locks
# every cell it does not add, and routes again only the changed nets. With
# no gate over the rule and no buffer over its limit it writes its input
# unchanged.
#
# Sign-off read place2417/X (a sg13g2_buf_2) at 646.7 fF against 600 at
# slow on the same route; the third round's upsizing had judged it on the
# extraction from before its own route. The buffers over their limit on
# the third round's closing extraction (reports/eco_after3_*.spef, the
# wires of this database) are made the next size up.
#
# A first version of this round also took off every wire that
# unroute_diagonal flags (510 nets) and left 3 shorts on TopMetal1 over
# lane 1; without that step it routed clean (runs/lane_eco.rst).
source $::env(PROJECT_DIR)/flow/suppressor/setup.tcl
source $::env(PROJECT_DIR)/flow/eco_common.tcl
set ::clock_tree_built 1
read_stage 5_6_eco.odb
set_propagated_clock [all_clocks]

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_dont_use $dont_use
set block [ord::get_db_block]

# The two procedures below are those of eco3.tcl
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
    -buffer_name "antenna_repeater5_[regsub -all {[^A-Za-z0-9]} $net_name _]"
  puts "ECO5: repeater beside $pin_name on $net_name, [llength $loads] loads"
}

foreach corner {slow fast} {
  read_spef -corner $corner reports/eco_after3_$corner.spef
}
report_state "before ECO round 5 (third round's extraction)"

check_antennas -report_file reports/antenna_before_eco5.rpt
set violations [antenna_violations reports/antenna_before_eco5.rpt]
puts "ECO5: [dict size $violations] nets over the antenna rule: [dict keys $violations]"

sta::redirect_string_begin
report_check_types -max_capacitance -violators
set overloaded [regexp -all -line {^\S+/X\s} [sta::redirect_string_end]]
puts "ECO5: $overloaded outputs over their capacitance limit"

if { [dict size $violations] > 0 || $overloaded > 0 } {
  remove_fillers
  set before [snapshot $block]
  global_route -start_incremental
  upsize_overloaded_buffers
  dict for {net_name pins} $violations {
    foreach pin_name [dict keys $pins] {
      add_gate_repeater $block $net_name $pin_name
    }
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
  puts "ECO5: [llength $locked] cells locked for legalisation"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  unroute_touched $block $before
  # No unroute_diagonal here: this round does not extract before it
  # routes, and taking off the 510 wires that it flags on this database
  # sent them all through the router again, which left 3 shorts on
  # TopMetal1 over lane 1. A wire that the router does misread stops it
  # with DRT-1010, and route_with_retries then takes off just that net.
  global_route -end_incremental -congestion_report_file reports/congestion_eco5.rpt
  route_with_retries $block reports/route_eco5_drc.rpt

  set rounds 0
  while { [check_antennas] && $rounds < 3 } {
    set cells [antenna_cells $block]
    if { [catch { repair_antennas -ratio_margin 10 } message] } {
      remove_new_antenna_cells $block $cells
      puts "Antenna repair stopped after $rounds rounds: $message"
      break
    }
    detailed_route -output_drc reports/route_eco5_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
    incr rounds
  }
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect
}
check_antennas -report_file reports/antenna_eco5.rpt
check_placement -verbose
write_db 5_7_eco.odb

define_process_corner -ext_model_index 0 X
extract_routed eco_after5
report_state "after ECO round 5 (extracted)"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
