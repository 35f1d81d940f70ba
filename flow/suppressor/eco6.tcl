# Top post-route ECO, sixth round: hold as the flat design reads it
#
# The top is built and repaired against the lane's timing views, and its
# sign-off passed hold (+0.031 ns at fast). Flat timing of the same routed
# netlists (scripts/flat_timing.tcl, the flow's own extraction of both
# levels) read 16 endpoints in the top under 0.03 ns at fast, two ways:
#  - D inputs of u_merge fed from lane 1's egress registers (-0.020 ns at
#    worst): the lane's view reads its clock-to-output a little later than
#    the lane's own netlist and SPEF do;
#  - port budgets (scan_in[1] into an SCD pin, -0.103 ns; rst_n's release
#    at u_core_reset in shift mode, -0.152 ns): the SDC counts them from
#    the mean clock arrival at the registers, which flat timing takes over
#    all 59,000 registers and the top over its own 752, which its tree
#    clocks 0.56 ns later on average (runs/index.rst, clock insertion).
# The list comes from scripts/flat_hold_list.tcl on the fifth round's
# netlist and extraction (reports/flat_hold_after5_{func,shift}.txt).
#
# Each listed endpoint in the top gets the difference between this
# session's hold slack and the flat one, plus a margin of 0.03 ns, as hold
# uncertainty on its register's clock pin, and gets delay cells beside its
# register until its hold is met, while its setup stays met. The flow's
# constraints cut hold from rst_n (its release is timed only in shift
# mode), so that cut is lifted here and rst_n gets the shift mode's
# minimum input delay. Endpoints inside a lane are the lane's to mend and
# only listed. Cells are locked as in the fifth round and only the changed
# nets are routed again.
source $::env(PROJECT_DIR)/flow/suppressor/setup.tcl
source $::env(PROJECT_DIR)/flow/eco_common.tcl
set ::clock_tree_built 1
read_stage 5_7_eco.odb
set_propagated_clock [all_clocks]

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_dont_use $dont_use
set block [ord::get_db_block]
set margin 0.03
set base_uncertainty 0.05

foreach corner {slow fast} {
  read_spef -corner $corner reports/eco_after5_$corner.spef
}

# rst_n's release, as the shift mode times it
unset_path_exceptions -hold -from [get_ports rst_n]
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports rst_n]

report_state "before ECO round 6 (fifth round's extraction)"

# Flat slack of each listed endpoint, the worst over the modes
proc read_flat_list { path } {
  set found {}
  set stated -1
  set count 0
  set stream [open $path]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^end (\d+)$} $line -> stated] } {
      continue
    }
    if { $stated >= 0 || ![regexp {^(\S+) (\S+) (-?[0-9.]+) (\S+) (\S+)$} $line -> mode corner slack pin start] } {
      utl::error FLW 61 "$path: line not understood: $line"
    }
    incr count
    if { ![dict exists $found $pin] || $slack < [dict get $found $pin] } {
      dict set found $pin $slack
    }
  }
  close $stream
  if { $stated != $count } {
    utl::error FLW 62 "$path: $count endpoints read, its last line states $stated"
  }
  return $found
}

