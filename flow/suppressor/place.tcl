# Top placement: global placement, pins, repair and legalization
source $::env(PROJECT_DIR)/flow/suppressor/setup.tcl
read_stage 2_floorplan.odb

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_dont_use $dont_use

# Port buffers
buffer_ports

# One tie cell for each tied pin, so that the placer puts it beside the pin
repair_tie_fanout -separation 0 [get_lib_pins sg13g2_tielo/L_LO]
repair_tie_fanout -separation 0 [get_lib_pins sg13g2_tiehi/L_HI]

# Each tie cell joins the group of the cell that it ties, or the legalizer
# finds no site for it in the exclusive fence (DPL-0036)
set block [ord::get_db_block]
set group [$block findGroup top_logic]
foreach inst [$block getInsts] {
  if { [string match sg13g2_tie* [[$inst getMaster] getName]] && [$inst getGroup] == "NULL" } {
    set tied [lindex [$inst getITerms] 0]
    foreach term [$inst getITerms] {
      if { [[$term getMTerm] getSigType] == "SIGNAL" } {
        set tied $term
      }
    }
    foreach term [[$tied getNet] getITerms] {
      if { [[$term getInst] getGroup] == $group } {
        $group addInst $inst
        break
      }
    }
  }
}

# The global placer counts every placement blockage into the fence's fixed
# area (GPL-0301 at 163% here). The keep-out ring has no rows, so its
# blockage is lifted for global placement and put back before legalization.
set lifted {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend lifted [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}

global_placement -skip_io -density 0.65

# Scan chains by location, ahead of pin placement so that the scan pins
# follow the chain ends
set ::scan_chain_domains {clk clk clk pclk}
set ::scan_chain_file scan_chains.txt
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl

# Pins follow the placed logic, within the edges and spans set at floorplan
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4}

# North-edge pins. clk and pclk stand over the column channel, where their
# trunks come down. The others are spread over two spans, over the west
# part of lane 2 and over lane 3, each stopping 340 um short of the lane's
# east edge, in the order that place_pins gave them. Their nets come down
# on TopMetal1 over the lanes, one track each between the straps. Spread
# over 400 um above the column channel, they met lane 2's pin nets and the
# column channel's nets in one corner (x 1,400 to 1,700 um, y 2,400 to
# 3,100 um), where the global route overflowed on all layers and the
# detailed route left over 400 shorts, most of them on TopMetal1.
set die [$block getDieArea]
set north_pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if { [$box yMax] == [$die yMax] } {
        lappend north_pins [list [$box xMin] [$bterm getName] [$box getDX] [$box getDY]]
      }
    }
  }
}
set north_pins [lsort -integer -index 0 $north_pins]
set lane_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "lane" } {
    lappend lane_boxes [$inst getBBox]
  }
}
set west_column_right [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $lane_boxes { $box xMax }]]]
set east_column_left [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $lane_boxes { $box xMin }]]]
set west_column_left [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $lane_boxes { $box xMin }]]]
set east_column_right [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $lane_boxes { $box xMax }]]]
set middle [expr { ($west_column_right + $east_column_left) / 2.0 }]
set spans [list [list [expr { $west_column_left + 300.0 }] [expr { $west_column_right - 340.0 }]] \
                [list [expr { $east_column_left + 40.0 }] [expr { $east_column_right - 340.0 }]]]
set centre {clk pclk}
set spread {}
foreach pin $north_pins {
  if { [lsearch -exact $centre [lindex $pin 1]] < 0 } {
    lappend spread $pin
  }
}
set span_length 0.0
foreach span $spans {
  set span_length [expr { $span_length + [lindex $span 1] - [lindex $span 0] }]
}
set step [expr { $span_length / [llength $spread] }]
proc place_north_pin { pin x index die } {
  lassign $pin x_old name width height
  place_pin -pin_name $name -layer [expr { $index % 2 ? "Metal4" : "Metal2" }] \
    -location [list [expr { round($x / 0.48) * 0.48 }] [ord::dbu_to_microns [$die yMax]]] \
    -pin_size [list [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]] -force_to_die_boundary
}
set index 0
foreach pin $north_pins {
  set name [lindex $pin 1]
  set position [lsearch -exact $centre $name]
  if { $position >= 0 } {
    place_north_pin $pin [expr { $middle + ($position - 0.5) * 10.0 }] $index $die
    incr index
  }
}
set position [expr { 0.5 * $step }]
foreach pin $spread {
  set offset $position
  foreach span $spans {
    lassign $span west east
    if { $offset < $east - $west } {
      break
    }
    set offset [expr { $offset - ($east - $west) }]
  }
  place_north_pin $pin [expr { $west + $offset }] $index $die
  set position [expr { $position + $step }]
  incr index
}

# Timing-driven placement
global_placement -timing_driven -routability_driven -density 0.65
estimate_parasitics -placement

foreach box $lifted {
  odb::dbBlockage_create $block {*}$box
}

# Slew, capacitance and fanout. Repair works to a 0.75 ns slew, tighter
# than Liberty's, because weak gates and buffers were left on the long nets
# across the die (2 ns of slew on a gate behind one lane's cfg_rdata).
set_max_transition 0.75 [current_design]
repair_design
join_fence $group

# Repeaters on long nets can land over a lane or in a corner without rows,
# far from the nearest row, so the legalizer may move a cell across the die.
detailed_placement -max_displacement {2000 3000}
estimate_parasitics -placement

# Setup, with ideal clocks
repair_timing -setup -skip_last_gasp
join_fence $group
detailed_placement -max_displacement {2000 3000}
check_placement -verbose
estimate_parasitics -placement

report_design_area
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end

write_db 3_place.odb
write_def 3_place.def
write_verilog 3_place.v