set ladder {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

proc setup_slack { pin } {
  set ends [find_timing_paths -to [get_pins $pin] -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if { [llength $ends] == 0 } {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc hold_slack { pin } {
  set ends [find_timing_paths -to [get_pins $pin] -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if { [llength $ends] == 0 } {
    return ""
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

set flat {}
foreach mode {func shift} {
  dict for {pin slack} [read_flat_list reports/flat_hold_after5_$mode.txt] {
    if { ![dict exists $flat $pin] || $slack < [dict get $flat $pin] } {
      dict set flat $pin $slack
    }
  }
}
puts "ECO6: [dict size $flat] endpoints under $margin ns in flat timing at fast"

# Uncertainty a register: the largest that any of its endpoints needs
set needed {}
set endpoints {}
set here {}
dict for {pin flat_slack} $flat {
  if { [llength [split $pin /]] != 2 } {
    puts "ECO6: $pin is inside a lane ($flat_slack ns), left to the lane"
    continue
  }
  set view_slack [hold_slack $pin]
  if { $view_slack eq "" } {
    utl::error FLW 63 "no hold path to $pin in this session"
  }
  set inst [file dirname $pin]
  set extra [expr { $view_slack - $flat_slack + $margin }]
  puts [format "ECO6: %s flat %.3f, here %.3f, %.3f ns more" $pin $flat_slack $view_slack $extra]
  if { ![dict exists $needed $inst] || $extra > [dict get $needed $inst] } {
    dict set needed $inst $extra
  }
  dict set endpoints $pin [expr { $flat_slack - $margin }]
  dict set here $pin $view_slack
}
dict for {inst extra} $needed {
  if { $extra <= 0 } { continue }
  set_clock_uncertainty -hold [expr { $base_uncertainty + $extra }] [get_pins $inst/CLK]
}
# Each endpoint must now read its slack here less its register's extra
# uncertainty (its flat slack less the margin, or less where another
# endpoint of the register needs more): a pin's uncertainty replaces the
# clock's, and does not add to it
dict for {pin target} $endpoints {
  set extra [expr { max(0.0, [dict get $needed [file dirname $pin]]) }]
  set expected [expr { [dict get $here $pin] - $extra }]
  set now [hold_slack $pin]
  if { abs($now - $expected) > 0.002 } {
    utl::error FLW 64 "$pin reads $now ns with its uncertainty, expected $expected"
  }
}

if { [dict size $needed] > 0 } {
  remove_fillers
  set before [snapshot $block]
  # Global route as the global-route stage sets it (TopMetal2 in range with
  # no capacity), so that long nets keep TopMetal1. With the detailed
  # router's layers instead, rst_n's 2.7 mm net from its port buffer to
  # u_core_reset went down the column channel on the lower metals
  # (0.89 pF), and its far end slewed 2.66 ns at slow against 2.51.
  set_routing_layers -signal Metal2-TopMetal2 -clock Metal5-TopMetal2
  set_global_routing_layer_adjustment Metal2 0.2
  set_global_routing_layer_adjustment Metal3 0.1
  set_global_routing_layer_adjustment Metal4 0.1
  set_global_routing_layer_adjustment Metal5 0.0
  set_global_routing_layer_adjustment TopMetal1 0.0
  set_global_routing_layer_adjustment TopMetal2 1.0
  global_route -start_incremental
  # Delay cells ahead of each endpoint under 0, beside its register, the
  # smallest that meets hold while setup stays met, at most three in a row.
  # repair_timing -hold mended these in a trial, but put two of its
  # buffers at lane pins in the column channel, where nothing can stand.
  dict for {pin target} $endpoints {
    for { set count 0 } { [hold_slack $pin] < 0 && $count < 3 } { incr count } {
      if { [setup_slack $pin] < 0.1 } {
        puts "ECO6: $pin left at [hold_slack $pin] ns, setup [setup_slack $pin] ns"
        break
      }
      # Names from the timer are unescaped; the database's have escapes
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      lassign [$iterm getAvgXY] found x y
      set name "flat_hold${count}_[regsub -all {[^A-Za-z0-9]} $pin _]"
      # insert_buffer appends a number to the name, and returns the cell
      set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell [lindex $ladder 0] \
        -load_pins [get_pins $pin] -buffer_name $name \
        -location [list [ord::dbu_to_microns [expr { $x - 3000 }]] [ord::dbu_to_microns $y]]]]
      foreach cell [lrange $ladder 1 end] {
        if { [hold_slack $pin] >= 0 } { break }
        set previous [[$inst getMaster] getName]
        $inst swapMaster [[ord::get_db] findMaster $cell]
        if { [setup_slack $pin] < 0 } {
          $inst swapMaster [[ord::get_db] findMaster $previous]
          break
        }
      }
      puts [format "ECO6: %s ahead of %s: hold %.3f, setup %.3f ns" \
              [[$inst getMaster] getName] $pin [hold_slack $pin] [setup_slack $pin]]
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
  puts "ECO6: [llength $locked] cells locked for legalisation"
  # Buffers that repair put inside the top-logic fence join its group, as
  # in the tree stage; left out, hold4397 found no legal site
  join_fence [$block findGroup top_logic]
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] ne "PLACED" } { continue }
    set group [$inst getGroup]
    puts "ECO6: new or resized [$inst getName] ([[$inst getMaster] getName]) at [$inst getLocation],\
          group [expr { $group eq "NULL" ? "none" : [$group getName] }]"
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  unroute_touched $block $before
  global_route -end_incremental -congestion_report_file reports/congestion_eco6.rpt
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
  route_with_retries $block reports/route_eco6_drc.rpt

  set rounds 0
  while { [check_antennas] && $rounds < 3 } {
    set cells [antenna_cells $block]
    if { [catch { repair_antennas -ratio_margin 10 } message] } {
      remove_new_antenna_cells $block $cells
      puts "Antenna repair stopped after $rounds rounds: $message"
      break
    }
    detailed_route -output_drc reports/route_eco6_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
    incr rounds
  }
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect
}
check_antennas -report_file reports/antenna_eco6.rpt
check_placement -verbose
write_db 5_8_eco.odb

define_process_corner -ext_model_index 0 X
extract_routed eco_after6
report_state "after ECO round 6 (extracted)"
dict for {pin target} $endpoints {
  puts [format "ECO6: %s now %.3f ns here (target 0, flat %.3f before)" $pin [hold_slack $pin] [expr { $target + $margin }]]
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
